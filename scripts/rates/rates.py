#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dcmp_model as model  # noqa: E402
import gen_cases  # noqa: E402

BEAT = model.BEAT_BYTES
KIB = 1024
SEEDS = (1, 2, 3, 4)
EXTENTS_PER_RUN = 2
LEAD = 512
FAR = gen_cases.WINDOW + 1

# steady-state window: from this many bytes into the extent to a beat 1 to 2 KiB before its end
WINDOW_START = {24 * KIB: 4 * KIB, 48 * KIB: 8 * KIB, 96 * KIB: 12 * KIB}
WINDOW_END_MARGIN = 1536


# SEQUENCE PLANS

def far_plan(rng, size, pattern, align=1):
    """The boundary run's shape: a literal lead, then the pattern at far offsets."""
    plan = [(LEAD, 0, 0)]
    produced = LEAD
    while produced < size:
        for literal_length, match_length in pattern:
            lowest = FAR + (-FAR) % align
            offset = gen_cases.random_offset(rng, produced + literal_length, 0.0, lowest)
            offset -= offset % align
            plan.append((literal_length, match_length, offset))
            produced += literal_length + match_length
    plan.append((4, 0, 0))
    return gen_cases.pad_to_beat(plan)


def offset_40_plan(rng, size):
    return gen_cases.pad_to_beat([(40, 0, 0)] + [(0, 24, 40)] * (size // 24) + [(4, 0, 0)])


def workload_plan(rng, size):
    return gen_cases.pad_to_beat(gen_cases.sized_plan(rng, size, lambda: rng.randrange(8, 41), 0.5))


def short_plan(rng, size):
    plan = [(16, 0, 0)]
    produced = 16
    while produced < size:
        length = rng.randrange(4, 13)
        match_length = rng.randrange(model.MIN_MATCH, length + 1)
        offset = gen_cases.random_offset(rng, produced + length - match_length)
        plan.append((length - match_length, match_length, offset))
        produced += length
    return gen_cases.pad_to_beat(plan + [(4, 0, 0)])


# name, extent size, plan builder, unit
CASES = [
    ("all_match_16", 24 * KIB, lambda rng, size: far_plan(rng, size, [(0, 16)]), "B"),
    ("all_match_16_96k", 96 * KIB, lambda rng, size: far_plan(rng, size, [(0, 16)]), "B"),
    ("all_match_64", 96 * KIB, lambda rng, size: far_plan(rng, size, [(0, 64)]), "B"),
    ("all_match_64_aligned", 96 * KIB, lambda rng, size: far_plan(rng, size, [(0, 64)], 4), "B"),
    ("half_match_16", 24 * KIB, lambda rng, size: far_plan(rng, size, [(8, 8)]), "B"),
    ("skewed_16", 24 * KIB, lambda rng, size: far_plan(rng, size, [(0, 4)] * 3 + [(26, 26)]), "B"),
    ("offset_40", 24 * KIB, offset_40_plan, "B"),
    ("workload", 96 * KIB, workload_plan, "B"),
    ("short", 48 * KIB, short_plan, "seq"),
]
LANES = (2, 1)


def window(plan, size):
    """Window bytes (first and last at beat starts), the sequences that start in it, and beats."""
    produced = sum(literal_length + match_length for literal_length, match_length, _ in plan)
    first = WINDOW_START[size]
    last = (produced - WINDOW_END_MARGIN) // BEAT * BEAT
    sequences = 0
    position = 0
    for literal_length, match_length, _ in plan:
        if first <= position < last:
            sequences += 1
        position += literal_length + match_length
    return first, last, sequences, produced // BEAT


def generate(folder, name, size, builder, seed):
    case = gen_cases.Case("%s_%d" % (name, seed), 7000 + 100 * seed)
    windows = []
    for _ in range(EXTENTS_PER_RUN):
        plan = builder(case.rng, size)
        case.add_plan(plan)
        windows.append(window(plan, size))
    gen_cases.CASES = folder
    case.write()
    return case.name, windows


def measure(binary, folder, test, windows):
    """Bytes and sequences per cycle in each extent's window, R and the bound 256 / (8 + R)."""
    result = subprocess.run([binary, "+cases=" + folder, "+test=" + test, "+kind=workload", "+trace",
                             "+period_ns=1.25"], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines:
        raise RuntimeError("%s: bench did not pass:\n%s" % (test, "\n".join(lines[-20:])))
    edges = []
    reads = []
    pattern = re.compile(r"^trace (\d+): out tag \d+ poison (\d)")
    for line in lines:
        found = pattern.match(line)
        if found:
            if found.group(2) != "0":
                raise RuntimeError("%s: poisoned output beat" % test)
            edges.append(int(found.group(1)))
        elif line.startswith("bank reads "):
            reads.append(int(line.split()[2]))
    beats = sum(entry[3] for entry in windows)
    if len(edges) != beats or len(reads) != beats:
        raise RuntimeError("%s: %d output beats and %d read counts traced, %d expected" % (
            test, len(edges), len(reads), beats))
    rates = []
    base = 0
    for first, last, sequences, extent_beats in windows:
        start = base + first // BEAT
        end = base + last // BEAT
        cycles = edges[end] - edges[start]
        read_per_beat = (reads[end] - reads[start]) * BEAT / (last - first)
        rates.append(((last - first) / cycles, sequences / cycles, 256 / (8 + read_per_beat), read_per_beat))
        base += extent_beats
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder with the simulators and the cases")
    parser.add_argument("--only", nargs="*", help="case names to run")
    arguments = parser.parse_args()
    folder = os.path.join(arguments.build, "cases")
    os.makedirs(folder, exist_ok=True)
    print("%-22s %5s %-4s %s" % ("case", "lanes", "unit", "per cycle, two extents of each of seeds %s" % ", ".join(map(str, SEEDS))))
    for lanes in LANES:
        binary = os.path.join(arguments.build, "lanes%d" % lanes, "dcmp_tb")
        for name, size, builder, unit in CASES:
            if arguments.only and name not in arguments.only:
                continue
            values = []
            for seed in SEEDS:
                test, windows = generate(folder, name, size, builder, seed)
                values += measure(binary, folder, test, windows)
            column = [(entry[0] if unit == "B" else entry[1]) for entry in values]
            bounds = [entry[2] for entry in values]
            reads = [entry[3] for entry in values]
            print("%-22s %5d %-4s %.3f to %.3f  (%s)  R %.2f to %.2f, 256/(8+R) %.2f to %.2f" % (
                name, lanes, unit, min(column), max(column), " ".join("%.3f" % value for value in column),
                min(reads), max(reads), min(bounds), max(bounds)))


if __name__ == "__main__":
    main()
