#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

design=designs/rxeq_lane.json
build=${BUILD:-build}/tests/lane_weights
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
models=tb/cells/ICGx1_ASAP7_75t_R.sv
bench="tb/rxeq_ref_pkg.sv tests/lane_weights/tb_lane_weights.sv"

for file in $design $models $bench tools/simulate.sh rtl/rxeq_l2.sv; do
    if [ ! -f "$file" ]; then
        echo "lane weights: $file is missing"
        exit 1
    fi
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    > "$build/design.f" || { echo "lane weights: cannot read $design"; exit 1; }
if ! grep -qx 'rtl/rxeq_l2.sv' "$build/design.f"; then
    echo "lane weights: $design does not list rtl/rxeq_l2.sv"
    exit 1
fi

write_list() {
    local list=$1 copy=$2
    sed "s|^rtl/rxeq_l2\.sv\$|$copy|" "$build/design.f" > "$list"
    printf '%s\n' $models $bench >> "$list"
}

simulate() {
    local name=$1
    shift
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" rxeq_lane_weights_tb "$build/$name.log" "$@"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'lane weights: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^(bench:|BENCH)' "$build/$name.log" 2> /dev/null | grep -v '^bench: lane weights' | sed 's/^/    /'
    return $status
}

failed=0

# CLEAN RTL
# The seeds and the clock period are those of the sign-off runs.
write_list "$build/clean.f" rtl/rxeq_l2.sv
for seed in 1 2 3; do
    name=clean_seed$seed
    cp "$build/clean.f" "$build/$name.f"
    simulate "$name" +seed=$seed +period_ns=0.711111
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "BENCH PASS" ]; then
        echo "lane weights: $name failed, see $build/$name.log"
        failed=1
    fi
done

# PLANTED FAULT
# The layer-2 partial products of output 1, channel 0 lose their doubled
# activation, as in the sign-off run's survivors in those rows. The copy counts
# as caught only if the run reports a wrong err or decision, so a copy that
# does not build is not taken as caught.
copy=$build/rxeq_l2.double_lost.sv
sed 's/((one \& single\[i\]) | (two \& double\[i\]))/((one \& single[i]) | (two \& double[i] \& !(N == 1 \&\& h == 0)))/' \
    rtl/rxeq_l2.sv > "$copy"
if [ "$(diff rtl/rxeq_l2.sv "$copy" | grep -c '^<')" -ne 1 ]; then
    echo "lane weights: the partial-product line of rtl/rxeq_l2.sv was not found"
    exit 1
fi
write_list "$build/planted.f" "$copy"
name=planted_seed1
cp "$build/planted.f" "$build/$name.f"
simulate "$name" +seed=1 +period_ns=0.711111
if grep -qs '^BENCH PASS$' "$build/$name.log" \
        || ! grep -Eqs '^BENCH FAIL .*(has err|has decisions)' "$build/$name.log"; then
    echo "lane weights: the copy $name was not caught, see $build/$name.log"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "lane weights: FAILED"
    exit 1
fi
echo "lane weights: passed, and the planted copy was caught"
