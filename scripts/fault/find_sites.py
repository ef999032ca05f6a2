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

# LANE-PACKED STAGES
# The parser's length stages hold every lane in one register, lane g at [11*g +: 11] beside its
# residue at [2*g +: 2]. They do not follow the NAME_q naming, so they are listed here by name, and
# a listed register that is missing or has another width stops the script. Each rule gives the
# cycle in which the lane's value is in use, with {inst} the module's instance and {lane} the lane.
# A pending match length is rewritten from the settled one while the output stalls, which keeps it
# except on the last lane of a fresh group with an extension, where the bytes read back replace it.
LANE_WIDTH = 11
LANE_COUNT = 2
LANE_STAGES = [
    ("dcmp_parser", "pending_lit_len", "pending_lit_res",
     "{inst}.pending_valid[{lane}] && {inst}.pending_lit_len[11*{lane} +: 11] != 0"),
    ("dcmp_parser", "pending_match_len", "pending_match_res",
     "{inst}.pending_valid[{lane}] && {inst}.pending_match_len[11*{lane} +: 11] != 0"
     " && !({inst}.pending_fresh && !{inst}.pending_valid_above[{lane}+1] && {inst}.pending_extended[{lane}])"),
    ("dcmp_parser", "item_lit_len", "item_lit_res",
     "{inst}.item_valid[{lane}] && {inst}.entry_accept && {inst}.item_lit_len[11*{lane} +: 11] != 0"),
    ("dcmp_parser", "item_match_len", "item_match_res",
     "{inst}.item_valid[{lane}] && {inst}.entry_accept && {inst}.item_match_len[11*{lane} +: 11] != 0"),
]

# SLOW-PATH REGISTERS
# The slow path's lengths do not follow the NAME_q naming either, so they are listed by name with
# their widths and their residues, and one that is missing or has another width stops the script.
# ext_weight has value sites only, because its residue is 0 by construction and is carried in
# ext_sum's. A rule is the mode that reads the register: the literal skip for skip_left and for
# match_code (read as the run ends), the emission of literals or a match for emit_left, and the
# length mode, where the sum is formed, for the extension registers.
SLOW_MODE = "{inst}.mode == {inst}.MODE_%s"
SLOW_REGISTERS = [
    ("dcmp_parser", "emit_left", 25, "emit_residue",
     "(" + SLOW_MODE % "LITERALS" + " || " + SLOW_MODE % "MATCH_EMIT" + ") && {inst}.emit_left != 0"),
    ("dcmp_parser", "skip_left", 25, "skip_residue", SLOW_MODE % "LITERALS" + " && {inst}.skip_left != 0"),
    ("dcmp_parser", "ext_sum", 25, "ext_sum_residue", SLOW_MODE % "LENGTH" + " && {inst}.ext_weight != 0"),
    ("dcmp_parser", "ext_weight", 14, None, SLOW_MODE % "LENGTH" + " && {inst}.ext_weight != 0"),
    ("dcmp_parser", "match_code", 4, "match_code_residue", SLOW_MODE % "LITERALS"),
    ("dcmp_parser", "ext_byte", 8, "ext_byte_residue", SLOW_MODE % "LENGTH" + " && {inst}.ext_weight != 0"),
]

# DIRECTED CASES
# offset: bit 1 of lane 0's item offset, flipped as the item takes an entry with a match.
# length: bit 9 of lane 0's item literal length, flipped as the entry takes an item of 4 literals
# and a 12-byte match near the end of the extent, so that 516 literals run past the bytes left
# and the format checks judge the sequence bad before its residue is checked.
# The slow job's cases flip the slow path's registers during its 300-literal run:
# emit_left: bit 16 of the run's length as the literal mode starts (300 becomes 65,836).
# emit_left_control: bit 1 of it (302), which the entry's residue check sees on every design.
# ext_sum: bit 16 of the extension sum in the length mode (15 becomes 65,551).
# match_code: bit 3 of the match nibble during the run (a 12-byte match becomes 4 bytes).
# ext_byte: bit 4 of the last extension byte in the length mode (0x1E becomes 0x0E).
# A case's register can be named with --directed CASE=REGISTER (a bare REGISTER names the offset
# case's), so that it also runs on a design where the register has another name. {register} in
# a rule is the case's register. Each case names its job, as make_job.py calls it.
DIRECTED_UNIT = "dcmp_parser"
LITERAL_RUN = "{unit}.mode == {unit}.MODE_LITERALS && {unit}.emit_left == 300"
LENGTH_MODE = "{unit}.mode == {unit}.MODE_LENGTH"
DIRECTED_CASES = [
    ("offset", "MAIN", "u_parser.gen_entry[0].u_entry.item_offset_q", 1,
     "{unit}.item_valid[0] && {unit}.item_match_len[10:0] != 0"),
    ("length", "MAIN", "u_parser.item_lit_len", 9,
     "{unit}.item_valid[0] && {unit}.entry_accept && {register}[10:0] == 4 && {unit}.item_match_len[10:0] == 12"),
    ("emit_left", "SLOW", "u_parser.emit_left", 16,
     "{unit}.mode == {unit}.MODE_LITERALS && {register} == 300"),
    ("emit_left_control", "SLOW", "u_parser.emit_left", 1,
     "{unit}.mode == {unit}.MODE_LITERALS && {register} == 300"),
    ("ext_sum", "SLOW", "u_parser.ext_sum", 16, LENGTH_MODE),
    ("match_code", "SLOW", "u_parser.match_code", 3, LITERAL_RUN + " && {register} == 8"),
    ("ext_byte", "SLOW", "u_parser.ext_byte", 4, LENGTH_MODE),
]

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


def elaborate(sources, work, simulator):
    """Instance path and module name of every instance below the top, generate scopes included,
    and per module the elaborated widths of each variable declared outside a generate scope."""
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

    # VARIABLE WIDTHS
    ranges = {}

    def collect_types(node):
        if isinstance(node, list):
            for item in node:
                collect_types(item)
        elif isinstance(node, dict):
            if node.get("type") == "BASICDTYPE" and "addr" in node:
                ranges[node["addr"]] = node.get("range", "0:0")
            for key, value in node.items():
                if key != "type":
                    collect_types(value)

    collect_types(tree)

    def variable_widths(node, widths):
        if isinstance(node, list):
            for item in node:
                variable_widths(item, widths)
            return
        if not isinstance(node, dict) or node.get("type") in ("CELL", "GENBLOCK"):
            return
        if node.get("type") == "VAR":
            bounds = re.fullmatch(r"(-?\d+):(-?\d+)", ranges.get(node.get("dtypep"), ""))
            if bounds:
                widths[node.get("origName", node["name"])] = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
            return
        for key, value in node.items():
            if key not in ("type", "modp", "dtypep"):
                variable_widths(value, widths)

    widths = {}
    for node in modules.values():
        name = node.get("origName", node["name"])
        found = {}
        variable_widths({key: value for key, value in node.items() if key != "type"}, found)
        for variable, width in found.items():
            widths.setdefault(name, {}).setdefault(variable, set()).add(width)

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
    return instances, widths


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


def listed_sites(registers, instances, width_of):
    """Sites of the checked registers, the lane-packed stages and the history parity lanes."""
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

    # LANE-PACKED SITES
    for module, value, residue, rule in LANE_STAGES:
        for name, width in ((value, LANE_WIDTH), (residue, RESIDUE_WIDTH)):
            if width_of(module, name) != LANE_COUNT * width:
                fail("%s.%s is %d bits, expected %d lanes of %d" % (module, name, width_of(module, name), LANE_COUNT, width))
        paths = [path for path, kind in instances if kind == module]
        if not paths:
            fail("no instance of %s, which holds %s" % (module, value))
        for path in paths:
            for lane in range(LANE_COUNT):
                live = rule.format(inst=bench_path(path), lane=lane)
                for bit in range(LANE_WIDTH):
                    sites.append(("value", module, path, value, LANE_WIDTH * lane + bit, live, None))
                for bit in range(RESIDUE_WIDTH):
                    sites.append(("residue", module, path, residue, RESIDUE_WIDTH * lane + bit, live, None))

    # SLOW-PATH SITES
    for module, value, width, residue, rule in SLOW_REGISTERS:
        names = [(value, width)] + ([(residue, RESIDUE_WIDTH)] if residue else [])
        for name, expected in names:
            if width_of(module, name) != expected:
                fail("%s.%s is %d bits, expected %d" % (module, name, width_of(module, name), expected))
        paths = [path for path, kind in instances if kind == module]
        if not paths:
            fail("no instance of %s, which holds %s" % (module, value))
        for path in paths:
            live = rule.format(inst=bench_path(path))
            for name, count in names:
                for bit in range(count):
                    sites.append(("value" if name == value else "residue", module, path, name, bit, live, None))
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
    return sites, register_sites, parity_sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/fault")
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--directed-only", action="store_true",
                        help="list the directed cases alone, for a design without the registers listed by name")
    parser.add_argument("--directed", action="append", default=[], metavar="[CASE=]REGISTER",
                        help="register of a directed case (%s, offset when none is given), as a path below %s"
                             % (" or ".join(case[0] for case in DIRECTED_CASES), TOP))
    options = parser.parse_args()

    directed_registers = dict((case[0], case[2]) for case in DIRECTED_CASES)
    for setting in options.directed:
        case, _, register = setting.rpartition("=")
        case = case or DIRECTED_CASES[0][0]
        if case not in directed_registers or not register:
            fail("--directed %s: expected [CASE=]REGISTER with CASE one of %s" % (setting, ", ".join(directed_registers)))
        directed_registers[case] = register

    sources = sorted(glob.glob(os.path.join(options.rtl, "model", "*.v"))) + sorted(glob.glob(os.path.join(options.rtl, "*.v")))
    if not sources:
        fail("no RTL under %s" % options.rtl)
    registers = checked_registers(sources)
    if not registers:
        fail("no residue-checked register in %s" % options.rtl)
    stale = sorted("%s.%s" % key for key in LIVE_RULES if key[1] not in dict(registers.get(key[0], [])))
    if stale:
        fail("live rules for registers that are not residue-checked: %s" % ", ".join(stale))
    instances, widths = elaborate(sources, os.path.join(options.out, "hierarchy"), options.simulator)

    def width_of(module, name):
        found = widths.get(module, {}).get(name)
        if not found:
            fail("%s has no register %s" % (module, name))
        if len(found) != 1:
            fail("%s.%s has more than one elaborated width" % (module, name))
        return min(found)

    sites = []
    register_sites = parity_sites = 0
    if not options.directed_only:
        sites, register_sites, parity_sites = listed_sites(registers, instances, width_of)

    # DIRECTED SITES
    units = [path for path, module in instances if module == DIRECTED_UNIT]
    if len(units) != 1:
        fail("directed cases: %d instances of %s" % (len(units), DIRECTED_UNIT))
    jobs = {}
    for case, job, _, bit, rule in DIRECTED_CASES:
        scope, register = (TOP + "." + directed_registers[case]).rsplit(".", 1)
        if scope not in dict(instances):
            fail("directed case %s: no instance %s" % (case, scope))
        module = dict(instances)[scope]
        if width_of(module, register) <= bit:
            fail("directed case %s: %s.%s has no bit %d" % (case, scope, register, bit))
        live = rule.format(unit=bench_path(units[0]), register=bench_path(scope) + "." + register)
        jobs[len(sites)] = job
        sites.append(("directed", module, scope, register, bit, live, None))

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
    lines.append("function automatic int site_job(input int site);")
    lines.append("    case (site)")
    for index, job in sorted(jobs.items()):
        lines.append("        %d: return JOB_%s;" % (index, job))
    lines.append("        default: return JOB_MAIN;")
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
