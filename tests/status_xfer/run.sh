#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/status_xfer
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
module=rtl/rxeq_cfg_xfer.sv
sync=rtl/rxeq_sync.sv
bench=tests/status_xfer/tb_status_xfer.sv

for file in $module $sync $bench tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "status xfer: $file is missing"
        exit 1
    fi
done

simulate() {
    local name=$1 copy=$2
    printf '%s\n' "$sync" "$copy" "$bench" > "$build/$name.f"
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" tb_status_xfer "$build/$name.log"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'status xfer: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E 'status xfer: ' "$build/$name.log" 2> /dev/null | head -4
    return $status
}

failed=0

# CLEAN RTL
simulate clean "$module"
status=$?
if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/clean.log" 2> /dev/null)" != "status xfer: PASS" ]; then
    echo "status xfer: the committed RTL failed, see $build/clean.log"
    exit 1
fi

# PLANTED FAULT
# The copy loads the held status on every cclk edge, the sign-off run's
# mutant. It counts as caught only if its run fails on a status value, so a
# copy that does not build is not taken as caught.
plant() {
    local name=$1 pattern=$2 replacement=$3
    local copy=$build/rxeq_cfg_xfer.$name.sv
    sed "s/$pattern/$replacement/" "$module" > "$copy"
    if [ "$(diff "$module" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "status xfer: the line for $name was not found in $module"
        failed=1
        return
    fi
    simulate "$name" "$copy"
    status=$?
    if [ $status -eq 0 ] || grep -qs '^status xfer: PASS$' "$build/$name.log" \
            || ! grep -qs '^status xfer: FAIL rg_status .*, expected ' "$build/$name.log"; then
        echo "status xfer: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
}

plant status_every_cycle '^    if (load) begin$' "    if (1'b1) begin"

if [ $failed -ne 0 ]; then
    echo "status xfer: FAILED"
    exit 1
fi
echo "status xfer: passed, and the planted copy was caught"
