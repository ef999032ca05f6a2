#!/usr/bin/env bash
# Build the testbench once and run every plusargs entry of design.json.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build/logs"

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
# The history latency probe reads signals inside the design, which the sign-off bench may not do
# and gate-level netlists don't have, so only this runner binds it into the bench.
sources+=(tb/dcmp_history_probe.sv tb/dcmp_old_word_probe.sv)

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# The stall accounting reaches inside the design, so only this build defines it.
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+STALL_ACCOUNT \
    --top-module "$top" -Mdir "$build/obj" -o "$top" "${sources[@]}" > "$build/logs/build.log" 2>&1 || {
    tail -n 30 "$build/logs/build.log"
    echo "build failed"
    exit 1
}

passed=0
failed=0
start_all=$SECONDS
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$name.log"
    start=$SECONDS
    read -r -a arguments <<< "$entry"
    status=0
    "$build/obj/$top" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
    # the simulator reports its own finish after the bench's last line
    last=$(grep -vE '^- |^FIGURE ' "$log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict="PASS"
        passed=$((passed + 1))
    else
        reason=$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")
        verdict="FAIL  $reason"
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
    printf '%-50s %3ds  %s  %s\n' "$name" $((SECONDS - start)) "$verdict" "$figures"
done
echo "total $((SECONDS - start_all)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
