#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# DESIGN names a design description, the release's unless given.
design=${DESIGN:-designs/rxeq_top.json}
build=${BUILD:-build}/tests/quiet_records/$(basename "$design" .json)
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
models="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench=tests/quiet_records/tb_quiet_records.sv

for file in $design $models $bench tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "quiet records: $file is missing"
        exit 1
    fi
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    > "$build/design.f" || { echo "quiet records: cannot read $design"; exit 1; }
top=$(grep '/rxeq_top\.sv$' "$build/design.f")
if [ "$(echo "$top" | wc -w)" -ne 1 ] || [ ! -f "$top" ]; then
    echo "quiet records: $design does not list one top, rxeq_top.sv"
    exit 1
fi

write_list() {
    local list=$1 copy=$2
    sed "s|^$top\$|$copy|" "$build/design.f" > "$list"
    printf '%s\n' $models $bench >> "$list"
}

simulate() {
    local name=$1
    shift
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" rxeq_quiet_records_tb "$build/$name.log" "$@" +period_ns=0.711111
    local status=$?
    local finished=$(date +%s.%N)
    printf 'quiet records: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^(bench:|BENCH)' "$build/$name.log" 2> /dev/null | grep -v '^bench: quiet records' | sed 's/^/    /'
    return $status
}

failed=0

# CLEAN RTL
write_list "$build/clean.f" "$top"
for seed in 1 2; do
    name=clean_seed$seed
    cp "$build/clean.f" "$build/$name.f"
    simulate "$name" +seed=$seed
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "BENCH PASS" ]; then
        echo "quiet records: $name failed on $top, see $build/$name.log"
        failed=1
    fi
done

# PLANTED FAULT
# The window gate takes sample 21 as a hit on every lane, as survivor 13 of
# the top's sign-off run does on lane 1. The copy counts as caught only if a
# lane reports a weight update, so a copy that does not build is not taken
# as caught.
copy=$build/rxeq_top.window_hit_21.sv
sed 's/^\( *\)window_hit = inner_level({cap_data\[n\]\[3:0\], tail\[3:2\]}) ||$/\1window_hit = 1'"'"'b1 ||/' \
    "$top" > "$copy"
if [ "$(diff "$top" "$copy" | grep -c '^<')" -ne 1 ]; then
    echo "quiet records: the window gate's term of sample 21 was not found in $top"
    exit 1
fi
write_list "$build/planted.f" "$copy"
name=planted_seed1
cp "$build/planted.f" "$build/$name.f"
simulate "$name" +seed=1
if grep -qs '^BENCH PASS$' "$build/$name.log" \
        || ! grep -Eqs '^BENCH FAIL .*weight updates from records without signal' "$build/$name.log"; then
    echo "quiet records: the copy $name was not caught, see $build/$name.log"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "quiet records: FAILED on $design"
    exit 1
fi
echo "quiet records: passed on $design, and the planted copy was caught"
