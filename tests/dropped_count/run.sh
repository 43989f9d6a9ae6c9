#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/dropped_count
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
design=designs/rxeq_top_derivative.json
top=rtl/derivative/rxeq_top.sv
models="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench=tests/dropped_count/tb_dropped_count.sv

for file in $design $top $models $bench tests/dropped_count/mutate.py tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "dropped count: $file is missing"
        exit 1
    fi
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    > "$build/design.f" || { echo "dropped count: cannot read $design"; exit 1; }
grep -qx "$top" "$build/design.f" || { echo "dropped count: $design does not list $top"; exit 1; }

write_list() {
    local list=$1 copy=$2
    sed "s|^$top\$|$copy|" "$build/design.f" > "$list"
    printf '%s\n' $models $bench >> "$list"
}

simulate() {
    local name=$1
    shift
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" tb_dropped_count "$build/$name.log" "$@"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'dropped count: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E 'dropped count: ' "$build/$name.log" 2> /dev/null | head -8
    return $status
}

failed=0

# CLEAN RTL
write_list "$build/clean.f" "$top"
simulate clean
status=$?
if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/clean.log" 2> /dev/null)" != "dropped count: PASS" ] \
        || ! grep -qs '^dropped count: saturated: DROPPED_0..3 read ffff ffff ffff ffff$' "$build/clean.log"; then
    echo "dropped count: the committed RTL failed, see $build/clean.log"
    exit 1
fi

# PLANTED FAULTS
# Each copy holds bit 9 of one lane's status register at 0. It counts as
# caught only if its run fails on that lane's DROPPED_N at the first count
# with bit 9 set, so a copy that does not build is not taken as caught. The
# short run stops after that count.
for lane in 0 1 2 3; do
    name=bit9_lane$lane
    copy=$build/rxeq_top.$name.sv
    python3 tests/dropped_count/mutate.py "$lane" "$copy" || { failed=1; continue; }
    write_list "$build/$name.f" "$copy"
    simulate "$name" +short
    status=$?
    if [ $status -eq 0 ] || grep -qs '^dropped count: PASS$' "$build/$name.log" \
            || ! grep -qs "dropped count: FAIL bit 9: DROPPED_$lane reads" "$build/$name.log"; then
        echo "dropped count: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "dropped count: FAILED"
    exit 1
fi
echo "dropped count: passed, and all four planted copies were caught"
