#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# DESIGN names a design description, such as the derivative's. Without it the
# bench runs on the release's RTL.
design=${DESIGN:-}
if [ -n "$design" ]; then
    build=${BUILD:-build}/ppm/$(basename "$design" .json)
    rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
        || { echo "ppm: cannot read $design"; exit 1; }
else
    build=${BUILD:-build}/ppm
    rtl=$(echo rtl/*.sv)
fi
mkdir -p "$build"

fifo=$(echo $rtl | tr ' ' '\n' | grep '/rxeq_merge_fifo\.sv$')
[ -n "$fifo" ] || { echo "ppm: no merge FIFO in the file list"; exit 1; }
bench="tb/macros/*.sv tb/cells/*.sv tb/rxeq_ref_pkg.sv tb/rxeq_tb.sv tests/ppm/fifo_watch.sv"

# compile FOLDER FILES..
compile() {
    local folder=$1
    shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module rxeq_tb -Mdir "$folder/obj" -j 4 --build-jobs 4 -o rxeq_tb \
      "$@" $bench > "$folder/build.log" 2>&1 || { echo "ppm: build failed, see $folder/build.log"; exit 1; }
}

# simulate FOLDER NAME ARGS..: 0 if the bench passed
simulate() {
    local folder=$1 name=$2
    shift 2
    "$folder/obj/rxeq_tb" "$@" +watchdog_us=40 > "$folder/$name.log" 2>&1
    grep -q "^BENCH PASS" "$folder/$name.log" && ! grep -q "BENCH FAIL" "$folder/$name.log"
}

compile "$build" $rtl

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
  if simulate "$build" "$name" $args; then
    passed=$((passed + 1))
    echo "ppm: $name passed"
  else
    failed=$((failed + 1))
    echo "ppm: $name FAILED: $(grep -m1 'BENCH FAIL' "$build/$name.log")"
  fi
  grep "^bench: lane" "$build/$name.log" | grep waits
  grep "^ppm: .*largest fill" "$build/$name.log"
done

# SHORT FIFO
# A copy of the merge FIFO with 16 words, the drift share alone, must fail the
# drift run, and not with a build error.
short=$build/short
mkdir -p "$short"
sed 's/^  localparam int DEPTH = [0-9]*;$/  localparam int DEPTH = 16;/' "$fifo" > "$short/rxeq_merge_fifo.sv"
if [ "$(diff "$fifo" "$short/rxeq_merge_fifo.sv" | grep -c '^<')" -ne 1 ]; then
    echo "ppm: the depth of $fifo was not found"
    exit 1
fi
compile "$short" $(echo $rtl | tr ' ' '\n' | grep -v '/rxeq_merge_fifo\.sv$') "$short/rxeq_merge_fifo.sv"
if simulate "$short" drift +test=drift || ! grep -q "BENCH FAIL" "$short/drift.log"; then
    echo "ppm: the drift run on a 16-word FIFO was not caught, see $short/drift.log"
    failed=$((failed + 1))
else
    echo "ppm: the drift run on a 16-word FIFO failed as it must: $(grep -m1 'BENCH FAIL' "$short/drift.log")"
    grep "^ppm: .*largest fill" "$short/drift.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
