#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

OUTPUTS = {"Y", "QN", "SN", "CON", "GCLK", "rd_out", "H", "L"}
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s+\((.*?)\);", re.M | re.S)
INSTANCE_LINE = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s+\($", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|.*?)\s*\)\s*(?:,|$)", re.S)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)")

PLAN = r"u_copier\.u_plan\."
READ = r"u_copier\.u_read\."
SELECT = r"u_copier\.u_select\."
WINDOW = r"u_copier\.u_window\."
QUEUE = r"u_parser\.u_queue_control%d\."
SLOT = PLAN + r"(offset_q|offset_res_q|lit_len_q|lit_len_res_q|match_len_q|match_len_res_q|total_q|entry_\w+|lit_short)"


def fail(text):
    print("count_copier_cells: " + text, file=sys.stderr)
    sys.exit(1)


def read_areas(lib_dir):
    areas = {}
    paths = glob.glob(os.path.join(lib_dir, "*_SS_*.lib*")) + glob.glob(os.path.join(lib_dir, "fakeram7_*.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for name, area in LIBERTY_CELL.findall(handle.read()):
                areas.setdefault(name, float(area))
    if not areas:
        fail("no cell areas in %s" % lib_dir)
    return areas


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind == "module":
            continue
        pins = {}
        for pin in PIN.finditer(body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
            else:
                pins[pin.group(1)] = [value.lstrip("\\").strip()]
        cells.append((kind, name.lstrip("\\"), pins))
    expected = sum(1 for match in INSTANCE_LINE.finditer(text) if match.group(1) != "module")
    if len(cells) != expected or not cells:
        fail("read %d instances of %d in %s" % (len(cells), expected, path))
    return cells


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


def is_sequential(kind):
    return kind.startswith("DFF") or kind.startswith("ICG") or kind.startswith("fakeram")


class Cones:
    """For each gate, the register groups in its input cone (sources) and output cone (sinks)."""

    def __init__(self, cells):
        self.cells = cells
        self.groups = {}
        self.sequential = [is_sequential(kind) for kind, _, _ in cells]
        count = len(cells)
        own = [0] * count
        for index, (kind, name, _) in enumerate(cells):
            if self.sequential[index]:
                own[index] = self.bit(register_group(name))

        driver = {}
        for index, (_, _, pins) in enumerate(cells):
            for pin, nets in pins.items():
                if pin in OUTPUTS:
                    for net in nets:
                        driver[net] = index

        inputs = [[] for _ in range(count)]
        readers = [[] for _ in range(count)]
        waiting = [0] * count
        for index, (_, _, pins) in enumerate(cells):
            for pin, nets in pins.items():
                if pin in OUTPUTS:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is None:
                        inputs[index].append(-1 - self.group_index("port:" + register_group(net)))
                        continue
                    inputs[index].append(source)
                    readers[source].append(index)
                    if not self.sequential[index] and not self.sequential[source]:
                        waiting[index] += 1

        order = [index for index in range(count) if not self.sequential[index] and waiting[index] == 0]
        position = 0
        while position < len(order):
            index = order[position]
            position += 1
            for reader in readers[index]:
                if self.sequential[reader]:
                    continue
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    order.append(reader)
        gates = count - sum(self.sequential)
        if len(order) != gates:
            fail("combinational loop: ordered %d of %d gates" % (len(order), gates))

        self.sources = [0] * count
        for index in order:
            bits = 0
            for source in inputs[index]:
                if source < 0:
                    bits |= 1 << (-1 - source)
                elif self.sequential[source]:
                    bits |= own[source]
                else:
                    bits |= self.sources[source]
            self.sources[index] = bits

        self.sinks = [0] * count
        for index in reversed(order):
            bits = 0
            for reader in readers[index]:
                bits |= own[reader] if self.sequential[reader] else self.sinks[reader]
            self.sinks[index] = bits

    def group_index(self, group):
        if group not in self.groups:
            self.groups[group] = len(self.groups)
        return self.groups[group]

    def bit(self, group):
        return 1 << self.group_index(group)

    def mask(self, pattern):
        bits = 0
        for group, index in self.groups.items():
            if re.fullmatch(pattern, group):
                bits |= 1 << index
        return bits


def rules(cones):
    """Ordered (group, test) pairs; a cell counts in the first group whose test it meets."""
    m = cones.mask
    merge_select = m(SELECT + "merge_select")
    merge_code = m(SELECT + "merge_code")
    window_result = m(WINDOW + "(recent|beat1)")
    chunk_lanes = m(PLAN + "chunk_lanes")
    repeat_table = m(READ + "stage_table")
    write_pointer = m(PLAN + "wp_q")
    lane_fields = m(SELECT + "(merge_wp|merge_lit|merge_match|merge_source)")
    adder_inputs = m(PLAN + "(wp_q|wp_res_q|lit_len_q|lit_len_res_q|offset_q|offset_res_q|match_started|match_issued|sp_q)")
    adder_outputs = m(PLAN + "(sp_q|sp_res_q|chunk_source|chunk_banks)")
    checker = m(r"u_check\..*")
    slot = m(SLOT)
    interlock = m(PLAN + "chunk_offset|" + READ + "lag")
    lag = m(READ + "lag")
    chunk_banks = m(PLAN + "chunk_banks")
    chunk_source = m(PLAN + "chunk_source")
    heads = m(r"u_parser\.u_queue_control[01]\.prefetch_head|u_parser\.read_turn")
    planner = m(PLAN + r"\w+") & ~chunk_lanes
    prefetch = [m((QUEUE % queue) + "prefetch_(head|tail)") for queue in (0, 1)]

    def gate(test):
        return lambda index: not cones.sequential[index] and cones.sinks[index] != 0 and test(
            cones.sources[index], cones.sinks[index])

    def flops(bits):
        return lambda index: cones.sequential[index] and cones.cells[index][0].startswith("DFF") and bool(
            cones.bit(register_group(cones.cells[index][1])) & bits)

    def within(value, bits):
        return value != 0 and value & ~bits == 0

    def checked(site):
        registers = m(PLAN + site)
        return gate(lambda source, sink: within(source, registers) and sink & checker)

    return [
        ("copier select stage: replication selects", gate(lambda source, sink: within(sink, merge_select))),
        ("copier select stage: window source codes", gate(lambda source, sink: within(sink, merge_code))),
        ("copier select stage: registers", flops(m(SELECT + r"\w+"))),
        ("copier read stage: repeat distance table", gate(lambda source, sink: within(sink, repeat_table))),
        ("copier window source tree", gate(lambda source, sink: sink & window_result and source & merge_code and not source & merge_select)),
        ("copier replication selectors and merge", gate(lambda source, sink: sink & window_result and source & merge_select)),
        ("copier lane masks", gate(lambda source, sink: within(source, lane_fields))),
        ("copier literal rotation", gate(lambda source, sink: within(sink, chunk_lanes) and source & write_pointer)),
        ("literal alignment merged into the rotation's cone", gate(lambda source, sink: within(sink, chunk_lanes))),
        ("copier source adder and residue predictor", gate(lambda source, sink: within(source, adder_inputs) and within(sink, adder_outputs))),
        ("copier source pointer registers", flops(m(PLAN + "(sp_q|sp_res_q|sp_loaded)"))),
        ("residue checker: write pointer", checked("(wp_q|wp_res_q)")),
        ("residue checker: source pointer", checked("(sp_q|sp_res_q|sp_loaded)")),
        ("residue checker: offset", checked("(offset_q|offset_res_q|entries_loaded)")),
        ("residue checker: literal length", checked("(lit_len_q|lit_len_res_q|entries_loaded)")),
        ("residue checker: match length", checked("(match_len_q|match_len_res_q|entries_loaded)")),
        ("queue heads to the copier", gate(lambda source, sink: within(source, heads))),
        ("copier entry slot: registers", flops(slot)),
        ("copier entry slot: load and update", gate(lambda source, sink: within(sink, slot))),
        ("copier interlock compare", gate(lambda source, sink: within(source, interlock))),
        ("copier interlock bound", gate(lambda source, sink: within(sink, lag))),
        ("copier bank set", gate(lambda source, sink: within(sink, chunk_banks))),
        ("copier read rows", gate(lambda source, sink: within(source, chunk_source))),
        ("copier chunk control, the rest inside the planner", gate(lambda source, sink: source & planner and within(sink, planner))),
        ("queue 0 prefetch: registers", flops(prefetch[0])),
        ("queue 0 prefetch: load", gate(lambda source, sink: within(sink, prefetch[0]))),
        ("queue 1 prefetch: registers", flops(prefetch[1])),
        ("queue 1 prefetch: load", gate(lambda source, sink: within(sink, prefetch[1]))),
    ]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of the copier's selectors in a synthesized netlist.")
    parser.add_argument("--netlist", default="build/synth/dcmp.v")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    areas = read_areas(arguments.lib_dir)
    cells = read_netlist(arguments.netlist)
    missing = sorted({kind for kind, _, _ in cells if kind not in areas})
    if missing:
        fail("no area for %s" % ", ".join(missing))
    cones = Cones(cells)

    table = rules(cones)
    counts = {group: [0, 0, 0.0] for group, _ in table}
    for index, (kind, _, _) in enumerate(cells):
        for group, test in table:
            if test(index):
                entry = counts[group]
                entry[0] += 1
                entry[1] += 1 if kind.startswith("DFF") else 0
                entry[2] += areas[kind]
                break

    # A part that finds no cell means a register it names is gone, not that the part is free.
    empty = [group for group, _ in table if counts[group][0] == 0]
    if empty:
        fail("no cell found for: " + "; ".join(empty))

    standard = [kind for kind, _, _ in cells if not kind.startswith("fakeram")]
    print("%-52s %8s %7s %10s" % ("group", "cells", "flops", "area um2"))
    for group, _ in table:
        cells_in, flops_in, area_in = counts[group]
        print("%-52s %8d %7d %10.1f" % (group, cells_in, flops_in, area_in))
    print("%-52s %8d %7d %10.1f" % ("netlist, standard cells", len(standard),
                                     sum(1 for kind in standard if kind.startswith("DFF")),
                                     sum(areas[kind] for kind in standard)))

if __name__ == "__main__":
    main()
