#!/usr/bin/env bash
# Four-state reset simulation: no control output may be unknown after either reset.
# usage: scripts/sim/reset4.sh [--netlist FILE | --rtl-dir DIR | --bad]
#   (none)          the RTL as design.json lists it
#   --netlist FILE  a netlist with the kit's cell models, the clock gate and the macro models
#   --rtl-dir DIR   the RTL files of design.json taken from DIR
#   --bad           a copy of the RTL with the reset of s_axil_bvalid removed, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

mode=rtl
netlist=
rtl_dir=rtl
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) mode=netlist; netlist=$2; shift 2 ;;
        --rtl-dir) mode=rtl_copy; rtl_dir=$2; shift 2 ;;
        --bad) mode=bad; shift ;;
        *) echo "reset4: unknown argument $1"; exit 2 ;;
    esac
done

work=build/reset4/$mode
rm -rf "$work"
mkdir -p "$work"
bench=tb/reset4/dcmp_reset4_tb.sv
[ -f "$bench" ] || { echo "reset4: no bench $bench"; exit 1; }

# BAD INPUT
if [ "$mode" = bad ]; then
    rtl_dir=$work/rtl
    cp -r rtl "$rtl_dir"
    python3 - "$rtl_dir/dcmp_jobctl_slave.v" <<'PY' || { echo "reset4: could not make the bad copy"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
reset = ("        if (lite_port_rst) begin\n            s_axil_bvalid <= 1'b0;\n        end\n"
         "        else if (write_go) begin\n")
if text.count(reset) != 1:
    sys.exit("the reset of s_axil_bvalid was not found once")
open(path, "w").write(text.replace(reset, "        if (write_go) begin\n"))
PY
fi

# FILE LIST
list=$work/files.f
if [ "$mode" = netlist ]; then
    [ -f "$netlist" ] || { echo "reset4: no netlist $netlist"; exit 1; }
    python3 scripts/sim/cell_models.py --out "$work/cells.v" || { echo "reset4: no cell models"; exit 1; }
    models=(rtl/model/*.v)
    [ -f "${models[0]}" ] || { echo "reset4: no models in rtl/model"; exit 1; }
    printf '%s\n' "$root/$work/cells.v" "${models[@]/#/$root/}" "$(realpath "$netlist")" "$root/$bench" > "$list"
else
    python3 - "$rtl_dir" "$root/$bench" > "$list" <<'PY' || { echo "reset4: no file list"; exit 1; }
import json, os, sys
rtl_dir, bench = sys.argv[1], sys.argv[2]
for name in json.load(open("design.json"))["files"]:
    path = os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
    if not os.path.isfile(path):
        sys.exit(f"reset4: missing {path}")
    print(os.path.abspath(path))
print(bench)
PY
fi

# RUN
log=$work/sim.log
gate=()
[ "$mode" = netlist ] && gate=(--gate)
start=$SECONDS
tools/simulate.sh "${gate[@]}" --top dcmp_reset4_tb --files "$list" --log "$log" --seed 1 --seconds 600
status=$?
elapsed=$((SECONDS - start))

# PARSE
# Every line of the bench must parse; the simulator's own lines may be warnings only.
python3 - "$log" "$status" "$elapsed" "$mode" <<'PY'
import re, sys
log, status, elapsed, mode = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
problems = []
try:
    lines = open(log, errors="replace").read().splitlines()
except OSError:
    lines = []
    problems.append(f"no log {log}")
checks = []
verdict = None
totals = None
for line in lines:
    if line.startswith("reset4 "):
        body = line[len("reset4 "):]
        if m := re.fullmatch(r"check (\S+) (\S+) (PASS|FAIL)(.*)", body):
            checks.append(m.groups())
        elif re.fullmatch(r"(phase|info) .*", body):
            pass
        elif m := re.fullmatch(r"verdict (PASS|FAIL)", body):
            verdict = m.group(1)
        elif m := re.fullmatch(r"(\d+) passed, (\d+) failed", body):
            totals = (int(m.group(1)), int(m.group(2)))
        elif body.startswith("timeout"):
            problems.append("the bench ran out of time")
        else:
            problems.append(f"unparsed line: {line}")
    elif re.search(r"error|fatal", line, re.I) and "reset4: " not in line:
        problems.append(f"simulator: {line}")
if status == 124:
    problems.append("the simulator ran out of time")
passed = sum(1 for c in checks if c[2] == "PASS")
failed = sum(1 for c in checks if c[2] == "FAIL")
if len(checks) != 42:
    problems.append(f"{len(checks)} checks reported, 42 expected")
if totals != (passed, failed):
    problems.append(f"bench totals {totals} differ from the check lines ({passed}, {failed})")
if verdict is None:
    problems.append("no verdict line")
if status not in (0, 1):
    problems.append(f"simulator exit {status}")
if status == 1 and failed == 0:
    problems.append("simulator exit 1 without a failed check")
for phase, name, result, rest in checks:
    if result == "FAIL":
        print(f"FAIL {mode} {phase:10s} {name:18s}{rest}")
for problem in problems:
    print(f"FAIL {mode} {problem}")
ok = not problems and failed == 0 and verdict == "PASS" and status == 0
print(f"reset4 {mode}: {elapsed} s, {'PASS' if ok else 'FAIL'}")
print(f"{passed} passed, {failed + len(problems)} failed")
sys.exit(0 if ok else 1)
PY
result=$?

if [ "$mode" = bad ]; then
    if [ "$result" -ne 0 ] && grep -q "^reset4 check both s_axil_bvalid FAIL" "$log"; then
        echo "reset4 bad: the bench failed the copy without the s_axil_bvalid reset, as expected"
        exit 0
    fi
    echo "reset4 bad: the bench did not fail the copy without the s_axil_bvalid reset"
    exit 1
fi
exit "$result"
