#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import dcmp_model as model  # noqa: E402

SEED = 31
BEAT = model.BEAT_BYTES
WINDOW = 256
ROW_BYTES = 32

# PLANS
# A opens with a long literal run read back by a far match that covers the whole of
# PARITY_ROW. Two groups of eight entries follow that the copier pairs, so that the
# next-entry slot's registers are taken while live: matches without literals, 4 bytes far
# and 16 bytes at offsets 64 to 256, and among them sequences of 8 literals and an 8-byte
# match (which fits its paired cycle) and of 26 literals and a 26-byte match (which does
# not). Then come sequences with length extensions, one of them a 300-byte match whose
# extension runs past one byte, so that the parser holds its offset while it reads the
# extension, then short ones without (literals under 15, matches under 19) that the parser
# takes in its fast lane. Two sequences of 4 literals and a 12-byte match at offset 4 come just
# before the last, so that lane 0's item takes one of them; with bit 9 of its literal length
# inverted, 516 literals run past the bytes left in the extent.
# B follows A over several beats, so that a replay request can come in the middle of it and
# the replay has a later extent to resend.
PARITY_ROW = 2
TARGET_PLAN = [
    (640, 96, 600),
    (0, 4, 300), (0, 4, 517), (8, 8, 200), (26, 26, 450),
    (0, 16, 64), (0, 16, 200), (0, 16, 96), (0, 16, 256),
    (0, 4, 700), (0, 4, 333), (0, 4, 612), (26, 26, 280),
    (0, 16, 128), (0, 16, 77), (0, 16, 180), (0, 16, 250),
    (5, 20, 17), (3, 40, 100), (0, 8, 4), (7, 36, 700), (2, 12, 33),
    (4, 24, 300), (1, 5, 2), (6, 30, 64), (2, 300, 40), (3, 9, 1), (0, 16, 400),
    (2, 5, 3), (3, 6, 20), (1, 7, 300), (4, 8, 9), (2, 10, 500), (5, 4, 40),
    (3, 12, 7), (6, 5, 260), (1, 9, 2), (2, 14, 90), (4, 6, 333), (3, 7, 12),
    (4, 12, 4), (4, 12, 4), (9, 0, 0),
]
LENGTH_SEQUENCE = (4, 12, 4)
LENGTH_BIT = 9
LATER_PLAN = [(90, 30, 10), (60, 0, 0)]
TAGS = (0x5A, 0x3C)

# SLOW JOB
# One extent for the directed cases of the parser's slow path: a 300-literal run whose length
# takes two extension bytes, between short sequences that the fast lanes take.
SHORT_SEQUENCE = (4, 12, 4)
SLOW_SEQUENCE = (300, 12, 4)
SLOW_PLAN = [SHORT_SEQUENCE] * 6 + [SLOW_SEQUENCE] + [SHORT_SEQUENCE] * 6 + [(8, 0, 0)]
SLOW_TAG = 0x2D
SLOW_CLEN = 398
SLOW_DLEN = 512
SLOW_HEAD = bytes([0xF8, 0xFF, 0x1E])

JOBS = (
    ("MAIN", ((TARGET_PLAN, TAGS[0]), (LATER_PLAN, TAGS[1]))),
    ("SLOW", ((SLOW_PLAN, SLOW_TAG),)),
)


def fail(text):
    print("make_job: " + text, file=sys.stderr)
    sys.exit(1)


def far_reads(plan):
    """Byte ranges of the extent read by matches with an offset over the window."""
    produced = 0
    ranges = []
    for literal_length, match_length, offset in plan:
        produced += literal_length
        if match_length and offset > WINDOW:
            ranges.append((produced - offset, produced - offset + match_length))
        produced += match_length
    return ranges


def check_slow_block(block, data, sequences):
    if len(block) != SLOW_CLEN or len(data) != SLOW_DLEN:
        fail("the slow job's block is %d bytes decoding to %d, expected %d and %d"
             % (len(block), len(data), SLOW_CLEN, SLOW_DLEN))
    index = SLOW_PLAN.index(SLOW_SEQUENCE)
    # the prefix closed by an empty last token, which is one byte
    start = len(model.encode_sequences(sequences[:index] + [(b"", 0, 0)])) - 1
    head = block[start:start + len(SLOW_HEAD)]
    if head != SLOW_HEAD:
        fail("the slow job's %d-literal sequence starts with %s at byte %d, expected %s"
             % (SLOW_SEQUENCE[0], head.hex(), start, SLOW_HEAD.hex()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fault")
    options = parser.parse_args()

    row_start = PARITY_ROW * ROW_BYTES
    if not any(start <= row_start and row_start + ROW_BYTES <= end for start, end in far_reads(TARGET_PLAN)):
        fail("no far match of the target extent reads all of row %d" % PARITY_ROW)
    left = [sum(length for sequence in TARGET_PLAN[index:] for length in sequence[:2])
            for index, sequence in enumerate(TARGET_PLAN) if sequence == LENGTH_SEQUENCE]
    literal_length, match_length, _ = LENGTH_SEQUENCE
    if not left or max(left) >= (literal_length ^ (1 << LENGTH_BIT)) + match_length:
        fail("no sequence %s of the target extent runs past its end with bit %d of its literal length inverted"
             % (LENGTH_SEQUENCE, LENGTH_BIT))

    rng = random.Random(SEED)
    extents = []
    input_lines = []
    output_lines = []
    jobs = []
    for job, job_extents in JOBS:
        jobs.append((job, len(extents), len(job_extents)))
        for plan, tag in job_extents:
            block, data, sequences = model.build_block(plan, rng)
            if plan is SLOW_PLAN:
                check_slow_block(block, data, sequences)
            beats = model.split_beats(block)
            outcome = model.extent_outcome(beats, len(block), len(data))
            if outcome.status != model.OK or outcome.expected != data:
                fail("the reference model does not decode the extent with tag 0x%02x" % tag)
            extents.append((tag, len(block), len(data), len(input_lines), len(beats), len(output_lines)))
            for index, beat in enumerate(beats):
                value = int.from_bytes(beat, "little")
                value |= model.keep_mask(len(beat)) << 256
                value |= int(index == len(beats) - 1) << 288
                input_lines.append("%073x" % value)
            for start in range(0, len(data), BEAT):
                chunk = data[start:start + BEAT]
                output_lines.append("%064x" % int.from_bytes(chunk, "little"))

    os.makedirs(options.out, exist_ok=True)
    for name, lines in (("job_input.hex", input_lines), ("job_output.hex", output_lines)):
        with open(os.path.join(options.out, name), "w") as handle:
            handle.write("// generated by scripts/fault/make_job.py\n")
            handle.write("\n".join(lines) + "\n")

    def table(column, rows=extents):
        return "'{" + ", ".join(str(row[column]) for row in rows) + "}"

    with open(os.path.join(options.out, "job.svh"), "w") as handle:
        handle.write("// generated by scripts/fault/make_job.py\n")
        handle.write("localparam int JOBS = %d;\n" % len(jobs))
        for number, job in enumerate(jobs):
            handle.write("localparam int JOB_%s = %d;\n" % (job[0], number))
        handle.write("localparam int JOB_FIRST [JOBS] = %s;\n" % table(1, jobs))
        handle.write("localparam int JOB_EXTENTS [JOBS] = %s;\n" % table(2, jobs))
        handle.write("localparam int EXTENTS = %d;\n" % len(extents))
        handle.write("localparam int INPUT_LINES = %d;\n" % len(input_lines))
        handle.write("localparam int OUTPUT_LINES = %d;\n" % len(output_lines))
        handle.write("localparam int PARITY_ROW = %d;\n" % PARITY_ROW)
        handle.write("localparam int EXTENT_TAG [EXTENTS] = %s;\n" % table(0))
        handle.write("localparam int EXTENT_CLEN [EXTENTS] = %s;\n" % table(1))
        handle.write("localparam int EXTENT_DLEN [EXTENTS] = %s;\n" % table(2))
        handle.write("localparam int EXTENT_INPUT_FIRST [EXTENTS] = %s;\n" % table(3))
        handle.write("localparam int EXTENT_INPUT_BEATS [EXTENTS] = %s;\n" % table(4))
        handle.write("localparam int EXTENT_OUTPUT_FIRST [EXTENTS] = %s;\n" % table(5))
    print("make_job: %d jobs, %d extents, %d input beats, %d output beats"
          % (len(jobs), len(extents), len(input_lines), len(output_lines)))


if __name__ == "__main__":
    main()
