#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# DESIGN names a design description, the release's unless given.
design=${DESIGN:-designs/rxeq_top.json}
build=${BUILD:-build}/tests/lost_signal/$(basename "$design" .json)
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
models="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench=tests/lost_signal/tb_lost_signal.sv

for file in $design $models $bench tools/simulate.sh tests/cases/lane{0,1,2,3}_in.hex; do
    if [ ! -f "$file" ]; then
        echo "lost signal: $file is missing"
        exit 1
    fi
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    > "$build/design.f" || { echo "lost signal: cannot read $design"; exit 1; }
top=$(grep '/rxeq_top\.sv$' "$build/design.f")
if [ "$(echo "$top" | wc -w)" -ne 1 ] || [ ! -f "$top" ]; then
    echo "lost signal: $design does not list one top, rxeq_top.sv"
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
    tools/simulate.sh "$build/$name.f" tb_lost_signal "$build/$name.log" "$@"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'lost signal: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -o 'lost signal: .*' "$build/$name.log" 2> /dev/null | grep -v '^lost signal: seed' | sed 's/^/    /'
    return $status
}

failed=0

# CLEAN RTL
# Each lane loses its signal in one run, with a seed of its own.
write_list "$build/clean.f" "$top"
for lane in 0 1 2 3; do
    name=clean_lane$lane
    cp "$build/clean.f" "$build/$name.f"
    simulate "$name" +seed=$((lane + 1)) +lane=$lane
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "lost signal: PASS" ]; then
        echo "lost signal: $name failed on $top, see $build/$name.log"
        failed=1
    fi
done

# PLANTED FAULT
# The copy passes every record to the capture writer, locked or not, as the
# tops did before. It runs with ten times the bound for the return, and it
# counts as caught only if the merge is not back by then or does not stay
# running, so a copy that does not build is not taken as caught.
copy=$build/rxeq_top.untrained_gate.sv
sed 's/^      \.cap_valid  (cap_valid\[n\] && train_record && (window_signal || !cap_last\[n\])),$/      .cap_valid  (cap_valid[n]),/' "$top" > "$copy"
if [ "$(diff "$top" "$copy" | grep -c '^<')" -ne 1 ]; then
    echo "lost signal: the capture writer's record gate was not found in $top"
    exit 1
fi
write_list "$build/planted.f" "$copy"
for lane in 0 1 2 3; do
    name=planted_lane$lane
    cp "$build/planted.f" "$build/$name.f"
    simulate "$name" +seed=$((lane + 1)) +lane=$lane +recover=20000
    status=$?
    if [ $status -eq 0 ] || grep -qs '^lost signal: PASS$' "$build/$name.log" \
            || ! grep -Eqs 'lost signal: FAIL ALIGN_STATUS reads .* after (the signal returned|the recovery)' \
            "$build/$name.log"; then
        echo "lost signal: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "lost signal: FAILED on $design"
    exit 1
fi
echo "lost signal: passed on $design, and the planted copy was caught on every lane"
