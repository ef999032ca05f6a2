#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
VT_ORDER = ("LVT", "RVT", "SLVT", "SRAM")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always"}


def instances(text):
    """Yield (module, cell) for each instance; hierarchical cells are kept to be told apart later."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            module = None
            if not words:
                continue
        if words[0] == "module":
            module = re.match(r"[\\\w$]+", words[1]).group(0)
            continue
        if words[0] in KEYWORDS or module is None:
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
        if match:
            yield module, match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the approved cell list and report its Vt mix.")
    parser.add_argument("netlist")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="highest SLVT share of logic instances, percent")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    with open(arguments.approved) as handle:
        approved = {line.strip() for line in handle if line.strip()}
    if not approved:
        sys.exit(f"check_netlist: {arguments.approved} is empty")
    opener = gzip.open if arguments.netlist.endswith(".gz") else open
    with opener(arguments.netlist, "rt") as handle:
        found = list(instances(handle.read()))
    defined = {module for module, _ in found}
    with opener(arguments.netlist, "rt") as handle:
        defined |= set(re.findall(r"^\s*module\s+([\\\w$]+)", handle.read(), re.M))
    cells = collections.Counter(cell for _, cell in found if cell not in defined)
    if not cells:
        sys.exit(f"check_netlist: no cell instances in {arguments.netlist}")

    # APPROVED LIST
    lines = [f"netlist {arguments.netlist}", f"instances {sum(cells.values())}"]
    unapproved = {cell: count for cell, count in cells.items() if cell not in approved}
    for cell, count in sorted(unapproved.items()):
        lines.append(f"not approved: {cell} ({count})")

    # VT MIX
    mix = collections.Counter()
    for cell, count in cells.items():
        if PHYSICAL.match(cell):
            continue
        match = KIT_CELL.match(cell)
        if match:
            mix[VT_BY_SUFFIX[match.group(1)]] += count
    logic = sum(mix.values())
    lines.append(f"logic instances {logic} (taps, fill, decap and macros excluded)")
    for vt in VT_ORDER:
        share = 100.0 * mix[vt] / logic if logic else 0.0
        lines.append(f"  {vt:<5} {mix[vt]:>8} {share:6.2f}%")
    slvt_share = 100.0 * mix["SLVT"] / logic if logic else 0.0

    failures = []
    if unapproved:
        failures.append(f"{len(unapproved)} cell types outside the approved list")
    if logic == 0:
        failures.append("no logic instances")
    if slvt_share > arguments.max_slvt:
        failures.append(f"SLVT share {slvt_share:.2f}% over {arguments.max_slvt:g}%")
    lines.append("CELLS FAIL: " + "; ".join(failures) if failures else "CELLS PASS")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
