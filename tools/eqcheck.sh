#!/bin/bash
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 LEVEL NETLIST WORKDIR [--stages DIR] [--broken | --broken-port PORT]" >&2
    exit 2
fi
level=$1
netlist=$2
workdir=$3
shift 3
stages=""
# A broken run changes one gate of the netlist copy, the first XOR2x2 or the
# buffer that drives PORT, and passes only if the difference is found.
broken=0
change=""
while [ $# -gt 0 ]; do
    case $1 in
        --stages) stages=$2; shift 2 ;;
        --broken) broken=1; change="--swap-first-cell XOR2x2 XNOR2x2"; shift ;;
        --broken-port) broken=1; change="--invert-port-buffer $2"; shift 2 ;;
        *) echo "eqcheck: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "eqcheck: $*" >&2
    exit 2
}

[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
mkdir -p "$workdir" || fail "cannot make $workdir"
work=$(realpath "$workdir")
[ -z "$stages" ] || stages=$(realpath "$stages")
cd "$(dirname "$0")/.."
[ -n "$stages" ] || stages=$(realpath "${BUILD:-build}/$level/stages")

for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f designs/$level.json ] || fail "no design description designs/$level.json"
[ -d "$stages" ] || fail "no synthesis stages in $stages (synthesize with -stages)"

threads=${THREADS:-4}
wall=${EQ_WALL_S:-3600}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
slow_libs=${SLOW_LIBS:-$(ls $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)}

# DESIGN DESCRIPTION
# Macros that an RTL file declares (the partition at the top) become black
# boxes of the reference. The others are library cells, with the platform's
# Liberty view.
read_design() {
    python3 - "designs/$level.json" "$1" <<'EOF'
import json
import re
import sys

design = json.load(open(sys.argv[1]))
declared = set()
for path in design["files"]:
    declared.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
values = {
    "top": [design["top"]],
    "files": design["files"],
    "clocks": [clock["port"] for clock in design["clocks"]],
    "boxes": [macro for macro in design.get("macros", []) if macro in declared],
    "macros": [macro for macro in design.get("macros", []) if macro not in declared],
}
print(" ".join(values[sys.argv[2]]))
EOF
}
top=$(read_design top) || fail "cannot read designs/$level.json"
files=$(read_design files)
clocks=$(read_design clocks)
boxes=$(read_design boxes)
macros=$(read_design macros)

libs=""
for lib in $slow_libs; do
    libs="$libs $(realpath "$lib")"
done
for macro in $macros; do
    [ -f "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty view of macro $macro"
    libs="$libs $(realpath "$platform/lib/NLDM/$macro.lib")"
done

# WORK FOLDER
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -rl "$stages" "$work/in/stages" 2> /dev/null || cp -r "$stages" "$work/in/stages"

# REFERENCE
ref_options=""
for parameter in ${PARAMETERS:-}; do
    ref_options="$ref_options -G $parameter"
done
for lib in $libs; do
    ref_options="$ref_options --lib $lib"
done
for box in $boxes; do
    ref_options="$ref_options --blackbox $box"
done
gatesyn ref --top $top $ref_options --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/ref.v" $files > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "the reference was not written"; }
mv "$work/ref.v.boxes" "$work/in/ref.v.boxes"

# SCAN CONNECTIONS
# The scan outputs are taken off both designs. A partition's scan inputs are
# tied low on both sides, because the stitched chains feed them from the
# top's own flops where the RTL feeds them from the ports, and with scan_en
# held low no partition reads them.
tie_options=""
for box in $boxes; do
    if grep -A200 "module $box(" "$work/in/ref.v.boxes" | grep -qE "^\s*input\s+(\[[0-9]+:[0-9]+\]\s*)?scan_in;"; then
        tie_options="$tie_options --tie-box-pin $box.scan_in"
    fi
done
python3 tools/eqcheck/trim.py "$work/ref.v" "$work/in/ref.v" --boxes "$work/in/ref.v.boxes" $tie_options \
    || fail "the reference could not be trimmed"
rm -f "$work/ref.v"

python3 tools/eqcheck/trim.py "$netlist" "$work/in/net.v" --drop-output scan_out \
    --boxes "$work/in/ref.v.boxes" $tie_options $change \
    || fail "the netlist could not be copied"

# JOB
python3 - tools/eqcheck/job.yaml "$work/job.yaml" <<EOF || fail "the job file was not written"
import sys


def quote(words):
    return ", ".join("'%s'" % word for word in words.split())


text = open(sys.argv[1]).read()
for key, value in {"TOP": "$top", "LIBS": quote("$libs"), "CLOCKS": quote("$clocks"),
                   "THREADS": "$threads", "WALL": "$wall"}.items():
    text = text.replace("@%s@" % key, value)
open(sys.argv[2], "w").write(text)
EOF

# RUN
cd "$work"
eqcheck --config job.yaml > run.out 2>&1
status=$?
grep -m1 "Verdict" run.out | sed 's/.*\] //'
python3 - <<'EOF' 2> /dev/null
import json

resources = json.load(open("report.json"))["resources"]
print("eqcheck: %.0f s wall, %.1f GB" % (resources["wall_s"], resources["peak_rss_mb"] / 1024))
EOF

if [ $broken -eq 1 ]; then
    if [ $status -eq 1 ]; then
        echo "eqcheck: the changed gate was found ($work)"
        exit 0
    fi
    echo "eqcheck: the changed gate was not found, exit $status ($work)"
    exit 1
fi
echo "eqcheck: $level exit $status ($work)"
exit $status
