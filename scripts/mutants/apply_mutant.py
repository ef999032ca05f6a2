#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("number", type=int, help="mutant number in tests/cases/mutants.json")
parser.add_argument("out", help="folder that receives the mutated copy of rtl/")
parser.add_argument("--list", default="tests/cases/mutants.json")
arguments = parser.parse_args()

entries = [entry for entry in json.load(open(arguments.list)) if entry["number"] == arguments.number]
if len(entries) != 1:
    sys.exit(f"apply_mutant: {len(entries)} entries numbered {arguments.number} in {arguments.list}")
entry = entries[0]

out = Path(arguments.out)
if out.resolve().is_relative_to(Path("rtl").resolve()):
    sys.exit("apply_mutant: the copy must lie outside rtl/")
if out.exists():
    shutil.rmtree(out)
shutil.copytree("rtl", out / "rtl")

# Proof files outside rtl/ (a unit's harness) go into the copy unchanged.
for name in entry.get("proof", {}).get("files", []):
    if not Path(name).resolve().is_relative_to(Path("rtl").resolve()):
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, out / name)

# The text must match exactly once, so an edit of the RTL stops the script instead of moving the mutant.
target = out / entry["file"]
text = target.read_text()
count = text.count(entry["find"])
if count != 1:
    sys.exit(f"apply_mutant: the text of mutant {arguments.number} occurs {count} times in {entry['file']}")
target.write_text(text.replace(entry["find"], entry["replace"]))
print(f"mutant {arguments.number}: {entry['change']} ({entry['file']}), copy in {out}")
