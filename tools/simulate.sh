#!/usr/bin/env bash
# Four-state simulation with poppy for the project's own scripts.
# usage: tools/simulate.sh [--gate] --top TOP --files LIST --log LOG [--seed N] [--seconds S] [+plusarg ...]
# --gate: a netlist with the kit's cell models, paths and timing checks off (-nospecify).
# Exit: poppy's own (1 on $error or a failed assertion), 124 on the time limit, 2 on bad usage.
set -uo pipefail

gate=0
top=
files=
log=
seed=1
seconds=600
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --gate) gate=1; shift ;;
        --top) top=$2; shift 2 ;;
        --files) files=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --seconds) seconds=$2; shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) echo "simulate: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ -z "$top" ] || [ -z "$files" ] || [ -z "$log" ]; then
    echo "simulate: --top, --files and --log are required" >&2
    exit 2
fi
command -v poppy > /dev/null || { echo "simulate: poppy is not installed" >&2; exit 2; }
[ -f "$files" ] || { echo "simulate: no file list $files" >&2; exit 2; }

options=(sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 4 --build-threads 4)
[ "$gate" -eq 1 ] && options+=(-nospecify)
timeout "$seconds" poppy "${options[@]}" "${plusargs[@]}" > "$log" 2>&1
