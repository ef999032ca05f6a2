#!/usr/bin/env bash
# Build the bench at two parser lanes and at one, then measure the steady-state rates.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/rates
mkdir -p "$build"

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
# the read counter reaches inside the design, so only this build binds it into the bench
sources+=(scripts/rates/bank_reads.sv)

# The lane count is a parameter of dcmp, below the bench's top, so the one-lane build
# compiles a copy of dcmp.v with its default changed.
for lanes in 2 1; do
    mkdir -p "$build/lanes$lanes"
    lane_sources=()
    for name in "${sources[@]}"; do
        if [ "$name" = rtl/dcmp.v ] && [ "$lanes" != 2 ]; then
            sed "s/parameter PARSER_LANES = 2/parameter PARSER_LANES = $lanes/" rtl/dcmp.v > "$build/lanes$lanes/dcmp.v"
            name="$build/lanes$lanes/dcmp.v"
        fi
        lane_sources+=("$name")
    done
    verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
        -Mdir "$build/lanes$lanes/obj" -o "../$top" "${lane_sources[@]}" > "$build/lanes$lanes/build.log" 2>&1 || {
        tail -n 30 "$build/lanes$lanes/build.log"
        echo "build failed"
        exit 1
    }
done

python3 scripts/rates/rates.py --build "$build" "$@" | tee "$build/rates.txt"
