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

# BENCH, in the background while the flow runs
(
    signoff run signoff/rxeq_top.toml --only lock,design,bench,mutants --out build/ci-top-function \
        > "$LOGS/function-top.run.log" 2>&1
    echo $? > "$LOGS/function-top.rc"
) &
bench_job=$!

check ppm bash tests/ppm/run.sh
check wbank bash tests/wbank/run.sh
check function-lane signoff_ok signoff/rxeq_lane.toml --only lock,design,bench --out build/ci-lane-function

# FLOW AT FULL SIZE
check flow-lane make lane-all lane-abstract THREADS="$THREADS"
check early-lane signoff_ok signoff/rxeq_lane.toml --early build/rxeq_lane/6_place.def --out build/ci-lane-early
check floorplan-lane python3 scripts/check_floorplan.py rxeq_lane build/rxeq_lane/6_place.def
check flow-top make top-all THREADS="$THREADS"
check early-top signoff_ok signoff/rxeq_top.toml --early build/rxeq_top/6_place.def --out build/ci-top-early
check floorplan-top python3 scripts/check_floorplan.py rxeq_top build/rxeq_top/6_place.def
check floorplan-check-fails-lane python3 scripts/check_floorplan.py --self-test rxeq_lane build/rxeq_lane/6_place.def
check floorplan-check-fails-top python3 scripts/check_floorplan.py --self-test rxeq_top build/rxeq_top/6_place.def

wait "$bench_job"
check function-top bash -c "cat $LOGS/function-top.run.log; test \"\$(cat $LOGS/function-top.rc)\" = 0 && tail -n 1 $LOGS/function-top.run.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
