#!/usr/bin/env bash
# usage: scripts/mutants/run_bench.sh NUMBER [RUN...]   (RUN: a plusargs entry of design.json, default all)
# Exit: 0 when some run fails on the mutant (it is caught), 1 when every run passes, 2 when it cannot run.
set -uo pipefail
cd "$(dirname "$0")/../.."

number=${1:?usage: scripts/mutants/run_bench.sh NUMBER [RUN...]}
shift
out=build/mutant/$number
python3 scripts/mutants/apply_mutant.py "$number" "$out" || exit 2

# BUILD
# The bench as design.json lists it, with every rtl/ file taken from the mutated copy.
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] + "/" + name if name.startswith("rtl/") else name)
' "$out")
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
mkdir -p "$out/logs"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$out/obj" -o "$top" "${sources[@]}" > "$out/logs/build.log" 2>&1 || {
    tail -n 30 "$out/logs/build.log"
    echo "mutant $number: bench build failed"
    exit 2
}

# RUNS
caught=0
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$out/logs/$name.log"
    read -r -a arguments <<< "$entry"
    status=0
    "$out/obj/$top" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
    last=$(grep -vE '^- |^FIGURE ' "$log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        printf '%-50s pass\n' "$name"
    else
        caught=1
        printf '%-50s FAIL  %s\n' "$name" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    fi
done
if [ "$caught" -eq 1 ]; then echo "mutant $number: caught"; exit 0; fi
echo "mutant $number: survived"
exit 1
