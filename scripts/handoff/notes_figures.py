#!/usr/bin/env python3
"""Writes the integration notes' tables from the hand-off check's output.

The input is the output of 'make handoff-check-views' (the check's PASS, FAIL and FIGURE lines and
the scan chains), kept under runs/ for the run that made it. The tables replace the part of the
notes between the comments '.. begin figures' and '.. end figures'; every one of them comes from
that output and names the run. A figure it needs and cannot find stops it, as does a failed check.
"""
import argparse
import re
import sys

CORNERS = ("ss", "tt", "ff")
GROUPS = (("stream", "streams and replay sideband"), ("register", "AXI4-Lite and ``irq``"),
          ("reset", "resets"), ("scan", "scan"))


def fail(message):
    sys.exit(f"notes_figures: {message}")


def read(path):
    lines = [line.rstrip("\n") for line in open(path)]
    figures = {}
    checks = {}
    chains = []
    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            verdict, rest = line.split(" ", 1)
            name, _, detail = rest.partition(": ")
            checks[name] = (verdict, detail)
        elif line.startswith("FIGURE scan chain"):
            chains.append(line[len("FIGURE scan "):])
        elif line.startswith("FIGURE "):
            figures.setdefault("lines", []).append(line[len("FIGURE "):])
        elif line.startswith("handoff-check: "):
            figures["summary"] = line[len("handoff-check: "):]
    if "summary" not in figures:
        fail(f"{path} has no summary line; it is not a whole run of the check")
    return figures, checks, chains


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}")
    out.append("")
    return out


def find(lines, pattern, what):
    for line in lines:
        match = re.fullmatch(pattern, line)
        if match:
            return match
    fail(f"no figure for {what} (pattern {pattern})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="the check's output, as kept under runs/")
    parser.add_argument("--run", required=True, help="the run that made it, as the notes name it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    figures, checks, chains = read(arguments.check)
    lines = figures.get("lines", [])
    failed = [name for name, (verdict, _) in checks.items() if verdict == "FAIL"]
    if failed:
        fail(f"the check failed {', '.join(failed[:5])}; the notes describe a hand-off that passed")
    run = arguments.run

    out = [".. begin figures", "",
           f".. Written by scripts/handoff/notes_figures.py from {arguments.check} ({run});",
           "   make integration-figures writes this part again. Edit the script, not these lines.", ""]

    out.append(f"``make handoff-check`` on this hand-off: {figures['summary']} ({run}).")
    out.append("")

    # Latency and mean arrival
    out.append(f"**Clock trees** ({run}): latency in the views, from the earliest to the latest rising edge at a")
    out.append("register, without OCV, and the mean arrival that resolves the port budgets of each mode.")
    out.append("")
    rows = []
    for clock in ("clk_core", "clk_lite"):
        cells = []
        for corner in CORNERS:
            match = find(lines, rf"{corner} latency {clock} ([0-9.]+) to ([0-9.]+) ps", f"latency {clock} {corner}")
            cells.append(f"{match.group(1)} to {match.group(2)} ps")
        rows.append([f"``{clock}`` latency in the views"] + cells)
    for mode in ("func", "shift"):
        for clock in ("clk_core", "clk_lite"):
            cells = []
            for corner in CORNERS:
                match = find(lines, rf"sdc {mode} {corner} {clock} mean arrival ([0-9.]+) ps;.*",
                             f"mean arrival {mode} {clock} {corner}")
                cells.append(f"{match.group(1)} ps")
            label = "functional" if mode == "func" else "shift"
            rows.append([f"mean arrival, {label}, ``{clock}``"] + cells)
    out += table(["figure", "SS", "TT", "FF"], rows)

    # Offsets
    out.append(f"**Port slack, hand-off minus sign-off constraints** ({run}), the same at every port of a clock")
    out.append("within 0.1 ps: inputs gain, outputs lose.")
    out.append("")
    rows = []
    for mode in ("func", "shift"):
        for clock in ("clk_core", "clk_lite"):
            cells = []
            for corner in CORNERS:
                name = f"slack_offset/{mode}/{corner}"
                if name not in checks:
                    fail(f"no {name} line")
                detail = checks[name][1]
                match = re.search(rf"{clock} input max ([+-][0-9.]+) to ([+-][0-9.]+)", detail)
                if not match:
                    fail(f"no {clock} input offset in {name}")
                cells.append(f"{match.group(1)} ps" if match.group(1) == match.group(2)
                             else f"{match.group(1)} to {match.group(2)} ps")
            label = "functional" if mode == "func" else "shift"
            rows.append([f"{label}, ``{clock}`` inputs"] + cells)
    out += table(["mode, clock", "SS", "TT", "FF"], rows)

    # Port slacks
    out.append(f"**Least port slack under the hand-off's functional constraints** ({run}), with the")
    out.append("driving cell that they give at every input; the port in parentheses.")
    out.append("")
    rows = []
    for group, label in GROUPS:
        cells = []
        for corner in CORNERS:
            parts = []
            for check in ("setup", "hold"):
                match = find(lines, rf"{corner} hand-off constraints {group} {check} slack ([+-][0-9.]+) ps \((\S+)\)",
                             f"{group} {check} slack at {corner}")
                parts.append(f"{check} {match.group(1)} ps (``{match.group(2)}``)")
            cells.append(", ".join(parts))
        rows.append([label] + cells)
    out += table(["ports", "SS", "TT", "FF"], rows)

    # View accuracy
    out.append(f"**The views against the routed block's own timing** ({run}). Every arc of both copies at the")
    out.append("check's operating point; the tables written again from the block's own timing at the ends of")
    out.append("their axes; the writer's own tables at the ends of their axes, as a figure.")
    out.append("")
    rows = []
    for corner in CORNERS:
        west = checks.get(f"arcs/{corner}/u_west")
        east = checks.get(f"arcs/{corner}/u_east")
        point = checks.get(f"operating/{corner}")
        full = checks.get(f"full_arcs/{corner}")
        ends = checks.get(f"full_arc_ends/{corner}")
        if not (west and east and point and full and ends):
            fail(f"the arcs, operating point or full arcs of {corner} are missing")
        match = re.search(r"(\d+) arcs against (\d+) of the block, all within 2.0 ps, worst ([+-][0-9.]+) ps at (\S+)",
                          west[1])
        match_east = re.search(r"worst ([+-][0-9.]+) ps", east[1])
        point_match = re.search(r"load ([0-9.]+), transition ([0-9.]+) ([0-9.]+)", point[1])
        full_match = re.search(r"(\d+) written in full, as the block finds: (.*); (\d+) written in full where the "
                               r"writer's table differed; (\d+) in all", full[1])
        ends_match = re.search(r"(\d+) table ends of (\d+) arcs within 2.0 ps", ends[1])
        own = find(lines, rf"{corner} view tables at the ends of their axes, arcs as written: worst ([+-][0-9.]+) ps at (\S+) .*",
                   f"the writer's tables at {corner}")
        if not (match and match_east and point_match and full_match and ends_match):
            fail(f"a line of {corner} is not as the script reads it")
        through = full_match.group(2)
        rows.append([corner.upper(),
                     f"{point_match.group(2)} / {point_match.group(3)} ps, {point_match.group(1)} fF",
                     f"{match.group(1)} of {match.group(2)}, worst {match.group(3)} ps (``{match.group(4)}``); "
                     f"east copy worst {match_east.group(1)} ps",
                     f"{full_match.group(4)}: {full_match.group(1)} through an "
                     f"output-to-output arc{' (' + through + ')' if through != 'none' else ''}, "
                     f"{full_match.group(3)} where the writer's table differed",
                     f"{ends_match.group(1)} ends within 2 ps",
                     f"worst {own.group(1)} ps (``{own.group(2)}``)"])
    out += table(["corner", "operating point (input transition rise / fall, load)", "arcs within 2 ps",
                  "arcs written again", "their table ends", "writer's other tables at their ends"], rows)

    # Arc figures
    out.append(f"**Arcs as the top reads them** ({run}), at the check's operating point, west copy: the latest")
    out.append("setup and hold arcs at the pins against the edge at the block's clock pin, and the range of")
    out.append("clock-to-output arrivals with the constraints' OCV; the pin in parentheses.")
    out.append("")
    rows = []
    for group, label in GROUPS:
        for kind, checks_of_kind in (("input", ("setup", "hold")), ("output", ("late", "early"))):
            for clock in ("clk_core", "clk_lite"):
                cells = []
                found = False
                for corner in CORNERS:
                    parts = []
                    for check in checks_of_kind:
                        match = None
                        for line in lines:
                            match = re.fullmatch(rf"{corner} {group} {kind} {clock} {check} ([+-]?[0-9.]+) ps \((\S+)\)", line)
                            if match:
                                break
                        if match:
                            parts.append(f"{check} {match.group(1)} (``{match.group(2)}``)")
                    if parts:
                        found = True
                    cells.append(", ".join(parts) if parts else "none")
                if found:
                    rows.append([f"{label}, {kind}s, ``{clock}``"] + cells)
    out += table(["pins", "SS, ps", "TT, ps", "FF, ps"], rows)

    # Ideal clocks
    out.append(f"**Ideal clocks** ({run}): how much sooner the clock-to-output arcs read when the top leaves")
    out.append("the block's clocks ideal, over every output of the west copy.")
    out.append("")
    rows = []
    for clock in ("clk_core", "clk_lite"):
        for check in ("late", "early"):
            cells = []
            for corner in CORNERS:
                match = find(lines, rf"{corner} ideal clocks, clock-to-output {clock} {check} arcs sooner by ([0-9.]+) to ([0-9.]+) ps",
                             f"ideal clocks {clock} {check} {corner}")
                cells.append(f"{match.group(1)} ps" if match.group(1) == match.group(2)
                             else f"{match.group(1)} to {match.group(2)} ps")
            rows.append([f"``{clock}``, {check}"] + cells)
    out += table(["clock-to-output", "SS", "TT", "FF"], rows)

    # Chains
    if not chains:
        fail("no scan chain lines")
    out.append(f"**Scan chains** ({run}), traced on the hand-off netlist:")
    out.append("")
    rows = []
    total = None
    for chain in chains:
        if chain.startswith("chains: "):
            total = chain
            continue
        match = re.fullmatch(r"chain\s+(\d+) length\s+(\d+) inverters (\d+) inversion (\d) domain (\w+)", chain)
        if not match:
            fail(f"unread chain line: {chain}")
        rows.append([match.group(1), f"``{match.group(5)}``", f"{int(match.group(2)):,}", match.group(3),
                     "yes" if match.group(4) == "1" else "no"])
    if total is None:
        fail("no line with the chains' total")
    out += table(["chain", "domain", "flops", "inverters", "inverts"], rows)
    out.append(f"In all: {total[len('chains: '):]}.")
    out.append("")

    out.append(".. end figures")
    text = open(arguments.out).read()
    begin = text.find(".. begin figures")
    end = text.find(".. end figures")
    if begin < 0 or end < begin:
        fail(f"{arguments.out} has no '.. begin figures' and '.. end figures' comments")
    with open(arguments.out, "w") as file:
        file.write(text[:begin] + "\n".join(out) + text[end + len(".. end figures"):])
    print(f"notes_figures: the figures of {arguments.out} written from {arguments.check}")


if __name__ == "__main__":
    main()
