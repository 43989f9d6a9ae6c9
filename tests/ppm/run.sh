#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/ppm
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module rxeq_tb -Mdir "$build/obj" -j 4 --build-jobs 4 -o rxeq_tb \
  rtl/*.sv tb/macros/*.sv tb/cells/*.sv tb/rxeq_ref_pkg.sv tb/rxeq_tb.sv \
  > "$build/build.log" 2>&1 || { echo "ppm: build failed, see $build/build.log"; exit 1; }

passed=0
failed=0
for run in "ppm ppm=-200" "ppm ppm=0" "ppm ppm=200" "drift"; do
  set -- $run
  name=$(echo "$run" | tr ' =' '__')
  args="+test=$1"
  shift
  for extra in "$@"; do
    args="$args +$extra"
  done
  "$build/obj/rxeq_tb" $args +watchdog_us=40 > "$build/$name.log" 2>&1
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "ppm: $name passed"
  else
    failed=$((failed + 1))
    echo "ppm: $name FAILED: $(grep -m1 'BENCH FAIL' "$build/$name.log")"
  fi
  grep "^bench: lane" "$build/$name.log" | grep waits
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
