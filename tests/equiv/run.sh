#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tests/equiv
rm -rf "$build"
mkdir -p "$build"

release=rtl/rxeq_capwr.sv
derivative=rtl/derivative/rxeq_capwr.sv
shared="rtl/rxeq_sram_cap.sv tb/macros/fakeram_256x64.sv tests/equiv/capwr_equiv.sv"

for file in $release $derivative $shared; do
    if [ ! -f "$file" ]; then
        echo "equiv: $file is missing"
        exit 1
    fi
done
for tool in sby yosys yosys-abc; do
    command -v $tool > /dev/null || { echo "equiv: $tool is not on PATH"; exit 1; }
done

# prove NAME RELEASE CANDIDATE prints the verdict and returns 0 only on a
# proof. A counterexample, a time-out or an error returns non-zero.
prove() {
    local name=$1 gold=$2 gate=$3
    local job=$build/$name.sby
    cat > "$job" <<JOB
[options]
mode prove
timeout 900

[engines]
abc pdr

[script]
read_verilog -sv -lib fakeram_256x64.sv
read_slang --top rxeq_capwr release/rxeq_capwr.sv rxeq_sram_cap.sv
hierarchy -top rxeq_capwr
proc
flatten
memory
opt_clean
expose -evert t:fakeram_256x64
rename rxeq_capwr gold
design -stash gold

read_verilog -sv -lib fakeram_256x64.sv
read_slang --top rxeq_capwr candidate/rxeq_capwr.sv rxeq_sram_cap.sv
hierarchy -top rxeq_capwr
proc
flatten
memory
opt_clean
expose -evert t:fakeram_256x64
rename rxeq_capwr gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
read_verilog -sv -formal capwr_equiv.sv
hierarchy -top capwr_equiv
proc
flatten
delete t:\$scopeinfo

[files]
release/rxeq_capwr.sv $(realpath "$gold")
candidate/rxeq_capwr.sv $(realpath "$gate")
$PWD/rtl/rxeq_sram_cap.sv
$PWD/tb/macros/fakeram_256x64.sv
$PWD/tests/equiv/capwr_equiv.sv
JOB
    local started=$(date +%s.%N)
    sby -f "$job" > "$build/$name.log" 2>&1
    local status=$?
    local finished=$(date +%s.%N)
    local verdict
    verdict=$(grep -o 'DONE ([A-Z]*' "$build/$name.log" | tail -n 1 | sed 's/DONE (//')
    printf 'equiv: %s %s, exit %d in %.1f s\n' "$name" "${verdict:-NO VERDICT}" "$status" \
        "$(awk "BEGIN { print $finished - $started }")"
    grep -m1 'failed assertion' "$build/$name.log" | sed 's/^.*summary: */equiv:   /'
    [ $status -eq 0 ] && [ "$verdict" = PASS ]
}

failed=0

# RELEASE AGAINST DERIVATIVE
if ! prove capwr "$release" "$derivative"; then
    echo "equiv: the derivative's capture writer was not proven equal to the release's, see $build/capwr.log"
    failed=1
fi

# PLANTED DIFFERENCE
# The shared write data register loads only while bank 0 fills, so bank 1
# would store stale data. It must end with a counterexample, not an error.
planted=$build/copies/rxeq_capwr.sv
mkdir -p "$(dirname "$planted")"
sed 's/^    bank_wdata <= cap_data;$/    if (!fill_bank) bank_wdata <= cap_data;/' "$derivative" > "$planted"
if [ "$(diff "$derivative" "$planted" | grep -c '^<')" -ne 1 ]; then
    echo "equiv: the write data register was not found in $derivative"
    failed=1
elif prove planted "$release" "$planted" || ! grep -q 'DONE (FAIL' "$build/planted.log"; then
    echo "equiv: the planted difference was not caught, see $build/planted.log"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "equiv: FAILED"
    exit 1
fi
echo "equiv: the capture writers are equal after reset, and the planted difference was caught"
