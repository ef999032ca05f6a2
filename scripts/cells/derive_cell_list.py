#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import os
import re
import sys

VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CORNERS = ("SS", "TT", "FF")
LIBRARY_NAME = re.compile(r"^asap7sc7p5t_([A-Z0-9]+)_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
FRACTIONAL_DRIVE = re.compile(r"x\d*p\d+")
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def split_cells(text):
    """Yield (name, body) for each cell group of a Liberty file."""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def pins_of(body):
    """Return {pin: (direction, function)} for the pins of one cell body."""
    pins = {}
    headers = list(re.finditer(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body, re.M))
    for index, match in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        group = body[match.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", group, re.M)
        function = re.search(r'^\s*function\s*:\s*"([^"]*)"', group, re.M)
        pins[match.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
    return pins


# LIBERTY FUNCTION PARSER
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def truth_set(function, inputs):
    """Set of input subsets (as frozensets of names that are 1) where the function is 1."""
    tree = parse_function(function)
    ones = set()
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if evaluate(tree, values):
            ones.add(frozenset(name for name, bit in values.items() if bit))
    return ones


# READ-ONCE AND-OR DECOMPOSITION
def minimal_sets(ones):
    return [s for s in ones if not any(other < s for other in ones)]


def dual_minimal_sets(implicants, variables):
    """Minimal sets that meet every implicant: the implicants of the dual function."""
    found = []
    for size in range(1, len(variables) + 1):
        for candidate in itertools.combinations(sorted(variables), size):
            chosen = set(candidate)
            if any(set(f) <= chosen for f in found):
                continue
            if all(chosen & set(term) for term in implicants):
                found.append(frozenset(chosen))
    return found


def components(implicants, variables):
    """Split the variables into groups that never share an implicant."""
    parent = {v: v for v in variables}

    def root(v):
        while parent[v] != v:
            v = parent[v]
        return v

    for term in implicants:
        term = sorted(term)
        for other in term[1:]:
            parent[root(other)] = root(term[0])
    groups = collections.defaultdict(set)
    for v in variables:
        groups[root(v)].add(v)
    return list(groups.values())


def read_once_tree(implicants, variables):
    """Tree of ('or'|'and', children) or a variable name; None if the function is not read-once."""
    if len(variables) == 1:
        return next(iter(variables))
    for kind, terms in (("or", implicants), ("and", dual_minimal_sets(implicants, variables))):
        parts = components(terms, variables)
        if len(parts) > 1:
            children = []
            for part in parts:
                if kind == "or":
                    sub_terms = [t for t in implicants if t <= part]
                else:
                    sub_terms = minimal_sets({t & part for t in implicants})
                child = read_once_tree(sub_terms, part)
                if child is None:
                    return None
                children.append(child)
            return (kind, children)
    return None


def input_groups(tree):
    """Count input groups as the cell names do (AO211: A1*A2, B, C is three groups).

    A gate whose inputs are all plain inputs is one group. A plain input that enters a gate
    beside the output of another gate is a group of its own. So A2O1A1I, ((A1*A2)+B)*C,
    has the groups A1*A2, B and C.
    """
    if isinstance(tree, str):
        return 1
    kind, children = tree
    if all(isinstance(child, str) for child in children):
        return 1
    return sum(input_groups(child) for child in children)


def depth(tree):
    if isinstance(tree, str):
        return 0
    return 1 + max(depth(child) for child in tree[1])


def and_or_groups(function, inputs):
    """Input groups of an AND-OR or OR-AND gate (either polarity), or 0 for any other function.

    The gate qualifies when its function or its complement is a read-once formula of AND and OR
    over all the cell's inputs, at least two levels deep. A majority gate or XOR is not read-once.
    """
    if not 2 <= len(inputs) <= 12:
        return 0
    ones = truth_set(function, inputs)
    zeros = {frozenset(s) for size in range(len(inputs) + 1) for s in itertools.combinations(inputs, size)} - ones
    for polarity in (ones, zeros):
        positive = all((s | {v}) in polarity for s in polarity for v in inputs)
        if not positive or not polarity:
            continue
        tree = read_once_tree(minimal_sets(polarity), set(inputs))
        if tree is not None and depth(tree) >= 2:
            return input_groups(tree)
    return 0


# KIT SCAN
def scan_liberty(lib_dir):
    libraries = collections.defaultdict(dict)
    macros = {}
    for file_name in sorted(os.listdir(lib_dir)):
        if not re.search(r"\.lib(\.gz)?$", file_name):
            continue
        match = LIBRARY_NAME.match(file_name)
        if match:
            family, vt, corner = match.group(1), match.group(2), match.group(3)
            libraries[(family, vt)].setdefault(corner, []).append(os.path.join(lib_dir, file_name))
        elif re.match(r"^asap7sc7p5t_", file_name):
            sys.exit(f"derive_cell_list: {file_name}: a kit library whose name gives no family, Vt and corner")
        else:
            macros[file_name] = os.path.join(lib_dir, file_name)
    return libraries, macros


def physical_cells(lef_dir, liberty_cells):
    found = set()
    for file_name in sorted(os.listdir(lef_dir)):
        if not re.match(r"^asap7sc7p5t_28_\w+\.lef$", file_name):
            continue
        with open(os.path.join(lef_dir, file_name), errors="replace") as handle:
            for match in re.finditer(r"^MACRO\s+(\S+)", handle.read(), re.M):
                if match.group(1) not in liberty_cells:
                    found.add(match.group(1))
    return found


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Derive the approved cell list from the installed ASAP7 views.")
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--out", default="build/cells")
    arguments = parser.parse_args()

    libraries, macro_files = scan_liberty(arguments.lib_dir)
    if not libraries:
        sys.exit(f"derive_cell_list: no ASAP7 Liberty files in {arguments.lib_dir}")

    # EVERY CORNER PRESENT, SAME CELLS
    problems = [f"{family} {vt}: no {corner} corner"
                for (family, vt), by_corner in sorted(libraries.items()) for corner in CORNERS if corner not in by_corner]
    if problems:
        for problem in problems:
            print(f"derive_cell_list: {problem}", file=sys.stderr)
        sys.exit(1)
    cells = {}
    for (family, vt), by_corner in sorted(libraries.items()):
        names_by_corner = {}
        for corner in CORNERS:
            names = set()
            for path in by_corner[corner]:
                text = read_text(path)
                for name, body in split_cells(text):
                    names.add(name)
                    if corner == "SS":
                        cells[name] = body
            names_by_corner[corner] = names
        if len(set(map(frozenset, names_by_corner.values()))) > 1:
            problems.append(f"{family} {vt}: the corners hold different cells")
    if problems:
        for problem in problems:
            print(f"derive_cell_list: {problem}", file=sys.stderr)
        sys.exit(1)

    # RULES
    # Cells are only ever removed: fractional drives, AND-OR and OR-AND gates of three or more
    # input groups (either polarity), and SLVT flip-flops, latches and clock gates.
    removed = {}
    kept = set()
    group_counts = {}
    for name, body in sorted(cells.items()):
        match = CELL_NAME.match(name)
        if not match:
            sys.exit(f"derive_cell_list: {name}: no Vt suffix")
        base, vt = match.group(1), VT_BY_SUFFIX[match.group(2)]
        pins = pins_of(body)
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        sequential = bool(SEQUENTIAL_GROUPS.search(body))
        reasons = []
        if outputs and FRACTIONAL_DRIVE.search(base):
            reasons.append("fractional drive")
        if len(outputs) == 1 and outputs[0][1] and not sequential:
            if base not in group_counts:
                group_counts[base] = and_or_groups(outputs[0][1], inputs)
            if group_counts[base] >= 3:
                reasons.append("AND-OR or OR-AND gate of three or more input groups")
        if vt == "SLVT" and sequential:
            reasons.append("SLVT flip-flop, latch or clock gate")
        if reasons:
            removed[name] = reasons
        else:
            kept.add(name)

    macro_names = set()
    for path in macro_files.values():
        macro_names.update(name for name, _ in split_cells(read_text(path)))
    physical = physical_cells(arguments.lef_dir, set(cells) | macro_names)
    approved = sorted(kept | macro_names | physical)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "approved.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in approved))
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(removed)))
    with open(os.path.join(arguments.out, "removed.tsv"), "w") as handle:
        handle.write("".join(f"{name}\t{'; '.join(reasons)}\n" for name, reasons in sorted(removed.items())))
    with open(os.path.join(arguments.out, "and_or_groups.tsv"), "w") as handle:
        handle.write("".join(f"{base}\t{count}\n" for base, count in sorted(group_counts.items()) if count))

    # SUMMARY
    by_reason = collections.Counter(reason for reasons in removed.values() for reason in reasons)
    lines = [f"approved {len(approved)} (logic {len(kept)}, macros {len(macro_names)}, physical only {len(physical)})",
             f"removed {len(removed)} (a cell may meet several rules)"]
    lines += [f"  {reason}: {count}" for reason, count in sorted(by_reason.items())]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
