#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/weight_copy
rm -rf "$build"
mkdir -p "$build"

# FILE LISTS
module=rtl/derivative/rxeq_weight_copy.sv
cells="tb/cells/ICGx1_ASAP7_75t_R.sv rtl/rxeq_icg.sv"
bench=tests/weight_copy/weight_copy_tb.sv

for file in $cells $module $bench tools/simulate.sh; do
    if [ ! -f "$file" ]; then
        echo "weight copy: $file is missing"
        exit 1
    fi
done

write_list() {
    printf '%s\n' $cells "$2" $bench > "$1"
}

# simulate NAME MODULE NPARAM SEED runs the bench on MODULE. The bench's top
# for NPARAM 8 is the wrapper weight_copy_tb_8.
simulate() {
    local name=$1 copy=$2 nparam=$3 seed=$4
    local top=weight_copy_tb
    if [ "$nparam" -ne 15 ]; then
        top=weight_copy_tb_$nparam
    fi
    write_list "$build/$name.f" "$copy"
    local started=$(date +%s.%N)
    tools/simulate.sh "$build/$name.f" "$top" "$build/$name.log" +seed="$seed"
    local status=$?
    local finished=$(date +%s.%N)
    printf 'weight copy: %s exit %d in %.2f s\n' "$name" "$status" "$(awk "BEGIN { print $finished - $started }")"
    grep -E '^weight copy: ' "$build/$name.log" 2> /dev/null | head -4
    return $status
}

failed=0

# CLEAN RTL
for nparam in 15 8; do
    for seed in 1 2; do
        name=clean_${nparam}_seed$seed
        simulate "$name" "$module" "$nparam" "$seed"
        status=$?
        if [ $status -ne 0 ] || [ "$(tail -n 1 "$build/$name.log" 2> /dev/null)" != "WEIGHT COPY PASS" ]; then
            echo "weight copy: $name failed, see $build/$name.log"
            failed=1
        fi
    done
done

# PLANTED FAULTS
# Each copy changes one line and must fail on a wrong weight, not on a
# build error. The first opens the commit's clock gate on every write. The
# second leaves out a write that comes with the commit. The third drops the
# loaded flag, so the set register shows before the first commit, and the
# fourth sets the flag in a cycle without a commit, which has the same effect.
plant() {
    local name=$1 pattern=$2 replacement=$3 message=${4:-}
    local copy=$build/rxeq_weight_copy.$name.sv
    sed "s/$pattern/$replacement/" "$module" > "$copy"
    if [ "$(diff "$module" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "weight copy: the line for $name was not found in $module"
        failed=1
        return
    fi
    simulate "$name" "$copy" 15 1
    status=$?
    if [ $status -eq 0 ] || grep -qs '^WEIGHT COPY PASS$' "$build/$name.log" \
            || ! grep -qs "^weight copy: FAIL weights .*$message" "$build/$name.log"; then
        echo "weight copy: the copy $name was not caught, see $build/$name.log"
        failed=1
    fi
}

plant commit_on_write '^    \.en      (stream_commit),$' '    .en      (stream_valid),'
plant write_with_commit_lost '^    held <= committed;$' '    held <= next_weights;'
plant no_loaded_flag '^  assign weights = held & {(NPARAM\*8){loaded}};$' '  assign weights = held;' \
    'before the first commit after reset'
plant loaded_without_commit '^    end else if (stream_commit) begin$' '    end else if (!stream_commit) begin' \
    'before the first commit after reset'

if [ $failed -ne 0 ]; then
    echo "weight copy: FAILED"
    exit 1
fi
echo "weight copy: passed, and all four planted faults were caught"
