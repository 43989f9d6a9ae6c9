#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/stale
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
engine="rtl/rxeq_bp.sv rtl/rxeq_bp_fetch.sv rtl/rxeq_bp_group.sv rtl/rxeq_bp_pair.sv rtl/rxeq_bp_slot.sv"
capture="rtl/rxeq_capwr.sv rtl/rxeq_sram_cap.sv rtl/rxeq_icg.sv"
models="tb/macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench="tb/rxeq_ref_pkg.sv tests/stale/tb_stale.sv"

write_list() {
    local list=$1
    local replaced=$2
    local copy=$3
    : > "$list"
    for file in $bench $engine $capture $models; do
        if [ "$file" = "$replaced" ]; then
            echo "$copy" >> "$list"
        else
            echo "$file" >> "$list"
        fi
    done
}

simulate() {
    local name=$1
    tools/simulate.sh "$build/$name.f" tb_stale "$build/$name.log"
    local status=$?
    echo "stale: $name exit $status"
    grep -E '^stale: ' "$build/$name.log" | head -8
    return $status
}

# CLEAN RTL
write_list "$build/clean.f" none none
simulate clean
clean_status=$?
if [ $clean_status -ne 0 ] || ! grep -q '^stale: PASS' "$build/clean.log"; then
    echo "stale: the engine failed, see $build/clean.log"
    exit 1
fi

# ENGINE THAT TAKES EVERY RECORD
# A copy of the fetch unit that finds every record fresh must fail: the stale
# records are then neither counted nor left out of their groups.
broken=$build/rxeq_bp_fetch.all_fresh.sv
sed 's/^  assign fresh = match_cur || match_prev;$/  assign fresh = 1'"'"'b1;/' rtl/rxeq_bp_fetch.sv > "$broken"
if [ "$(diff rtl/rxeq_bp_fetch.sv "$broken" | grep -c '^<')" -ne 1 ]; then
    echo "stale: the stale check was not found in rtl/rxeq_bp_fetch.sv"
    exit 1
fi
write_list "$build/broken.f" rtl/rxeq_bp_fetch.sv "$broken"
simulate broken
broken_status=$?
if [ $broken_status -eq 0 ] || grep -q '^stale: PASS' "$build/broken.log"; then
    echo "stale: the copy that takes stale records was not caught, see $build/broken.log"
    exit 1
fi

echo "stale: passed, and the copy that takes stale records was caught"
