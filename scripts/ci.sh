#!/usr/bin/env bash
# Every check that a landing must pass, with one log each under build/ci.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# signoff's last line: a partial run passes with PASS, OPEN or PARTIAL
signoff_ok() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# SPECIFICATION AND MODEL
check lock signoff lock
check model python3 -m pytest -q model
check vectors bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# BENCH, COVERAGE AND MUTANTS, in the background while the flow runs
background() {
    local name=$1
    shift
    ( "$@" > "$LOGS/$name.run.log" 2>&1; echo $? > "$LOGS/$name.rc" ) &
}
collect() {
    local name=$1
    wait "$2"
    check "$name" bash -c "cat $LOGS/$name.run.log; test \"\$(cat $LOGS/$name.rc)\" = 0 && tail -n 1 $LOGS/$name.run.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
}
# Sign-off runs share the machine's memory, so each gets a few cores.
background function-top signoff run signoff/rxeq_top.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out build/ci-top-function
function_job=$!

check ppm bash tests/ppm/run.sh
check ppm-derivative env DESIGN=designs/rxeq_top_derivative.json bash tests/ppm/run.sh
check wbank bash tests/wbank/run.sh
check stale bash tests/stale/run.sh
check weight-copy bash tests/weight_copy/run.sh
check lane-weights bash tests/lane_weights/run.sh
check stale-pair bash tests/stale_pair/run.sh
check dropped-count bash tests/dropped_count/run.sh
check status-xfer bash tests/status_xfer/run.sh
check set-swap bash tests/set_swap/run.sh
check train-pause bash tests/train_pause/run.sh
check merge-start bash tests/merge_start/run.sh
check top-units bash tests/top_units/run.sh
check top-units-derivative env DESIGN=designs/rxeq_top_derivative.json bash tests/top_units/run.sh
check quiet-records bash tests/quiet_records/run.sh
check quiet-records-derivative env DESIGN=designs/rxeq_top_derivative.json bash tests/quiet_records/run.sh
check lost-signal bash tests/lost_signal/run.sh
check lost-signal-derivative env DESIGN=designs/rxeq_top_derivative.json bash tests/lost_signal/run.sh
check signal-flicker bash tests/signal_flicker/run.sh
check signal-flicker-derivative env DESIGN=designs/rxeq_top_derivative.json bash tests/signal_flicker/run.sh
check capwr-equiv bash tests/equiv/run.sh
check fourstate bash tests/fourstate/run.sh
check survivors bash tests/survivors/run.sh release
check survivors-derivative bash tests/survivors/run.sh derivative
check function-lane signoff_ok signoff/rxeq_lane.toml --only lock,design,bench --out build/ci-lane-function

# FLOW AT FULL SIZE
# Each level through detailed routing to its hand-off views, then the routed
# layout's constraints, macros, supplies, routing and slack by sign-off, with
# the misses that signoff/pending lists, and the project's own checks.
LAYOUT_CHECKS=placement,macros,grid,routing,slack,constrained,sdc
check flow-lane make lane-all lane-handoff THREADS="$THREADS"
check early-lane signoff_ok signoff/rxeq_lane.toml --early build/rxeq_lane/6_place.def --out build/ci-lane-early
check floorplan-lane python3 scripts/check_floorplan.py rxeq_lane build/rxeq_lane/6_place.def
check floorplan-check-fails-lane python3 scripts/check_floorplan.py --self-test rxeq_lane build/rxeq_lane/6_place.def
background layout-lane signoff run signoff/rxeq_lane.toml -j 4 --only "$LAYOUT_CHECKS" --out build/ci-lane-layout
layout_lane_job=$!
check physical-lane make check-lane THREADS="$THREADS"
check physical-check-fails-lane python3 scripts/physical.py --self-test all rxeq_lane build/rxeq_lane/final/rxeq_lane.def \
    --record build/rxeq_lane/6_place.chains.tsv

check flow-top make top-all top-handoff THREADS="$THREADS"
# The routed top's sign-off checks are the longest step, so they run beside
# the project's checks, which take four cores.
background layout-top signoff run signoff/rxeq_top.toml -j 6 --only "$LAYOUT_CHECKS" --out build/ci-top-layout
layout_top_job=$!
check feed-points bash -c 'make top-feed && git diff --exit-code --stat -- signoff/rxeq_top.toml'
check early-top signoff_ok signoff/rxeq_top.toml --early build/rxeq_top/6_place.def --out build/ci-top-early
# The 1.50:1 outline misses the 1.65..1.75 window; signoff/pending row die_aspect.
check floorplan-top python3 scripts/check_floorplan.py rxeq_top build/rxeq_top/6_place.def --listed aspect
check floorplan-check-fails-top python3 scripts/check_floorplan.py --self-test rxeq_top build/rxeq_top/6_place.def
collect layout-lane "$layout_lane_job"
check physical-top make check-top THREADS=4
check physical-check-fails-top python3 scripts/physical.py --self-test all rxeq_top build/rxeq_top/final/rxeq_top.def \
    --lef build/rxeq_lane/final/rxeq_lane.lef --record build/rxeq_top/6_place.chains.tsv
check scan make check-scan THREADS=4
check scan-check-fails bash tests/scan/run.sh --self-test build/rxeq_lane/final/rxeq_lane.v build/rxeq_lane/6_place.chains.tsv
check flat-timing make check-flat THREADS=4
collect function-top "$function_job"
collect layout-top "$layout_top_job"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
