#!/usr/bin/env python3
import argparse
import random
import sys

# COMPLETION STATUS
OK = 0
FORMAT = 1
INTEGRITY = 2
ABORTED = 3
STATUS_NAMES = {OK: "OK", FORMAT: "FORMAT", INTEGRITY: "INTEGRITY", ABORTED: "ABORTED"}

BEAT_BYTES = 32
MIN_MATCH = 4
MAX_OFFSET = 65535
MAX_LENGTH = (1 << 24) - 1
FULL_KEEP = (1 << BEAT_BYTES) - 1

# FORMAT ERROR KINDS
ERROR_OFFSET_ZERO = "offset_zero"
ERROR_OFFSET_BEFORE_START = "offset_before_start"
ERROR_TRUNCATED = "truncated"
ERROR_SIZE_OVER = "decoded_over_dlen"
ERROR_SIZE_UNDER = "decoded_under_dlen"
ERROR_CLEN = "input_size_not_clen"
ERROR_SHORT_BEAT = "non_last_beat_not_full"


# ENCODER

def length_extension(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return bytes(out)


def encode_sequences(sequences):
    """Encode (literals, match_length, offset) triples; the last one must have no match."""
    block = bytearray()
    for index, (literals, match_length, offset) in enumerate(sequences):
        last = index == len(sequences) - 1
        if last and match_length:
            raise ValueError("the last sequence carries literals only")
        if not last and match_length < MIN_MATCH:
            raise ValueError("match shorter than %d" % MIN_MATCH)
        literal_length = len(literals)
        literal_code = min(literal_length, 15)
        match_code = min(match_length - MIN_MATCH, 15) if match_length else 0
        block.append((literal_code << 4) | match_code)
        if literal_length >= 15:
            block += length_extension(literal_length - 15)
        block += literals
        if last:
            break
        block += bytes([offset & 0xFF, offset >> 8])
        if match_length - MIN_MATCH >= 15:
            block += length_extension(match_length - MIN_MATCH - 15)
    return bytes(block)


def random_literals(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def build_block(plan, rng):
    """Build a block from (literal_length, match_length, offset) entries.

    Literal bytes are random. A literal-only entry joins the next entry's literals, and a
    literal-only final sequence is added when the plan ends with a match. Returns
    (block, data, sequences).
    """
    plan = list(plan)
    if not plan or plan[-1][1]:
        plan.append((0, 0, 0))
    data = bytearray()
    sequences = []
    pending = b""
    for index, (literal_length, match_length, offset) in enumerate(plan):
        literals = pending + random_literals(rng, literal_length)
        data += literals[len(pending):]
        pending = b""
        if match_length:
            if offset < 1 or offset > MAX_OFFSET or offset > len(data):
                raise ValueError("offset %d invalid at output byte %d" % (offset, len(data)))
            start = len(data) - offset
            for position in range(match_length):
                data.append(data[start + position])
        elif index < len(plan) - 1:
            # a literal-only entry before the end joins the next sequence
            pending = literals
            continue
        sequences.append((literals, match_length, offset))
    return encode_sequences(sequences), bytes(data), sequences


def compress(data):
    """Greedy compressor: 4-byte hash of the last position, offsets up to 65,535."""
    table = {}
    sequences = []
    literal_start = 0
    position = 0
    end = len(data)
    while position + MIN_MATCH <= end:
        key = data[position:position + MIN_MATCH]
        candidate = table.get(key)
        table[key] = position
        if candidate is None or position - candidate > MAX_OFFSET:
            position += 1
            continue
        length = MIN_MATCH
        while position + length < end and data[candidate + length] == data[position + length]:
            length += 1
        sequences.append((data[literal_start:position], length, position - candidate))
        for inner in range(position + 1, min(position + length, end - MIN_MATCH + 1)):
            table[data[inner:inner + MIN_MATCH]] = inner
        position += length
        literal_start = position
    sequences.append((data[literal_start:], 0, 0))
    return encode_sequences(sequences), sequences


# DECODER

class Decoded:
    def __init__(self, data, error, sequences, whole):
        self.data = data
        self.error = error
        self.sequences = sequences
        self.whole = whole


def decode_stream(stream, dlen, block_end=True):
    """Decode one block against the descriptor's dlen.

    Literals are emitted as they arrive, so on a truncated stream the data holds every
    byte the available input determines. Lengths are bounded by dlen while they are
    decoded, so a run of extension bytes ends in an error instead of a long count.
    With block_end false the stream stops short of the block's end, so a literal run
    that ends with it still needs its offset. whole counts the output of the sequences
    that ended before the error.
    """
    data = bytearray()
    index = 0
    sequences = 0
    end = len(stream)
    whole = 0

    def read_extension(value):
        nonlocal index
        while True:
            if index >= end:
                return value, ERROR_TRUNCATED
            byte = stream[index]
            index += 1
            value += byte
            if value > dlen:
                return value, ERROR_SIZE_OVER
            if byte != 255:
                return value, None

    while True:
        whole = len(data)
        if index >= end:
            # a block ends only after a literal-only sequence
            return Decoded(bytes(data), ERROR_TRUNCATED, sequences, whole)
        token = stream[index]
        index += 1
        literal_length = token >> 4
        if literal_length == 15:
            literal_length, error = read_extension(literal_length)
            if error:
                return Decoded(bytes(data), error, sequences, whole)
        if len(data) + literal_length > dlen:
            room = dlen - len(data)
            data += stream[index:index + room]
            return Decoded(bytes(data), ERROR_SIZE_OVER, sequences, whole)
        literals = stream[index:index + literal_length]
        data += literals
        index += len(literals)
        if len(literals) < literal_length:
            return Decoded(bytes(data), ERROR_TRUNCATED, sequences, whole)
        sequences += 1
        if index == end and not block_end:
            return Decoded(bytes(data), ERROR_TRUNCATED, sequences - 1, whole)
        if index == end:
            if len(data) != dlen:
                return Decoded(bytes(data), ERROR_SIZE_UNDER, sequences, len(data))
            return Decoded(bytes(data), None, sequences, len(data))
        if index + 2 > end:
            return Decoded(bytes(data), ERROR_TRUNCATED, sequences, whole)
        offset = stream[index] | (stream[index + 1] << 8)
        index += 2
        match_length = token & 15
        if match_length == 15:
            match_length, error = read_extension(match_length)
            if error:
                return Decoded(bytes(data), error, sequences, whole)
        match_length += MIN_MATCH
        if offset == 0:
            return Decoded(bytes(data), ERROR_OFFSET_ZERO, sequences, whole)
        if offset > len(data):
            return Decoded(bytes(data), ERROR_OFFSET_BEFORE_START, sequences, whole)
        start = len(data) - offset
        for position in range(match_length):
            if len(data) == dlen:
                return Decoded(bytes(data), ERROR_SIZE_OVER, sequences, whole)
            data.append(data[start + position])


def decode_sequences(stream):
    """Split a well-formed block into (literals, match_length, offset) triples."""
    sequences = []
    index = 0
    while index < len(stream):
        token = stream[index]
        index += 1
        literal_length = token >> 4
        if literal_length == 15:
            while True:
                literal_length += stream[index]
                index += 1
                if stream[index - 1] != 255:
                    break
        literals = stream[index:index + literal_length]
        index += literal_length
        if index == len(stream):
            sequences.append((literals, 0, 0))
            break
        offset = stream[index] | (stream[index + 1] << 8)
        index += 2
        match_length = token & 15
        if match_length == 15:
            while True:
                match_length += stream[index]
                index += 1
                if stream[index - 1] != 255:
                    break
        sequences.append((literals, match_length + MIN_MATCH, offset))
    return sequences


class Outcome:
    """What the block must show for one extent on a clean pass.

    expected holds every byte that the input before the error determines, and the first
    whole bytes of it must come out. Poison starts in the beat of byte whole or later, and
    no later than the beat of byte len(expected), so poison_beat names it where the two
    agree (the beat count when no beat may be poisoned).
    """

    def __init__(self, status, expected, errors, sequences, whole, dlen):
        self.status = status
        self.expected = expected
        self.errors = errors
        self.sequences = sequences
        self.whole = whole
        earliest = whole // BEAT_BYTES if whole < dlen else beat_count(dlen)
        latest = len(expected) // BEAT_BYTES if len(expected) < dlen else beat_count(dlen)
        self.poison_beat = earliest if earliest == latest else None


def extent_outcome(beats, clen, dlen):
    """beats: the kept bytes of each beat of the packet, in order.

    The extent's input ends where its byte count first disagrees: at the first missing byte
    of a beat before the last that is not full, at byte clen of a longer packet, or at the
    end of a shorter one.
    """
    errors = []
    stream = b"".join(beats)
    cut = len(stream)
    for index, beat in enumerate(beats[:-1]):
        if len(beat) != BEAT_BYTES:
            errors.append(ERROR_SHORT_BEAT)
            cut = sum(len(earlier) for earlier in beats[:index + 1])
            break
    if len(stream) != clen:
        errors.append(ERROR_CLEN)
        cut = min(cut, clen)
    decoded = decode_stream(stream[:cut], dlen, cut == clen)
    if decoded.error:
        errors.append(decoded.error)
    status = FORMAT if errors else OK
    return Outcome(status, decoded.data, errors, decoded.sequences, decoded.whole, dlen)


def split_beats(stream):
    return [stream[start:start + BEAT_BYTES] for start in range(0, len(stream), BEAT_BYTES)] or [b""]


# OUTPUT BEATS

def keep_mask(count):
    return (1 << count) - 1


def beat_count(dlen):
    return (dlen + BEAT_BYTES - 1) // BEAT_BYTES


def beat_keep(index, dlen):
    if index < beat_count(dlen) - 1:
        return FULL_KEEP
    return keep_mask((dlen - 1) % BEAT_BYTES + 1)


def output_packet(data, dlen, tag, poison_from=None):
    """Beats of one output packet: dicts with data, keep, last, poison, tag."""
    packet = []
    count = beat_count(dlen)
    for index in range(count):
        poison = poison_from is not None and index >= poison_from
        if poison:
            chunk = bytes(BEAT_BYTES)
        else:
            chunk = data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
            chunk = chunk + bytes(BEAT_BYTES - len(chunk))
        packet.append({"data": chunk, "keep": beat_keep(index, dlen), "last": index == count - 1,
                       "poison": poison, "tag": tag})
    return packet


def close_beat(tag):
    return {"data": bytes(BEAT_BYTES), "keep": FULL_KEEP, "last": True, "poison": True, "tag": tag}


def check_packet(packet, expected, dlen, tag, poison_allowed, poison_required):
    """Acceptance rule for one received output packet; returns a list of faults.

    Beats before the first poisoned beat must carry expected bytes (expected may be a
    prefix of the extent's output), and from the first poisoned beat on every beat is
    poisoned with tdata 0. The packet has ceil(dlen/32) beats with the contract's tkeep.
    """
    faults = []
    count = beat_count(dlen)
    if len(packet) != count:
        faults.append("packet has %d beats, expected %d" % (len(packet), count))
    poisoned = False
    for index, beat in enumerate(packet[:count]):
        if beat["tag"] != tag:
            faults.append("beat %d tag %d, expected %d" % (index, beat["tag"], tag))
        if beat["keep"] != beat_keep(index, dlen):
            faults.append("beat %d keep %08x" % (index, beat["keep"]))
        if beat["last"] != (index == count - 1):
            faults.append("beat %d last %d" % (index, beat["last"]))
        if beat["poison"]:
            poisoned = True
            if not poison_allowed:
                faults.append("beat %d poisoned" % index)
            if any(beat["data"]):
                faults.append("beat %d poisoned with data" % index)
            continue
        if poisoned:
            faults.append("beat %d clean after a poisoned beat" % index)
        first = index * BEAT_BYTES
        width = min(BEAT_BYTES, dlen - first)
        if first + width > len(expected):
            faults.append("beat %d clean beyond the decodable prefix" % index)
        elif beat["data"][:width] != expected[first:first + width]:
            faults.append("beat %d data mismatch" % index)
    if poison_required and not poisoned:
        faults.append("no poisoned beat")
    return faults


# REPLAY

def replay_outcome(expected, dlen, tag, first_poison_beat, second_poison_beat=None):
    """Outcome of an integrity failure on the first pass of an extent.

    The failed pass is correct up to its first poisoned beat and poisoned from there to
    dlen. One replay request carries the tag. A clean replay completes OK with REPLAYED;
    a second failure poisons the replayed pass the same way and completes INTEGRITY.
    """
    first = output_packet(expected, dlen, tag, first_poison_beat)
    second = output_packet(expected, dlen, tag, second_poison_beat)
    status = OK if second_poison_beat is None else INTEGRITY
    return {"packets": [first, second], "replay_requests": [tag],
            "completion": (tag, status, True)}


# JOB CONTROL

class JobControl:
    """Transaction-level job control: descriptors, completions, HALTED, resets."""

    def __init__(self, depth=16):
        self.depth = depth
        self.reset_both()

    def reset_both(self):
        self.descriptors = []
        self.completions = []
        self.halted = True
        self.open_tag = None
        self.replay_tag = None

    def push(self, tag, clen, dlen):
        if len(self.descriptors) + len(self.completions) >= self.depth or not clen or not dlen:
            return False
        self.descriptors.append({"tag": tag, "clen": clen, "dlen": dlen, "started": False})
        return True

    def restart(self):
        self.halted = False

    def admit(self, tag, replay):
        """A packet start: returns True when it is admitted."""
        if self.halted:
            return False
        pending = [entry for entry in self.descriptors if not entry["started"]]
        if not pending or pending[0]["tag"] != tag:
            return False
        if self.replay_tag is not None and (not replay or tag != self.replay_tag):
            return False
        if self.replay_tag is not None:
            self.replay_tag = None
        pending[0]["started"] = True
        return True

    def output_beat(self, tag, last):
        self.open_tag = None if last else tag

    def complete(self, status, replayed=False):
        entry = self.descriptors.pop(0)
        self.completions.append((entry["tag"], status, replayed))

    def fail_first_pass(self, tag):
        """Rewind: the failed extent and every later one are unstarted again."""
        for entry in self.descriptors:
            entry["started"] = False
        self.replay_tag = tag
        return tag

    def core_reset(self):
        """Returns the close beat to send, if a packet was open."""
        while self.descriptors and self.descriptors[0]["started"]:
            self.complete(ABORTED)
        self.halted = True
        self.replay_tag = None
        beat = close_beat(self.open_tag) if self.open_tag is not None else None
        self.open_tag = None
        return beat

    def lite_reset(self):
        """Queues are cleared; the open packet, if any, is closed once staging drains."""
        self.descriptors = []
        self.completions = []
        self.halted = True
        self.replay_tag = None
        beat = close_beat(self.open_tag) if self.open_tag is not None else None
        self.open_tag = None
        return beat

    def pop(self):
        if not self.completions:
            return 0
        tag, status, replayed = self.completions.pop(0)
        return (1 << 31) | (int(replayed) << 11) | (status << 8) | tag


# SELF TEST

def self_test(seed=1):
    rng = random.Random(seed)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    block, data, _ = build_block([(4, 4, 4)], rng)
    literals = data[:4]
    block = encode_sequences([(b"abcd", 4, 4), (b"", 0, 0)])
    outcome = extent_outcome(split_beats(block), len(block), 8)
    expect(outcome.status == OK and outcome.expected == b"abcdabcd", "abcd case")
    expect(literals == data[4:8], "overlap copy")

    for trial in range(40):
        size = rng.randrange(1, 3000)
        pattern = random_literals(rng, rng.randrange(1, 40))
        raw = bytes(pattern[rng.randrange(len(pattern))] if rng.random() < 0.7 else rng.randrange(256)
                    for _ in range(size))
        block, _ = compress(raw)
        outcome = extent_outcome(split_beats(block), len(block), len(raw))
        expect(outcome.status == OK and outcome.expected == raw, "compress round trip %d" % trial)

    for trial in range(40):
        plan = [(rng.randrange(0, 40), 0, 0)]
        produced = plan[0][0]
        for _ in range(rng.randrange(1, 60)):
            literal_length = rng.randrange(0, 300)
            produced += literal_length
            if produced == 0:
                literal_length += 1
                produced += 1
            offset = rng.randrange(1, min(produced, MAX_OFFSET) + 1)
            match_length = rng.randrange(MIN_MATCH, 600)
            plan.append((literal_length, match_length, offset))
            produced += match_length
        block, data, _ = build_block(plan, rng)
        outcome = extent_outcome(split_beats(block), len(block), len(data))
        expect(outcome.status == OK and outcome.expected == data, "plan round trip %d" % trial)

    good = encode_sequences([(b"0123456789", 8, 10), (b"xy", 0, 0)])
    cases = [
        (encode_sequences([(b"abcd", 4, 0), (b"", 0, 0)]), 8, ERROR_OFFSET_ZERO),
        (encode_sequences([(b"abcd", 4, 5), (b"", 0, 0)]), 8, ERROR_OFFSET_BEFORE_START),
        (good[:-1], 20, ERROR_TRUNCATED),
        (good[:13], 20, ERROR_TRUNCATED),
        (good, 21, ERROR_SIZE_UNDER),
        (good, 19, ERROR_SIZE_OVER),
        (bytes([0xF0]) + bytes([255]) * 3000, 1000, ERROR_SIZE_OVER),
    ]
    for stream, dlen, kind in cases:
        outcome = extent_outcome(split_beats(stream), len(stream), dlen)
        expect(outcome.status == FORMAT and kind in outcome.errors, "format %s: %s" % (kind, outcome.errors))
    outcome = extent_outcome(split_beats(good), len(good) + 1, 20)
    expect(ERROR_CLEN in outcome.errors, "clen")
    long_block, long_data, _ = build_block([(100, 0, 0)], rng)
    beats = [long_block[:32], long_block[32:48], long_block[48:]]
    outcome = extent_outcome(beats, len(long_block), len(long_data))
    expect(ERROR_SHORT_BEAT in outcome.errors and outcome.expected == long_data[:46] and outcome.whole == 0,
           "short beat")

    # 40 sequences of 16 bytes and 8 last literals: 648 bytes from 289
    block = encode_sequences([(b"abcd", 12, 4)] * 40 + [(b"01234567", 0, 0)])
    size = len(block)
    short = split_beats(block[:256]) + [block[256:287], block[287:]]
    for clen, beats, whole, poison in ((size + 1, split_beats(block), 640, None),
                                       (size - 1, split_beats(block), 640, 20),
                                       (size, short, 640, 20)):
        outcome = extent_outcome(beats, clen, 648)
        expect(outcome.status == FORMAT and outcome.whole == whole and outcome.poison_beat == poison,
               "byte count that disagrees, clen %d" % clen)

    zero_block = encode_sequences([(b"\0", (1 << 20) - 1, 1), (b"", 0, 0)])
    outcome = extent_outcome(split_beats(zero_block), len(zero_block), 1 << 20)
    expect(outcome.status == OK and not any(outcome.expected), "zero extent")

    expected = bytes(range(200)) * 2
    result = replay_outcome(expected, 400, 7, 5)
    first, second = result["packets"]
    expect(not check_packet(first, expected, 400, 7, True, True), "replay first pass")
    expect(not check_packet(second, expected, 400, 7, False, False), "replay second pass")
    expect(result["completion"] == (7, OK, True), "replay completion")
    broken = [dict(beat) for beat in first]
    broken[6]["poison"] = False
    expect(check_packet(broken, expected, 400, 7, True, True), "clean beat after poison is caught")
    broken = [dict(beat) for beat in second]
    broken[3]["data"] = bytes(32)
    expect(check_packet(broken, expected, 400, 7, False, False), "data mismatch is caught")
    expect(beat_keep(12, 400) == keep_mask(16), "last keep")

    control = JobControl()
    for tag in (1, 2, 3, 4):
        control.push(tag, 10, 100)
    control.restart()
    for tag in (1, 2, 3):
        expect(control.admit(tag, False), "admit %d" % tag)
    expect(not control.admit(9, False), "wrong tag dropped")
    control.output_beat(1, False)
    beat = control.core_reset()
    expect(beat is not None and beat["tag"] == 1 and beat["poison"], "close beat")
    expect([control.pop() >> 8 & 7 for _ in range(3)] == [ABORTED] * 3, "aborted in order")
    expect(not control.admit(4, False), "halted drops")
    control.restart()
    expect(control.admit(4, False), "unstarted descriptor after restart")
    control.complete(OK)
    control.push(5, 10, 100)
    control.admit(5, False)
    expect(control.fail_first_pass(5) == 5 and not control.admit(5, False), "replay bit needed")
    expect(control.admit(5, True), "replayed pass admitted")
    for tag in range(20):
        control.push(tag, 1, 1)
    expect(not control.push(99, 1, 1), "full queue refused")
    expect(not JobControl().push(1, 0, 5), "zero length refused")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the dcmp block.")
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("selftest", help="round trips and rule checks")
    decode = sub.add_parser("decode", help="decode a raw block file")
    decode.add_argument("block")
    decode.add_argument("dlen", type=int)
    arguments = parser.parse_args()
    if arguments.command == "selftest":
        failures = self_test()
        for failure in failures:
            print("FAIL", failure)
        print("model self-test: %d failures" % len(failures))
        return 1 if failures else 0
    with open(arguments.block, "rb") as handle:
        stream = handle.read()
    outcome = extent_outcome(split_beats(stream), len(stream), arguments.dlen)
    print("status %s errors %s decoded %d bytes, %d sequences" % (
        STATUS_NAMES[outcome.status], outcome.errors or "none", len(outcome.expected), outcome.sequences))
    return 0


if __name__ == "__main__":
    sys.exit(main())
