#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

TOP = "dcmp"
BENCH_TOP = "dut"
HISTORY_MACRO = "fakeram7_2048x39"
HISTORY_UNIT = "dcmp_copier_history"
HISTORY_BANKS = 8
PARITY_LANES = 4
PARITY_BIT = 32
RESIDUE_WIDTH = 2

# LIVE RULES
# The cycle in which a flip lands on a value in use, as a bench expression of the register's
# own instance ({inst}), the instance above it ({parent}) and its lane, the last generate index
# on its path ({lane}). A register without a rule is flipped once it holds a nonzero value.
LIVE_RULES = {
    ("dcmp_parser_entry", "offset"): "{inst}.valid && {inst}.match_len_q != 0",
    ("dcmp_parser_entry", "lit_len"): "{inst}.valid && {inst}.lit_len_q != 0",
    ("dcmp_parser_entry", "match_len"): "{inst}.valid && {inst}.match_len_q != 0",
    ("dcmp_parser_entry", "pending_offset"): "{parent}.pending_valid[{lane}] && {parent}.pending_match_len[11*{lane} +: 11] != 0"
                                             " && !({parent}.pending_fresh && !{parent}.pending_valid_above[{lane}+1])",
    ("dcmp_parser_entry", "item_offset"): "{parent}.item_valid[{lane}] && {parent}.item_match_len[11*{lane} +: 11] != 0",
    ("dcmp_parser", "match_offset"): "{inst}.output_ready && !{inst}.fast_taken && {inst}.slow_valid && {inst}.slow_match_len != 0"
                                     " && {inst}.slow_offset == {inst}.match_offset_q",
    ("dcmp_copier_plan", "offset"): "{inst}.entry_valid && {inst}.match_len_q != 0",
    ("dcmp_copier_plan", "lit_len"): "{inst}.entry_valid && {inst}.lit_len_q != 0",
    ("dcmp_copier_plan", "match_len"): "{inst}.entry_valid && {inst}.match_len_q != 0",
    ("dcmp_copier_plan", "wp"): "{inst}.entry_valid",
    ("dcmp_copier_plan", "sp"): "{inst}.entry_valid && {inst}.match_started",
    ("dcmp_copier_plan", "b_offset"): "{inst}.b_live && ({inst}.pair_launch || {inst}.a_from_b) && {inst}.b_match_q != 0",
    ("dcmp_copier_plan", "b_lit"): "{inst}.b_live && ({inst}.pair_launch || {inst}.a_from_b) && {inst}.b_lit_q != 0",
    ("dcmp_copier_plan", "b_match"): "{inst}.b_live && ({inst}.pair_launch || {inst}.a_from_b) && {inst}.b_match_q != 0",
    ("dcmp_copier_plan", "spb"): "{inst}.spb_loaded",
}
DEFAULT_RULE = "{inst}.{name}_q != 0"

# DIRECTED CASE
# Bit 1 of lane 0's item offset, flipped as the item takes an entry with a match. The register
# can be named with --directed, so that the case also runs on a design where it has another name.
DIRECTED_REGISTER = "u_parser.gen_entry[0].u_entry.item_offset_q"
DIRECTED_BIT = 1
DIRECTED_UNIT = "dcmp_parser"
DIRECTED_LIVE = "{unit}.item_valid[0] && {unit}.item_match_len[10:0] != 0"

# a far match read of the chosen row, seen at its address before the edge that reads it
PARITY_READ = "{unit}.read_fire && {unit}.read_banks[{bank}] && {macro}.addr_in == parity_row"
PARITY_WRITE = "{macro}.ce_in && {macro}.we_in && {macro}.addr_in == parity_row"

DECLARATION = re.compile(r"\breg\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*;")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)


def fail(text):
    print("find_sites: " + text, file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def checked_registers(sources):
    """Per module, the (name, width) of every NAME_q that has a 2-bit NAME_res_q beside it."""
    found = {}
    for path in sources:
        text = strip_comments(open(path).read())
        for module, body in MODULE.findall(text):
            widths = {}
            for match in DECLARATION.finditer(body):
                if match.group(1):
                    width = int(match.group(2)) - int(match.group(3)) + 1
                else:
                    width = 1
                for name in re.split(r"\s*,\s*", match.group(4).strip()):
                    widths[name] = width
            registers = []
            for name, width in widths.items():
                if not name.endswith("_res_q"):
                    continue
                base = name[:-len("_res_q")]
                if width != RESIDUE_WIDTH:
                    fail("%s.%s is %d bits, a residue has 2" % (module, name, width))
                if base + "_q" not in widths:
                    fail("%s.%s has no value register %s_q" % (module, name, base))
                registers.append((base, widths[base + "_q"]))
            if registers:
                found[module] = sorted(registers)
    return found


def hierarchy(sources, work, simulator):
    """Instance path and module name of every instance below the top, generate scopes included."""
    os.makedirs(work, exist_ok=True)
    command = [simulator, "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "--Mdir", work] + sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], file=sys.stderr)
        fail("the simulator could not elaborate the design")
    tree_files = glob.glob(os.path.join(work, "*.tree.json"))
    if len(tree_files) != 1:
        fail("no elaborated tree in %s" % work)
    tree = json.load(open(tree_files[0]))

    modules = {}
    for node in tree["modulesp"]:
        if node.get("type") == "MODULE":
            modules[node["addr"]] = node
    tops = [node for node in modules.values() if node.get("origName", node["name"]) == TOP]
    if len(tops) != 1:
        fail("top module %s not found in the elaborated tree" % TOP)

    instances = []

    def walk(node, prefix):
        if isinstance(node, list):
            for item in node:
                walk(item, prefix)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("type")
        if kind == "CELL":
            child = modules.get(node["modp"])
            if child is None:
                fail("instance %s.%s has no module" % (prefix, node["name"]))
            path = prefix + "." + node.get("origName", node["name"])
            instances.append((path, child.get("origName", child["name"])))
            walk_module(child, path)
            return
        if kind == "GENBLOCK" and node.get("name"):
            prefix = prefix + "." + node["name"]
        for key, value in node.items():
            if key not in ("type", "modp", "dtypep"):
                walk(value, prefix)

    def walk_module(module, path):
        for key, value in module.items():
            if key != "type":
                walk(value, path)

    walk_module(tops[0], TOP)
    return instances


def bench_path(path):
    return BENCH_TOP + path[len(TOP):]


def parent_path(path, instances):
    """The nearest instance above the path, past any generate scopes."""
    paths = set(name for name, _ in instances) | {TOP}
    parent = path
    while "." in parent:
        parent = parent.rsplit(".", 1)[0]
        if parent in paths:
            return parent
    fail("%s has no instance above it" % path)


def lane_number(path):
    numbers = re.findall(r"\[(\d+)\]", path)
    return int(numbers[-1]) if numbers else 0


# the bank's number is the last generate index on its path, or the digits ending an instance name
def bank_number(path):
    numbers = re.findall(r"\[(\d+)\]", path) or re.findall(r"[A-Za-z_](\d+)(?=\.|$)", path)
    if not numbers:
        fail("history bank %s has no number" % path)
    return int(numbers[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/fault")
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--directed", default=DIRECTED_REGISTER,
                        help="register of the directed case, as a path below %s" % TOP)
    options = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(options.rtl, "model", "*.v"))) + sorted(glob.glob(os.path.join(options.rtl, "*.v")))
    if not sources:
        fail("no RTL under %s" % options.rtl)
    registers = checked_registers(sources)
    if not registers:
        fail("no residue-checked register in %s" % options.rtl)
    stale = sorted("%s.%s" % key for key in LIVE_RULES if key[1] not in dict(registers.get(key[0], [])))
    if stale:
        fail("live rules for registers that are not residue-checked: %s" % ", ".join(stale))
    instances = hierarchy(sources, os.path.join(options.out, "hierarchy"), options.simulator)

    # REGISTER SITES
    sites = []
    for path, module in instances:
        for name, width in registers.get(module, []):
            rule = LIVE_RULES.get((module, name), DEFAULT_RULE)
            live = rule.format(inst=bench_path(path), parent=bench_path(parent_path(path, instances)),
                               lane=lane_number(path), name=name)
            for bit in range(width):
                sites.append(("value", module, path, name + "_q", bit, live, None))
            for bit in range(RESIDUE_WIDTH):
                sites.append(("residue", module, path, name + "_res_q", bit, live, None))
    register_sites = len(sites)
    unused = sorted(set(registers) - set(module for _, module in instances))
    if unused:
        fail("modules with checked registers but no instance: %s" % ", ".join(unused))

    # PARITY SITES
    modules_at = dict(instances)
    banks = {}
    for path, module in instances:
        if module != HISTORY_MACRO:
            continue
        units = [prefix for prefix in modules_at if modules_at[prefix] == HISTORY_UNIT and path.startswith(prefix + ".")]
        if len(units) != 1:
            fail("history bank %s is not inside one %s" % (path, HISTORY_UNIT))
        number = bank_number(path)
        if number in banks:
            fail("two history banks numbered %d" % number)
        banks[number] = (path, units[0])
    if sorted(banks) != list(range(HISTORY_BANKS)):
        fail("found history banks %s, expected 0 to %d" % (sorted(banks), HISTORY_BANKS - 1))
    for number in range(HISTORY_BANKS):
        path, unit = banks[number]
        read = PARITY_READ.format(unit=bench_path(unit), bank=number, macro=bench_path(path))
        write = PARITY_WRITE.format(macro=bench_path(path))
        for lane in range(PARITY_LANES):
            sites.append(("parity", HISTORY_MACRO, path, "memory", PARITY_BIT + lane, read, write))

    parity_sites = len(sites) - register_sites

    # DIRECTED SITE
    directed = TOP + "." + options.directed
    scope, register = directed.rsplit(".", 1)
    if scope not in dict(instances):
        fail("directed case: no instance %s" % scope)
    units = [path for path, module in instances if module == DIRECTED_UNIT]
    if len(units) != 1:
        fail("directed case: %d instances of %s" % (len(units), DIRECTED_UNIT))
    live = DIRECTED_LIVE.format(unit=bench_path(units[0]))
    sites.append(("directed", dict(instances)[scope], scope, register, DIRECTED_BIT, live, None))

    os.makedirs(options.out, exist_ok=True)

    # SITE LIST
    with open(os.path.join(options.out, "sites.txt"), "w") as handle:
        handle.write("# generated by scripts/fault/find_sites.py from %s\n" % options.rtl)
        handle.write("# site kind module instance register bit\n")
        for index, (kind, module, path, register, bit, _, _) in enumerate(sites):
            handle.write("%d %s %s %s %s %d\n" % (index, kind, module, path, register, bit))

    # BENCH INCLUDE
    lines = ["// generated by scripts/fault/find_sites.py from %s" % options.rtl,
             "localparam int SITE_COUNT = %d;" % len(sites),
             "localparam int REGISTER_SITES = %d;" % register_sites,
             "localparam int PARITY_SITES = %d;" % parity_sites,
             ""]
    lines.append("function automatic string site_name(input int site);")
    lines.append("    case (site)")
    for index, (kind, module, path, register, bit, _, _) in enumerate(sites):
        lines.append('        %d: return "%s %s.%s[%d]";' % (index, kind, path, register, bit))
    lines.append('        default: return "none";')
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit site_is_parity(input int site);")
    lines.append("    return site >= REGISTER_SITES && site < REGISTER_SITES + PARITY_SITES;")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit site_live(input int site);")
    lines.append("    case (site)")
    for index, site in enumerate(sites):
        lines.append("        %d: return %s;" % (index, site[5]))
    lines.append("        default: return 1'b0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit site_written(input int site);")
    lines.append("    case (site)")
    for index, site in enumerate(sites):
        if site[6] is not None:
            lines.append("        %d: return %s;" % (index, site[6]))
    lines.append("        default: return 1'b1;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("// one deposit of the value with one bit inverted, never a held force")
    lines.append("task automatic flip_site(input int site);")
    lines.append("    case (site)")
    for index, (kind, module, path, register, bit, _, _) in enumerate(sites):
        target = bench_path(path) + "." + register
        if kind == "parity":
            target += "[parity_row]"
        lines.append("        %d: %s[%d] = ~%s[%d];" % (index, target, bit, target, bit))
    lines.append("        default: ;")
    lines.append("    endcase")
    lines.append("endtask")
    with open(os.path.join(options.out, "sites.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = {}
    for site in sites:
        counts[site[0]] = counts.get(site[0], 0) + 1
    print("find_sites: %d sites (%s)" % (len(sites), ", ".join("%s %d" % item for item in sorted(counts.items()))))
    unruled = sorted("%s.%s" % (module, name) for module in registers for name, _ in registers[module]
                     if (module, name) not in LIVE_RULES)
    if unruled:
        print("find_sites: flipped once nonzero, without a live rule: %s" % ", ".join(unruled))


if __name__ == "__main__":
    main()
