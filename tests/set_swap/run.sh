#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/set_swap
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
fetch=rtl/derivative/rxeq_bp_fetch.sv
engine="rtl/derivative/rxeq_bp.sv $fetch rtl/derivative/rxeq_bp_group.sv rtl/derivative/rxeq_bp_triple.sv rtl/rxeq_bp_slot.sv"
capture="rtl/rxeq_capwr.sv rtl/rxeq_sram_cap.sv rtl/rxeq_icg.sv"
models="tb/macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench="tb/rxeq_ref_pkg.sv tests/set_swap/tb_set_swap.sv"

for file in $bench $engine $capture $models tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "set swap: $file is missing"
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
    local list=$2
    shift 2
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$list.f" tb_set_swap "$build/$name.log" "$@"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'set swap: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^set swap: (stale|wrong|PASS)' "$build/$name.log" 2> /dev/null
    return $status
}

failed=0

# CLEAN RTL
# The swap case streams and commits set 2 while records are read. The reset
# case plants sets of its own in the engine before the reset and reads records
# of set 0 after the default set's commit.
write_list "$build/clean.f" none none
for name in clean clean_reset_sets; do
    if [ $name = clean ]; then
        simulate $name clean
    else
        simulate $name clean +reset_sets
    fi
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "set swap: PASS" ]; then
        echo "set swap: the engine failed, see $build/$name.log"
        exit 1
    fi
done

# PLANTED FAULTS
# Each copy of the fetch unit changes one line and counts as caught only if
# its run fails on a group sum, so a copy that does not build is not taken
# as caught.
plant() {
    local name=$1
    local case=$2
    local pattern=$3
    local replacement=$4
    local copy=$build/rxeq_bp_fetch.$name.sv
    sed "s/$pattern/$replacement/" "$fetch" > "$copy"
    if [ "$(diff "$fetch" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "set swap: the line for $name was not found in $fetch"
        failed=1
        return
    fi
    write_list "$build/$name.f" "$fetch" "$copy"
    if [ "$case" = reset_sets ]; then
        simulate "$name" "$name" +reset_sets
    else
        simulate "$name" "$name"
    fi
    status=$?
    if [ $status -eq 0 ] || grep -qs '^set swap: PASS$' "$build/$name.log" \
            || ! grep -qs '^set swap: FAIL lane .* sums to' "$build/$name.log"; then
        echo "set swap: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
}

# The commit leaves the new set in both registers, so the set before it is lost.
plant swap_lost swap '^        previous <= current;$' '        previous <= previous;'

# The previous set keeps matching while the next one streams over it.
plant match_in_stream swap '^  assign match_prev = record_set == prev_set\[record_lane\] \&\& !refill\[record_lane\];$' \
    '  assign match_prev = record_set == prev_set[record_lane];'

# Every write shifts, so the output bias pushes parameter 0 out.
plant bias_shifted swap '^    assign shift = stream_valid \&\& shifted != 4'"'"'(USED_W\/8);$' '    assign shift = stream_valid;'

# The commit takes a write of its own cycle as one more parameter.
plant commit_write_shifted swap '^      current <= previous;$' \
    '      current <= stream_valid ? {stream_data, previous[USED_W-1:8]} : previous;'

# The previous set is chosen while both set numbers are equal, which after the
# first commit gives the set that was current before the reset.
plant previous_on_equal reset_sets '^  assign match_cur = record_set == cur_set\[record_lane\];$' \
    '  assign match_cur = record_set == cur_set[record_lane] \&\& !match_prev;'

if [ $failed -ne 0 ]; then
    echo "set swap: FAILED"
    exit 1
fi
echo "set swap: passed, and all five planted copies were caught"
