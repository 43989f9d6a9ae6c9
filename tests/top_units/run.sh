#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# DESIGN names a design description, the release's unless given.
design=${DESIGN:-designs/rxeq_top.json}
build=${BUILD:-build}/tests/top_units/$(basename "$design" .json)
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
models="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench="tb/rxeq_ref_pkg.sv tests/top_units/tb_top_units.sv"

for file in $design $models $bench tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "top units: $file is missing"
        exit 1
    fi
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    > "$build/design.f" || { echo "top units: cannot read $design"; exit 1; }

listed() {
    local found
    found=$(grep "/$1\$" "$build/design.f")
    if [ "$(echo "$found" | wc -w)" -ne 1 ] || [ ! -f "$found" ]; then
        echo "top units: $design does not list one $1" >&2
        return 1
    fi
    echo "$found"
}

top=$(listed rxeq_top.sv) || exit 1
wcopy=$(listed rxeq_wcopy.sv) || exit 1
l2=$(listed rxeq_l2.sv) || exit 1
wregs=$(listed rxeq_wregs.sv) || exit 1
slot=$(listed rxeq_bp_slot.sv) || exit 1

# The list takes the copy in place of the file it was made from.
write_list() {
    local list=$1 file=$2 copy=$3
    sed "s|^$file\$|$copy|" "$build/design.f" > "$list"
    printf '%s\n' $models $bench >> "$list"
}

simulate() {
    local name=$1
    shift
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" rxeq_top_units_tb "$build/$name.log" "$@" +period_ns=0.711111
    local status=$?
    local finished=$(date +%s.%N)
    printf 'top units: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^(bench:|BENCH)' "$build/$name.log" 2> /dev/null | grep -v '^bench: top units' | sed 's/^/    /'
    return $status
}

failed=0

# CLEAN RTL
# The runs are those of the sign-off configurations.
write_list "$build/clean.f" "$top" "$top"
for run in "weights 1" "weights 2" "window 1" "gradients 1"; do
    set -- $run
    name=clean_$1_seed$2
    cp "$build/clean.f" "$build/$name.f"
    simulate "$name" +test=$1 +seed=$2
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "BENCH PASS" ]; then
        echo "top units: $name failed on $design, see $build/$name.log"
        failed=1
    fi
done

# PLANTED FAULTS
# Each copy changes one line of one file, as one survivor of the top's
# sign-off run does, but in every instance of that file. A copy counts as
# caught only if its run fails on the check that it aims at, so a copy that
# does not build is not taken as caught.
plant() {
    local name=$1 file=$2 expression=$3 test=$4 expected=$5
    local copy=$build/$name.$(basename "$file")
    sed "$expression" "$file" > "$copy"
    if [ "$(diff "$file" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "top units: the line for $name was not found in $file"
        failed=1
        return
    fi
    write_list "$build/$name.f" "$file" "$copy"
    simulate "$name" +test=$test +seed=1
    if grep -qs '^BENCH PASS$' "$build/$name.log" || ! grep -Eqs "^BENCH FAIL .*($expected)" "$build/$name.log"; then
        echo "top units: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
}

# Survivor 13: the window gate takes sample 21 as a hit.
plant window_hit_21 "$top" \
    's/^\( *\)window_hit = inner_level({cap_data\[n\]\[3:0\], tail\[3:2\]}) ||$/\1window_hit = 1'"'"'b1 ||/' \
    window 'writer counts'

# Survivor 20: bit 33 of a weight copy stays 0.
plant copy_bit33 "$wcopy" \
    's/^    q <= d;$/    q <= d \& ~(WIDTH'"'"'(1) << 33);/' \
    weights 'has err|has decisions'

# Survivor 10: the layer-2 rows of output 1, channel 0 lose their doubled activation.
plant double_lost "$l2" \
    's/((one \& single\[i\]) | (two \& double\[i\]))/((one \& single[i]) | (two \& double[i] \& !(N == 1 \&\& h == 0)))/' \
    weights 'has err|has decisions'

# Survivor 7: bit 9 of the layer-1 offsets stays 0.
plant offset1_bit9 "$wregs" \
    's/^  assign offset1_source = pending\[token_slot\]\[OFFSET1_BASE +: 16\*HIDDEN\];$/  assign offset1_source = pending[token_slot][OFFSET1_BASE +: 16*HIDDEN] \& ~((16*HIDDEN)'"'"'(1) << 9);/' \
    weights 'has err|has decisions'

# Survivor 8: bit 2 of the engine's layer-1 products is inverted.
plant product_bit2 "$slot" \
    's/^\( *layer1_product\[h\]\[t\] <= \)\(.*\);$/\1(\2) ^ 14'"'"'d4;/' \
    gradients 'sums to'

if [ $failed -ne 0 ]; then
    echo "top units: FAILED on $design"
    exit 1
fi
echo "top units: passed on $design, and every planted copy was caught"
