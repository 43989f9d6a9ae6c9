#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/fsim/fourstate
design=${DESIGN:-designs/rxeq_top.json}
mkdir -p "$build"

# FILE LISTS
# The top's sources as its design description lists them (DESIGN names another
# description, such as the derivative's), the SRAM and clock gate models, and
# the bench.
design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || { echo "fourstate: cannot read $design"; exit 1; }
models="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench=tests/fourstate/fourstate_tb.sv

write_list() {
    local list=$1
    local replaced=$2
    local copy=$3
    : > "$list"
    for file in $design_files $models $bench; do
        if [ "$file" = "$replaced" ]; then
            echo "$copy" >> "$list"
        else
            echo "$file" >> "$list"
        fi
    done
}

simulate() {
    local name=$1
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" fourstate_tb "$build/$name.log"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'fourstate: %s exit %d in %.1f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^fourstate: (FAIL|PASS|[0-9])' "$build/$name.log" | head -5
    return $status
}

# CLEAN RTL
write_list "$build/clean.f" none none
simulate clean
clean_status=$?
if [ $clean_status -ne 0 ] || ! grep -q '^fourstate: PASS' "$build/clean.log"; then
    echo "fourstate: the RTL failed, see $build/clean.log"
    exit 1
fi

# BROKEN RESET
# A copy of the alignment unit whose reset no longer clears the restart
# counter must fail: the counter only counts on from its start, so RESTARTS
# reads unknown over the ring.
broken=$build/rxeq_align.no_reset.sv
awk '!done && /^      restarts <= 16.d0;$/ { done = 1; next } { print }' rtl/rxeq_align.sv > "$broken"
if [ "$(diff rtl/rxeq_align.sv "$broken" | grep -c '^<')" -ne 1 ]; then
    echo "fourstate: the reset of the restart counter was not found in rtl/rxeq_align.sv"
    exit 1
fi
write_list "$build/broken.f" rtl/rxeq_align.sv "$broken"
simulate broken
broken_status=$?
if [ $broken_status -eq 0 ] || ! grep -q '^fourstate: FAIL' "$build/broken.log"; then
    echo "fourstate: the copy without the reset of the restart counter was not caught, see $build/broken.log"
    exit 1
fi

echo "fourstate: passed, and the copy without a reset was caught"
