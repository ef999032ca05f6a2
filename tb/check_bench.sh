#!/usr/bin/env bash
# Show that the bench fails on wrong expectations: a flipped output byte and a wrong completion status.
set -euo pipefail
cd "$(dirname "$0")/.."

bench=build/tb/obj/dcmp_tb
folder=build/tb/check
[ -x "$bench" ] || { echo "build the bench first with tb/run.sh"; exit 1; }
mkdir -p "$folder"

python3 - "$folder" <<'PYTHON'
import sys
folder = sys.argv[1]

def lines(name):
    with open("tests/cases/random_%s.hex" % name) as handle:
        return handle.read().split("\n")

def write(case, name, content):
    with open("%s/%s_%s.hex" % (folder, case, name), "w") as handle:
        handle.write("\n".join(content))

output = lines("out")
line = output[40]
output[40] = line[:-2] + "%02x" % (int(line[-2:], 16) ^ 1)
extents = lines("ext")
value = int(extents[3], 16) ^ (1 << 200)
extents[3] = "%096x" % value
write("random_data", "ext", lines("ext"))
write("random_data", "in", lines("in"))
write("random_data", "out", output)
write("random_status", "ext", extents)
write("random_status", "in", lines("in"))
write("random_status", "out", lines("out"))
PYTHON

failed=0
for case in random_data random_status; do
    log="$folder/$case.log"
    "$bench" +test="$case" +kind=random +cases="$folder" +period_ns=1.25 > "$log" 2>&1 || true
    if grep -q "BENCH FAIL" "$log"; then
        echo "$case: caught, $(grep -m 1 'BENCH FAIL' "$log" | cut -c1-160)"
    else
        echo "$case: not caught"
        failed=1
    fi
done
exit "$failed"
