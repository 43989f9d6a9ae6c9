#!/bin/bash
# Runs the top bench's twelve runs on the committed RTL and on a copy with each
# mutant that survived the release runs, and compares the top's outputs cycle
# for cycle. See README.rst beside this script.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/survivors
jobs=${SURVIVOR_JOBS:-4}
rm -rf "$build"
mkdir -p "$build/runs"

python3 tests/survivors/mutate.py "$build" || { echo "survivors: the mutated copies could not be written"; exit 1; }

# The runs are those of the bench in the partition's design description.
python3 -c 'import json; print("\n".join(json.load(open("designs/rxeq_lane.json"))["bench"]["plusargs"]))' \
    > "$build/plusargs" || { echo "survivors: cannot read designs/rxeq_lane.json"; exit 1; }
[ "$(wc -l < "$build/plusargs")" -eq 12 ] || { echo "survivors: expected 12 bench runs in designs/rxeq_lane.json"; exit 1; }

variants="clean lane_token_reset lane_crst_stage lane_attach eb_overflow_late align_delay_command control_attach_both"
: > "$build/jobs"
for variant in $variants; do
    number=0
    while read -r args; do
        number=$((number + 1))
        echo "$variant $number $args" >> "$build/jobs"
    done < "$build/plusargs"
done

run_one() {
    local build=$1 variant=$2 number=$3
    shift 3
    tools/simulate.sh "$build/$variant.f" survivors_tb "$build/runs/$variant.$number.log" "$@" \
        "+trace=$build/runs/$variant.$number.trace"
    echo "$?" > "$build/runs/$variant.$number.status"
}
export -f run_one

started=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$@"' "$build" < "$build/jobs"
echo "survivors: $(wc -l < "$build/jobs") simulations in $(( $(date +%s) - started )) s"

python3 tests/survivors/compare.py "$build"
