#!/bin/bash
set -u

if [ $# -lt 3 ]; then
    echo "usage: $0 FILELIST TOP LOG [ARGS..]" >&2
    exit 2
fi
filelist=$1
top=$2
log=$3
shift 3

command -v poppy > /dev/null || { echo "simulate: poppy is not on PATH" >&2; exit 2; }

poppy sim -f "$filelist" --top "$top" --timescale 1ps/1ps --threads 1 --build-threads 4 "$@" > "$log" 2>&1
