#!/bin/bash
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 LEVEL NETLIST WORKDIR [--stages DIR] [--synthesized NETLIST]" \
        "[--broken | --broken-port PORT | --broken-deep PREFIX] [--broken-in synthesized]" >&2
    exit 2
fi
level=$1
netlist=$2
workdir=$3
shift 3
stages=""
synthesized=""
# A broken run changes one gate of the netlist copy, the first XOR2x2, the
# buffer that drives PORT or the first XOR2x2 whose logic runs only between
# flip-flops under PREFIX, and passes only if the difference is found.
broken=0
change=""
broken_in=routed
while [ $# -gt 0 ]; do
    case $1 in
        --stages) stages=$2; shift 2 ;;
        --synthesized) synthesized=$2; shift 2 ;;
        --broken) broken=1; change="--swap-first-cell XOR2x2 XNOR2x2"; shift ;;
        --broken-port) broken=1; change="--invert-port-buffer $2"; shift 2 ;;
        --broken-deep) broken=1; change="--swap-deep-cell $2 XOR2x2 XNOR2x2"; shift 2 ;;
        --broken-in) broken_in=$2; shift 2 ;;
        *) echo "eqcheck: unknown option $1" >&2; exit 2 ;;
    esac
done
[ "$broken_in" = routed ] || [ "$broken_in" = synthesized -a -n "$synthesized" ] \
    || { echo "eqcheck: --broken-in synthesized needs --synthesized" >&2; exit 2; }

fail() {
    echo "eqcheck: $*" >&2
    exit 2
}

[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
if [ -n "$synthesized" ]; then
    [ -f "$synthesized" ] || fail "no synthesized netlist $synthesized"
    synthesized=$(realpath "$synthesized")
fi
mkdir -p "$workdir" || fail "cannot make $workdir"
work=$(realpath "$workdir")
[ -z "$stages" ] || stages=$(realpath "$stages")
cd "$(dirname "$0")/.."
[ -n "$stages" ] || stages=$(realpath "${BUILD:-build}/$level/stages")

for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
# A variant of a level (the derivative's top) names its own design description.
description=${DESCRIPTION:-designs/$level.json}
[ -f "$description" ] || fail "no design description $description"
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
    python3 - "$description" "$1" <<'EOF'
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
top=$(read_design top) || fail "cannot read $description"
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
# folder, so each job runs in a resolved folder of its own with its inputs in
# in/. The inputs that jobs share are written once to common/.
common=$work/common
rm -rf "$common" "$work/routed" "$work/layout" "$work/synthesis"
mkdir -p "$common"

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
    --findings "$common/ref.findings" -o "$common/ref.v" $files > "$common/ref.log" 2>&1 \
    || { tail -20 "$common/ref.log"; fail "the reference was not written"; }

# SCAN CONNECTIONS
# The scan outputs are taken off every design. A partition's scan inputs are
# tied low everywhere, because the stitched chains feed them from the top's
# own flops where the RTL feeds them from the ports, and with scan_en held
# low no partition reads them.
tie_options=""
for box in $boxes; do
    if grep -A200 "module $box(" "$common/ref.v.boxes" | grep -qE "^\s*input\s+(\[[0-9]+:[0-9]+\]\s*)?scan_in;"; then
        tie_options="$tie_options --tie-box-pin $box.scan_in"
    fi
done
python3 tools/eqcheck/trim.py "$common/ref.v" "$common/ref.trimmed.v" --boxes "$common/ref.v.boxes" $tie_options \
    || fail "the reference could not be trimmed"

routed_change=$change
synthesized_change=""
if [ "$broken_in" = synthesized ]; then
    routed_change=""
    synthesized_change=$change
fi
python3 tools/eqcheck/trim.py "$netlist" "$common/routed.v" --drop-output scan_out \
    --boxes "$common/ref.v.boxes" $tie_options $routed_change \
    || fail "the netlist could not be copied"
if [ -n "$synthesized" ]; then
    python3 tools/eqcheck/trim.py "$synthesized" "$common/synthesized.v" --drop-output scan_out \
        --boxes "$common/ref.v.boxes" $tie_options $synthesized_change \
        || fail "the synthesized netlist could not be copied"
fi

# PAIRED REFERENCE
# Each register bit of the reference becomes a library flip-flop named as its
# flip-flop in the synthesized netlist, so that the checker pairs registers
# one to one. The names only choose which registers are compared, so a wrong
# name can make the proof fail but never pass.
if [ -n "$synthesized" ]; then
    python3 tools/eqcheck/pair.py "$common/ref.trimmed.v" "$common/synthesized.v" "$common/ref.paired.v" \
        || fail "the reference could not be paired"
fi

# SYNTHESIS STAGES
# A stage that instantiates a black box is read only with the box declared,
# so the reference's box declarations are appended to each stage's copy.
mkdir -p "$common/stages"
for file in "$stages"/*; do
    if [ -n "$boxes" ] && [[ $file == *.v ]]; then
        { cat "$file"; echo; grep -v "generated-by" "$common/ref.v.boxes"; } > "$common/stages/$(basename "$file")"
    else
        cp -r "$file" "$common/stages/"
    fi
done

# JOBS
# prepare FOLDER GOLDEN CANDIDATE CLAIM COARSE_CELLS STAGES(yes|no)
prepare() {
    local folder=$work/$1
    local hints=""
    mkdir -p "$folder/in"
    ln "$2" "$folder/in/golden.v"
    ln "$3" "$folder/in/net.v"
    ln "$common/ref.v.boxes" "$folder/in/ref.v.boxes"
    if [ "$6" = yes ]; then
        cp -rl "$common/stages" "$folder/in/stages"
        hints="hints: ['in/stages']"
    fi
    python3 tools/eqcheck/job.py tools/eqcheck/job.yaml "$folder/job.yaml" \
        TOP="$top" LIBS="$libs" CLOCKS="$clocks" CLAIM="$4" COARSE="$5" HINTS="$hints" \
        THREADS="$threads" WALL="$wall" \
        || fail "the job file of $1 was not written"
}

# run_job FOLDER: the checker's exit code
run_job() {
    local status
    cd "$work/$1"
    eqcheck --config job.yaml > run.out 2>&1
    status=$?
    echo "eqcheck: $1: $(grep -m1 "Verdict" run.out | sed 's/.*\] //' | cut -c1-400)"
    python3 - "$1" <<'EOF' 2> /dev/null
import json
import sys

resources = json.load(open("report.json"))["resources"]
print("eqcheck: %s: %.0f s wall, %.1f GB" % (sys.argv[1], resources["wall_s"], resources["peak_rss_mb"] / 1024))
EOF
    cd - > /dev/null
    return $status
}

# With a synthesized netlist the proof runs in two jobs, registers paired by
# name: the synthesized netlist against the routed one (layout), then the
# reference against the synthesized netlist (synthesis). Each proves every
# register's next value and every output equal from any state in which the
# paired registers agree, so together they prove the same of the reference
# and the routed netlist, which implies mode replace. A change deep inside a
# unit then shows at the registers that it feeds. A change planted in the
# synthesized netlist is judged by the synthesis job alone.
jobs=""
if [ -z "$synthesized" ]; then
    prepare routed "$common/ref.trimmed.v" "$common/routed.v" "mode: replace" true yes
    jobs="routed"
else
    if [ "$broken_in" = routed ]; then
        prepare layout "$common/synthesized.v" "$common/routed.v" "registers: paired" false no
        jobs="layout"
    fi
    prepare synthesis "$common/ref.paired.v" "$common/synthesized.v" "registers: paired" true yes
    jobs="$jobs synthesis"
fi

# RUN
status=0
for job in $jobs; do
    run_job $job
    status=$?
    [ $status -eq 0 ] || break
done

if [ $broken -eq 1 ]; then
    if [ $status -eq 1 ]; then
        echo "eqcheck: the changed gate was found by the $job job ($work)"
        exit 0
    fi
    echo "eqcheck: the changed gate was not found, $job job exit $status ($work)"
    exit 1
fi
echo "eqcheck: $level exit $status, last job $job ($work)"
exit $status
