#!/usr/bin/env bash
# Scan shift simulation through every chain of the placed, stitched netlist.
# usage: scripts/scan/shift_sim.sh [--netlist FILE] [--bad]
#   --bad  a copy of the netlist with the SI pins of two flops on chains 0 and 1 swapped, simulated
#          against the chain table of the good netlist, which must fail on both chains
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

netlist=build/flow/dcmp_placed.v
mode=good
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --bad) mode=bad; shift ;;
        *) echo "shift_sim: unknown argument $1"; exit 2 ;;
    esac
done

work=build/scan/$mode
rm -rf "$work"
mkdir -p "$work"
bench=tb/scan/dcmp_scan_tb.sv
[ -f "$bench" ] || { echo "shift_sim: no bench $bench"; exit 1; }
[ -f "$netlist" ] || { echo "shift_sim: no netlist $netlist"; exit 1; }
cp "$netlist" "$work/netlist.v"
start=$SECONDS

# CHAINS FROM THE NETLIST
python3 scripts/scan/trace_chains.py "$work/netlist.v" --hex "$work/chains.hex" --order "$work/order.txt" \
    > "$work/chains.txt"
trace_status=$?
cat "$work/chains.txt"
if [ "$trace_status" -ne 0 ]; then
    echo "shift_sim: chain trace failed"
    exit 1
fi

# BAD COPY
simulated=$work/netlist.v
if [ "$mode" = bad ]; then
    simulated=$work/netlist_swapped.v
    python3 - "$work/netlist.v" "$work/order.txt" "$simulated" <<'PY' || { echo "shift_sim: could not make the bad copy"; exit 1; }
import re, sys
netlist, order, out = sys.argv[1:]
chains = [line.split() for line in open(order)]
first, second = chains[0][100], chains[1][100]
text = open(netlist).read()
def si_span(name):
    start = text.index(f"\\{name} " if not re.fullmatch(r"[\w$]+", name) else f" {name} (")
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
    return match.start(1), match.end(1)
(a0, a1), (b0, b1) = sorted([si_span(first), si_span(second)])
net_a, net_b = text[a0:a1], text[b0:b1]
open(out, "w").write(text[:a0] + net_b + text[a1:b0] + net_a + text[b1:])
print(f"shift_sim: swapped the SI pins of {first} ({net_a.strip()}) and {second} ({net_b.strip()})")
PY
    python3 scripts/scan/trace_chains.py "$simulated" > "$work/chains_swapped.txt"
    echo "shift_sim: trace of the swapped copy exits $?: $(grep -m 2 FAIL "$work/chains_swapped.txt" | tr '\n' ' ')"
fi

# MODELS AND FILE LIST
python3 scripts/sim/cell_models.py --out "$work/cells.v" > /dev/null || { echo "shift_sim: no cell models"; exit 1; }
models=(rtl/model/*.v)
[ -f "${models[0]}" ] || { echo "shift_sim: no models in rtl/model"; exit 1; }
printf '%s\n' "$root/$work/cells.v" "${models[@]/#/$root/}" "$root/$simulated" "$root/$bench" > "$work/files.f"

# RUN
log=$work/sim.log
tools/simulate.sh --gate --top dcmp_scan_tb --files "$work/files.f" --log "$log" --seed 1 --seconds 600 \
    "+chains=$root/$work/chains.hex"
status=$?
elapsed=$((SECONDS - start))

# PARSE
python3 - "$log" "$status" "$elapsed" "$work/chains.txt" <<'PY'
import re, sys
log, status, elapsed, chains_file = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
problems = []
domains = {}
for line in open(chains_file):
    if m := re.match(r"chain +(\d+) length +\d+ inverters \d+ inversion \d domain (\S+)", line):
        domains[int(m.group(1))] = m.group(2)
try:
    lines = open(log, errors="replace").read().splitlines()
except OSError:
    lines = []
    problems.append(f"no log {log}")
results = {}
verdict = None
totals = None
for line in lines:
    if line.startswith("scan "):
        body = line[len("scan "):]
        if m := re.fullmatch(r"chain (\d+) (PASS|FAIL) (.*)", body):
            results[int(m.group(1))] = (m.group(2), m.group(3))
        elif body.startswith("shift: "):
            print(line)
        elif m := re.fullmatch(r"verdict (PASS|FAIL)", body):
            verdict = m.group(1)
        elif m := re.fullmatch(r"(\d+) passed, (\d+) failed", body):
            totals = (int(m.group(1)), int(m.group(2)))
        elif body.startswith("timeout"):
            problems.append("the bench ran out of time")
        else:
            problems.append(f"unparsed line: {line}")
    elif re.search(r"error|fatal", line, re.I) and "scan: " not in line:
        problems.append(f"simulator: {line}")
if status == 124:
    problems.append("the simulator ran out of time")
if status not in (0, 1):
    problems.append(f"simulator exit {status}")
passed = sum(1 for r in results.values() if r[0] == "PASS")
failed = sum(1 for r in results.values() if r[0] == "FAIL")
if sorted(results) != list(range(16)):
    problems.append(f"results for {len(results)} chains, 16 expected")
if totals != (passed, failed):
    problems.append(f"bench totals {totals} differ from the chain lines ({passed}, {failed})")
if verdict is None:
    problems.append("no verdict line")
if status == 1 and failed == 0:
    problems.append("simulator exit 1 without a failed chain")
for chain in sorted(results):
    result, detail = results[chain]
    print(f"chain {chain:2d} {domains.get(chain, '?'):8s} {result} {detail}")
for problem in problems:
    print(f"FAIL {problem}")
ok = not problems and failed == 0 and verdict == "PASS" and status == 0
print(f"shift_sim: {elapsed} s, {'PASS' if ok else 'FAIL'}")
print(f"{passed} passed, {failed + len(problems)} failed")
sys.exit(0 if ok else 1)
PY
result=$?

if [ "$mode" = bad ]; then
    if [ "$result" -ne 0 ] && grep -q "^scan chain 0 FAIL" "$log" && grep -q "^scan chain 1 FAIL" "$log"; then
        echo "shift_sim bad: chains 0 and 1 failed on the swapped copy, as expected"
        exit 0
    fi
    echo "shift_sim bad: the swapped copy was not failed on chains 0 and 1"
    exit 1
fi
exit "$result"
