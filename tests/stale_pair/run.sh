#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/stale_pair
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
fetch=rtl/derivative/rxeq_bp_fetch.sv
engine="rtl/derivative/rxeq_bp.sv $fetch rtl/derivative/rxeq_bp_group.sv rtl/derivative/rxeq_bp_triple.sv rtl/rxeq_bp_slot.sv"
capture="rtl/derivative/rxeq_capwr.sv rtl/rxeq_sram_cap.sv rtl/rxeq_icg.sv"
models="tb/macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench="tb/rxeq_ref_pkg.sv tests/stale_pair/tb_stale_pair.sv"

for file in $bench $engine $capture $models tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "stale pair: $file is missing"
        exit 1
    fi
done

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
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" tb_stale_pair "$build/$name.log"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'stale pair: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^stale pair: ' "$build/$name.log" 2> /dev/null | head -6
    return $status
}

failed=0

# CLEAN RTL
write_list "$build/clean.f" none none
simulate clean
status=$?
if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/clean.log" 2> /dev/null)" != "stale pair: PASS" ]; then
    echo "stale pair: the engine failed, see $build/clean.log"
    exit 1
fi

# PLANTED FAULTS
# Each copy of the fetch unit changes one line and counts as caught only if
# its run fails on a group sum, so a copy that does not build is not taken
# as caught.
plant() {
    local name=$1
    local pattern=$2
    local replacement=$3
    local copy=$build/rxeq_bp_fetch.$name.sv
    sed "s/$pattern/$replacement/" "$fetch" > "$copy"
    if [ "$(diff "$fetch" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "stale pair: the line for $name was not found in $fetch"
        failed=1
        return
    fi
    write_list "$build/$name.f" "$fetch" "$copy"
    simulate "$name"
    status=$?
    if [ $status -eq 0 ] || grep -qs '^stale pair: PASS$' "$build/$name.log" \
            || ! grep -qs '^stale pair: FAIL lane .* sums to' "$build/$name.log"; then
        echo "stale pair: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
}

# Every record is fresh, so the stale records are neither counted nor left
# out of their groups.
plant all_fresh '^  assign fresh = match_cur || match_prev;$' "  assign fresh = 1'b1;"

# The window moves by two positions a phase instead of three, so the phases
# no longer cover the record's positions once each.
plant window_12 "^      window <= {18'd0, window\[143:18\]};$" "      window <= {12'd0, window[143:12]};"

if [ $failed -ne 0 ]; then
    echo "stale pair: FAILED"
    exit 1
fi
echo "stale pair: passed, and both planted copies were caught"
