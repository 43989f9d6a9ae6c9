#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# DESIGN names a design description, the release's unless given.
design=${DESIGN:-designs/rxeq_top.json}
build=${BUILD:-build}/tests/signal_flicker/$(basename "$design" .json)
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
models="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
bench=tests/signal_flicker/tb_signal_flicker.sv

for file in $design $models $bench tools/simulate.sh tests/cases/lane{0,1,2,3}_in.hex; do
    if [ ! -f "$file" ]; then
        echo "signal flicker: $file is missing"
        exit 1
    fi
done

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    > "$build/design.f" || { echo "signal flicker: cannot read $design"; exit 1; }
top=$(grep '/rxeq_top\.sv$' "$build/design.f")
if [ "$(echo "$top" | wc -w)" -ne 1 ] || [ ! -f "$top" ]; then
    echo "signal flicker: $design does not list one top, rxeq_top.sv"
    exit 1
fi

write_list() {
    local list=$1 copy=$2
    sed "s|^$top\$|$copy|" "$build/design.f" > "$list"
    printf '%s\n' $models $bench >> "$list"
}

# A run that hangs is stopped after 10 minutes and counts as failed.
simulate() {
    local name=$1
    shift
    local started=$(date +%s.%N)
    timeout 600 tools/simulate.sh "$build/$name.f" tb_signal_flicker "$build/$name.log" "$@"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'signal flicker: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -o 'signal flicker: .*' "$build/$name.log" 2> /dev/null | grep -v '^signal flicker: seed' | sed 's/^/    /'
    return $status
}

failed=0

# CLEAN RTL
# Each lane flickers in one run, with a seed of its own.
write_list "$build/clean.f" "$top"
for lane in 0 1 2 3; do
    name=clean_lane$lane
    cp "$build/clean.f" "$build/$name.f"
    simulate "$name" +seed=$((lane + 1)) +lane=$lane
    status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "signal flicker: PASS" ]; then
        echo "signal flicker: $name failed on $top, see $build/$name.log"
        failed=1
    fi
done

# PLANTED FAULT
# The copy gates records by the lock alone, without the window check, as the
# tops did before. It runs with ten times the bound for the return, and it
# counts as caught only if the merge is not back by then or does not stay
# running, so a copy that does not build is not taken as caught.
copy=$build/rxeq_top.lock_gate.sv
sed 's/^      \.cap_valid  (cap_valid\[n\] && train_record && (window_signal || !cap_last\[n\])),$/      .cap_valid  (cap_valid[n] \&\& train_record),/' "$top" > "$copy"
if [ "$(diff "$top" "$copy" | grep -c '^<')" -ne 1 ]; then
    echo "signal flicker: the capture writer's record gate was not found once in $top"
    exit 1
fi
write_list "$build/planted.f" "$copy"
for lane in 0 1 2 3; do
    name=planted_lane$lane
    cp "$build/planted.f" "$build/$name.f"
    simulate "$name" +seed=$((lane + 1)) +lane=$lane +recover=20000
    status=$?
    if [ $status -eq 0 ] || grep -qs '^signal flicker: PASS$' "$build/$name.log" \
            || ! grep -Eqs 'signal flicker: FAIL ALIGN_STATUS reads .* after (the signal returned|the recovery|lane [0-3].s update)' \
            "$build/$name.log"; then
        echo "signal flicker: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "signal flicker: FAILED on $design"
    exit 1
fi
echo "signal flicker: passed on $design, and the planted copy was caught on every lane"
