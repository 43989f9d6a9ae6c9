#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [--self-test] [LANE_NETLIST LANE_RECORD [TOP_NETLIST TOP_RECORD]]" >&2
    echo "  a netlist may be given as a layout (.odb), which is written out first" >&2
    exit 2
}

BUILD=${BUILD:-build}
OUT=${SCAN_OUT:-build/tests/scan}
SEED=${SEED:-1}
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
case $# in
    0) set -- "$BUILD/rxeq_lane/final/rxeq_lane.v" "$BUILD/rxeq_lane/6_place.chains.tsv" \
              "$BUILD/rxeq_top/final/rxeq_top.v" "$BUILD/rxeq_top/6_place.chains.tsv" ;;
    2|4) ;;
    *) usage ;;
esac
for input in "$@"; do
    [ -f "$input" ] || { echo "scan: missing $input" >&2; exit 1; }
done

rm -rf "$OUT"
mkdir -p "$OUT"

# NETLISTS
# A layout is written out as a netlist by the layout tool that the flow uses.
netlist() {
    local input=$1 level=$2
    case $input in
        *.odb)
            local layout
            layout=$(make -s --no-print-directory --eval 'scan-layout-tool: ; @echo $(LAYOUT)' scan-layout-tool)
            SCAN_LAYOUT=$input SCAN_NETLIST=$OUT/$level.v $layout -threads 1 -no_init -no_splash -exit \
                tests/scan/netlist.tcl > "$OUT/$level.netlist.log" 2>&1 \
                || { tail -5 "$OUT/$level.netlist.log" >&2; exit 1; }
            echo "$OUT/$level.v" ;;
        *) echo "$input" ;;
    esac
}

lane_netlist=$(netlist "$1" rxeq_lane)
lane_record=$2
netlists=("$lane_netlist")
if [ $# -eq 4 ]; then
    top_netlist=$(netlist "$3" rxeq_top)
    top_record=$4
    netlists+=("$top_netlist")
fi

python3 tests/scan/models.py --platform "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    --sequential tests/scan/cells.v --out "$OUT/models" "${netlists[@]}"

# SHIFT
# shift_level NAME RECORD PARTITION_RECORD -- FILES runs twice the longest chain
# plus a few cycles, so that every flop is loaded and unloaded once.
shift_level() {
    local name=$1 record=$2 partition=$3
    shift 4
    local longest start
    longest=$(python3 tests/scan/check.py "$record" ${partition:+--partition-record "$partition"})
    {
        printf '%s\n' "$@"
        cat "$OUT/models/models.f"
    } > "$OUT/$name.f"
    start=$SECONDS
    if ! bash tools/simulate.sh "$OUT/$name.f" tb_scan "$OUT/$name.log" \
            +cycles=$((2 * longest + 16)) +trace="$PWD/$OUT/$name.trace" +seed="$SEED"; then
        tail -20 "$OUT/$name.log"
        echo "scan: $name: the simulation failed, see $OUT/$name.log"
        return 1
    fi
    echo "scan: $name: $((2 * longest + 16)) shift cycles in $((SECONDS - start)) s"
    python3 tests/scan/check.py "$record" ${partition:+--partition-record "$partition"} --trace "$OUT/$name.trace"
}

if [ $self_test -eq 1 ]; then
    # A netlist with two scan inputs of chain 0 swapped must fail.
    python3 tests/scan/mutate.py "$lane_netlist" "$lane_record" "$OUT/rxeq_lane_swapped.v"
    if shift_level lane_swapped "$lane_record" "" -- tests/scan/tb_scan.sv "$OUT/rxeq_lane_swapped.v" \
            | tee "$OUT/self_test.txt"; then
        echo "scan: self-test FAILED: the swapped netlist passed"
        exit 1
    fi
    if ! grep -Eq '^ +0 .*FAIL: length differs' "$OUT/self_test.txt"; then
        echo "scan: self-test FAILED: chain 0 did not fail on its length"
        exit 1
    fi
    echo "scan: self-test passed: the swapped netlist fails"
    exit 0
fi

failed=0
shift_level lane "$lane_record" "" -- tests/scan/tb_scan.sv "$lane_netlist" || failed=1
if [ $# -eq 4 ]; then
    shift_level top "$top_record" "$lane_record" -- +define+TOP_LEVEL tests/scan/tb_scan.sv "$top_netlist" \
        "$lane_netlist" tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv || failed=1
fi
if [ $failed -ne 0 ]; then
    echo "scan: FAIL"
    exit 1
fi
echo "scan: PASS"
