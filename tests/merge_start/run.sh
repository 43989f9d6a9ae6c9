#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/merge_start
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
align=rtl/rxeq_align.sv
units="$align rtl/rxeq_align_detect.sv rtl/rxeq_marker_match.sv rtl/rxeq_merge.sv rtl/derivative/rxeq_merge_fifo.sv rtl/rxeq_dskew.sv rtl/rxeq_icg.sv"
models="tb/cells/ICGx1_ASAP7_75t_R.sv"
bench="tests/merge_start/tb_merge_start.sv"
design=designs/rxeq_top_derivative.json

for file in $bench $units $models $design tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "merge start: $file is missing"
        exit 1
    fi
done

# The bench must run the units that the derivative is built from.
for file in $units; do
    if ! grep -q "\"$file\"" "$design"; then
        echo "merge start: $file is not in $design"
        exit 1
    fi
done

write_list() {
    local list=$1
    local replaced=$2
    local copy=$3
    : > "$list"
    for file in $bench $units $models; do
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
    tools/simulate.sh "$build/$name.f" tb_merge_start "$build/$name.log"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'merge start: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^merge start: ([0-9]+ trials|FIFO run|PASS)' "$build/$name.log" 2> /dev/null
    return $status
}

failed=0

# CLEAN RTL
write_list "$build/clean.f" none none
simulate clean
status=$?
if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/clean.log" 2> /dev/null)" != "merge start: PASS" ]; then
    echo "merge start: the merge start failed, see $build/clean.log"
    exit 1
fi

# PLANTED FAULT
# The copy starts the merge when lane 0's phase reads 120 after the lock, which
# brings the FIFOs' start into the cycles of the lanes' marker words. It counts
# as caught only if its run reports FIFOs that opened on different markers.
plant() {
    local name=$1
    local expression=$2
    local copy=$build/rxeq_align.$name.sv
    sed "$expression" "$align" > "$copy"
    if [ "$(diff "$align" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "merge start: the line for $name was not found in $align"
        failed=1
        return
    fi
    write_list "$build/$name.f" "$align" "$copy"
    simulate "$name"
    status=$?
    if [ $status -eq 0 ] || grep -qs '^merge start: PASS$' "$build/$name.log" \
            || ! grep -qs '^merge start: FAIL trial .* opened on different markers' "$build/$name.log"; then
        echo "merge start: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
}

plant start_at_marker "/^          DELAY: begin\$/,/merge_run <= 1'b1;/ s/^            if (steady \&\& all_locked) begin\$/            if (steady \&\& all_locked \&\& phase[0] == 7'd120) begin/"

if [ $failed -ne 0 ]; then
    echo "merge start: FAILED"
    exit 1
fi
echo "merge start: passed, and the planted copy was caught"
