#!/usr/bin/env python3
"""The hand-off check's operating point at one corner.

The constraints name the driving cell of every input and the load on every port. The operating
point is that load, and the transition which the driving cell gives into that load from an ideal
input edge, looked up in the corner's library as a timer does (linear in each axis, and beyond
the table's first index along its first segment). Both sessions of the check set that transition
at every input and that load at every output, so that they compare the views' arcs alone.
"""
import argparse
import gzip
import re
import sys


def constraints(path):
    cell = pin = load = None
    for line in open(path):
        match = re.match(r"\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$", line)
        if match:
            cell, pin = match.groups()
        match = re.match(r"\s*set_load\s+(\S+)\s+\[get_ports \*\]\s*$", line)
        if match:
            load = float(match.group(1))
    if cell is None or load is None:
        sys.exit(f"operating_point: {path} has no set_driving_cell on all inputs or no set_load on all ports")
    return cell, pin, load


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def block(text, start):
    """The text of the group that opens at the first '{' after start."""
    at = text.index("{", start)
    depth = 0
    for end in range(at, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[at + 1:end]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block(text, match.end())
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {n: numbers(values) for n, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    x0, x1 = axis[i], axis[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def lookup(table, variables, indices, point):
    """point maps variable names to values; the table's rows follow index_1."""
    axis_1 = indices["1"]
    axis_2 = indices.get("2", [0.0])
    rows = [table[i * len(axis_2):(i + 1) * len(axis_2)] for i in range(len(axis_1))]
    column = [interpolate(axis_2, row, point[variables["2"]]) if "2" in variables else row[0] for row in rows]
    return interpolate(axis_1, column, point[variables["1"]])


def transition(libraries, cell, pin, load):
    for path in libraries:
        text = read_text(path)
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
        if not match:
            continue
        known = templates(text)
        cell_text = block(text, match.end())
        pin_match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), cell_text)
        if not pin_match:
            sys.exit(f"operating_point: {cell} in {path} has no pin {pin}")
        pin_text = block(cell_text, pin_match.end())
        result = {}
        for edge in ("rise", "fall"):
            worst = None
            for found in re.finditer(r"\b%s_transition\s*\(\s*(\w+)\s*\)" % edge, pin_text):
                variables, indices = known[found.group(1)]
                body = block(pin_text, found.end())
                own = {n: numbers(values) for n, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
                indices = {**indices, **own}
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
                value = lookup(values, variables, indices,
                               {"input_net_transition": 0.0, "total_output_net_capacitance": load})
                worst = value if worst is None else max(worst, value)
            if worst is None:
                sys.exit(f"operating_point: {cell}/{pin} in {path} has no {edge}_transition table")
            result[edge] = worst
        return result, path
    sys.exit(f"operating_point: no library holds {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the corner's hand-off constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+", help="the corner's libraries")
    arguments = parser.parse_args()
    cell, pin, load = constraints(arguments.sdc)
    result, path = transition(arguments.libraries, cell, pin, load)
    with open(arguments.out, "w") as out:
        out.write(f"# {cell}/{pin} into {load:g} fF from an ideal edge, from {path}\n")
        out.write(f"transition {result['rise']:.2f} {result['fall']:.2f}\n")
        out.write(f"load {load:g}\n")
    print(open(arguments.out).read(), end="")


if __name__ == "__main__":
    main()
