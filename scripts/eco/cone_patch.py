#!/usr/bin/env python3
"""Compute a functional ECO patch from the fan-in cones of chosen pins in two flat netlists."""
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            bus_body = group_body(body, bus.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
            pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


BRACES = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACES.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ValueError("unbalanced group")


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(expression.strip(), function, "eval")
    return names, code


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},;.:\[\]]|\d+", text)
    instances = {}
    ports = {}
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("input", "output", "inout"):
            direction = token
            index += 1
            width = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = (high, low)
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index]
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
                index += 1
            index += 1
            continue
        if token in ("module", "wire", "assign"):
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            index += 1
            continue
        cell = token
        name = unescape(tokens[index + 1])
        index += 3
        connections = {}
        while tokens[index] != ")":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                nets = []
                if tokens[index] == "{":
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            nets.append(net_name(tokens, index))
                            index += 3 if tokens[index + 1] == "[" else 0
                        index += 1
                    index += 1
                elif tokens[index] != ")":
                    nets.append(net_name(tokens, index))
                    index += 3 if tokens[index + 1] == "[" else 0
                    index += 1
                index += 1
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
            else:
                index += 1
        index += 2
        instances[name] = (cell, connections)
    return instances, ports


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def net_name(tokens, index):
    token = unescape(tokens[index])
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        return f"{token}[{tokens[index + 2]}]"
    return token


class Design:
    def __init__(self, path, library):
        self.instances, self.ports = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            pins = library.get(cell, {"pins": {}})["pins"]
            for pin, net in connections.items():
                direction = pins.get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def is_logic(self, instance):
        cell = self.instances[instance][0]
        entry = self.library.get(cell)
        return entry is not None and not entry["sequential"] and all(
            function for direction, function in entry["pins"].values() if direction == "output")


# SIGNATURES
def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Signatures:
    def __init__(self, design, compiled):
        self.design = design
        self.compiled = compiled
        self.values = {}
        self.cone = set()

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(top)
            if driver is None:
                raise SystemExit(f"cone_patch: net {top} has no driver")
            instance, pin = driver
            if instance == "" or not self.design.is_logic(instance):
                self.values[top] = self.leaf(top, instance, pin)
                stack.pop()
                continue
            cell, connections = self.design.instances[instance]
            inputs = self.inputs(cell, connections)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names, code = self.compiled[(cell, pin)]
            scope = {"MASK": MASK}
            for name in names:
                scope[name] = self.values[inputs[name]]
            self.values[top] = eval(code, scope) & MASK
            self.cone.add(instance)
            stack.pop()
        return self.values[net]

    def leaf(self, net, instance, pin):
        if instance == "":
            return leaf_value("port " + pin)
        cell = self.design.instances[instance][0]
        if cell.startswith("TIEHI"):
            return MASK
        if cell.startswith("TIELO"):
            return 0
        return leaf_value(f"{instance}/{pin}")

    def inputs(self, cell, connections):
        pins = self.design.library[cell]["pins"]
        return {pin: net for pin, net in connections.items() if pins.get(pin, ("input",))[0] != "output"}


def through_buffers(design, instance, pin):
    """Walk from a root pin back through single-load buffers, which pass the function unchanged."""
    net = design.instances[instance][1][pin]
    while True:
        driver = design.driver.get(net)
        if driver is None or driver[0] == "" or not design.is_logic(driver[0]):
            return instance, pin, net
        cell, connections = design.instances[driver[0]]
        function = design.library[cell]["pins"][driver[1]][1]
        if function.strip() != "A" or len(design.loads[net]) != 1:
            return instance, pin, net
        instance, pin = driver[0], "A"
        net = connections["A"]


# PROOFS
# Random patterns show a difference for certain, but equal patterns are only a candidate: two
# nets are taken as equal when the solver finds no input that tells them apart.
def smt_expression(function, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\d", function)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {parse_not()})"
        if token == "(":
            inner = parse_or()
            position += 1
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return inputs[token]

    return parse_or()


class Prover:
    def __init__(self, solver, work):
        self.solver = solver
        self.work = work
        self.count = 0

    def cone_text(self, design, signatures, net, tag, leaves, lines, done):
        stack = [net]
        while stack:
            top = stack[-1]
            if (tag, top) in done:
                stack.pop()
                continue
            instance, pin = design.driver[top]
            symbol = f"|{tag} {top}|"
            if instance == "" or not design.is_logic(instance):
                key = "port " + pin if instance == "" else f"{instance}/{pin}"
                cell = design.instances[instance][0] if instance else ""
                if cell.startswith("TIEHI"):
                    lines.append(f"(define-fun {symbol} () Bool true)")
                elif cell.startswith("TIELO"):
                    lines.append(f"(define-fun {symbol} () Bool false)")
                else:
                    leaves.add(key)
                    lines.append(f"(define-fun {symbol} () Bool |leaf {key}|)")
                done.add((tag, top))
                stack.pop()
                continue
            cell, connections = design.instances[instance]
            inputs = signatures.inputs(cell, connections)
            missing = [n for n in inputs.values() if (tag, n) not in done]
            if missing:
                stack.extend(missing)
                continue
            function = design.library[cell]["pins"][pin][1]
            symbols = {name: f"|{tag} {inputs[name]}|" for name in inputs}
            lines.append(f"(define-fun {symbol} () Bool {smt_expression(function, symbols)})")
            done.add((tag, top))
            stack.pop()

    def equal(self, first, second):
        """first and second are (design, signatures, net, tag); True when no input tells them apart."""
        lines = []
        leaves = set()
        done = set()
        for design, signatures, net, tag in (first, second):
            self.cone_text(design, signatures, net, tag, leaves, lines, done)
        header = [f"(declare-const |leaf {key}| Bool)" for key in sorted(leaves)]
        query = header + lines + [
            f"(assert (not (= |{first[3]} {first[2]}| |{second[3]} {second[2]}|)))", "(check-sat)"]
        self.count += 1
        path = f"{self.work}/query_{self.count}.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(query) + "\n")
        result = subprocess.run([self.solver, "-T:600", path], capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        raise SystemExit(f"cone_patch: the solver gave no answer on {path}: {result.stdout} {result.stderr}")


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the start database's netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--root", action="append", required=True,
                        help="INSTANCE/PIN, a pin whose fan-in cone is compared (regular expression on the instance)")
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names")
    parser.add_argument("--keep", action="append", default=[],
                        help="instances never removed (regular expression), such as spare cells that drive nothing")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--work", required=True, help="folder for the solver's queries")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        library.update(read_liberty(path))
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    compiled = {}
    for cell, entry in library.items():
        for pin, (direction, function) in entry["pins"].items():
            if direction == "output" and function:
                compiled[(cell, pin)] = compile_function(function)
    os.makedirs(arguments.work, exist_ok=True)
    prover = Prover(arguments.solver, arguments.work)

    roots = []
    for spec in arguments.root:
        pattern, pin = spec.rsplit("/", 1)
        matched = sorted(name for name in old.instances if re.fullmatch(pattern, name))
        if not matched:
            raise SystemExit(f"cone_patch: no instance matches {pattern}")
        for name in matched:
            if pin not in old.instances[name][1]:
                raise SystemExit(f"cone_patch: {name} has no pin {pin}")
            if name not in new.instances or pin not in new.instances[name][1]:
                raise SystemExit(f"cone_patch: the new netlist lacks {name}/{pin}")
            roots.append((name, pin))

    # CHANGED ROOTS
    old_signatures = Signatures(old, compiled)
    new_signatures = Signatures(new, compiled)
    changed = []
    for name, pin in roots:
        old_net = old.instances[name][1][pin]
        new_net = new.instances[name][1][pin]
        same = old_signatures.value(old_net) == new_signatures.value(new_net) and prover.equal(
            (old, old_signatures, old_net, "o"), (new, new_signatures, new_net, "n"))
        if not same:
            changed.append((name, pin))

    # Every net of the old cones can be reused, and every register and port output.
    available = defaultdict(list)
    for net, value in old_signatures.values.items():
        available[value].append(("o", net))

    added = []
    outputs_of = {}

    def old_leaf_net(instance, pin):
        if instance == "":
            return pin
        connections = old.instances.get(instance, (None, {}))[1]
        if pin not in connections:
            raise SystemExit(f"cone_patch: the old netlist lacks leaf {instance}/{pin}")
        return connections[pin]

    # The net nearest the root is tried first, so that the new cells take the buffered copies
    # (and the hold delay) that the old cells had.
    nearness = {}

    def near_root(old_net):
        depth = {old_net: 0}
        queue = [old_net]
        for net in queue:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "" or not old.is_logic(driver[0]):
                continue
            cell, connections = old.instances[driver[0]]
            for input_net in old_signatures.inputs(cell, connections).values():
                if input_net not in depth:
                    depth[input_net] = depth[net] + 1
                    queue.append(input_net)
        return depth

    # New cells are shared only among the roots of one instance, so that each group of new cells
    # can sit beside the pins it feeds.
    group = None

    def reusable(net, value):
        candidates = sorted((entry for entry in available.get(value, []) if entry[0] == "o" or entry[2] == group),
                            key=lambda entry: nearness.get(entry[1], 1 << 30) if entry[0] == "o" else -1)
        for kind, candidate, *_ in candidates:
            if kind == "o":
                if prover.equal((new, new_signatures, net, "n"), (old, old_signatures, candidate, "o")):
                    return candidate
            elif candidate == net or prover.equal((new, new_signatures, net, "n"),
                                                  (new, new_signatures, candidate, "n")):
                return outputs_of[(candidate, group)]
        return None

    def build(net):
        value = new_signatures.value(net)
        instance, pin = new.driver[net]
        if instance == "" or not new.is_logic(instance):
            return old_leaf_net(instance, pin)
        found = reusable(net, value)
        if found is not None:
            return found
        cell, connections = new.instances[instance]
        wiring = {}
        for input_pin, input_net in new_signatures.inputs(cell, connections).items():
            wiring[input_pin] = build(input_net)
        number = len(added)
        output_net = f"{arguments.prefix}_net_{number}"
        added.append((f"{arguments.prefix}_cell_{number}", cell, wiring, pin, output_net, instance))
        available[value].append(("n", net, group))
        outputs_of[(net, group)] = output_net
        return output_net

    reconnect = []
    for name, pin in changed:
        group = name
        nearness = near_root(old.instances[name][1][pin])
        target = build(new.instances[name][1][pin])
        load_instance, load_pin, old_net = through_buffers(old, name, pin)
        reconnect.append((load_instance, load_pin, old_net, target))

    # DEAD CELLS
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    removed = []
    kept = []
    dead_nets = []
    pending = []
    for load_instance, load_pin, old_net, target in reconnect:
        if old_net != target:
            load_count[old_net] -= 1
            pending.append(old_net)
    used = {net for entry in added for net in entry[2].values()} | {entry[3] for entry in reconnect}
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net in used:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "" or not old.is_logic(driver[0]):
            continue
        instance = driver[0]
        if instance in removed or instance in kept:
            continue
        if any(re.fullmatch(pattern, instance) for pattern in arguments.keep):
            kept.append(instance)
            continue
        cell, connections = old.instances[instance]
        outputs = [n for p, n in connections.items() if library[cell]["pins"][p][0] == "output"]
        if any(load_count.get(n, 0) > 0 or n in used for n in outputs):
            continue
        removed.append(instance)
        dead_nets.extend(outputs)
        for input_pin, input_net in old_signatures.inputs(cell, connections).items():
            load_count[input_net] -= 1
            pending.append(input_net)

    write_tcl(arguments.tcl, added, reconnect, removed, dead_nets)
    with open(arguments.report, "w") as handle:
        handle.write(f"roots {len(roots)}\n")
        handle.write(f"roots_changed {len(changed)}\n")
        handle.write(f"old_cone_cells {len(old_signatures.cone)}\n")
        handle.write(f"new_cone_cells {len(new_signatures.cone)}\n")
        handle.write(f"solver_queries {prover.count}\n")
        handle.write(f"cells_added {len(added)}\n")
        handle.write(f"cells_removed {len(removed)}\n")
        handle.write(f"cells_kept {len(kept)}\n")
        handle.write(f"pins_reconnected {len(reconnect)}\n")
        for name, pin in changed:
            handle.write(f"changed {name}/{pin}\n")
        for entry in added:
            handle.write(f"added {entry[0]} {entry[1]} from {entry[5]}\n")
        for instance, pin, old_net, target in reconnect:
            handle.write(f"reconnected {instance}/{pin} from {old_net} to {target}\n")
        for instance in removed:
            handle.write(f"removed {instance} {old.instances[instance][0]}\n")
        for instance in kept:
            handle.write(f"kept {instance} {old.instances[instance][0]}\n")
    print(f"cone_patch: {len(roots)} roots, {len(changed)} changed, {len(added)} cells to add, "
          f"{len(removed)} to remove, {len(reconnect)} pins to reconnect, {prover.count} solver queries")


def write_tcl(path, added, reconnect, removed, dead_nets):
    quote = lambda text: "{" + text + "}"
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco/cone_patch.py from the two netlists; not edited by hand.\n")
        handle.write("\n# NEW CELLS\n")
        for name, cell, wiring, pin, output_net, _ in added:
            handle.write(f"eco_add_cell {quote(name)} {cell} {quote(pin)} {quote(output_net)}")
            for input_pin, net in sorted(wiring.items()):
                handle.write(f" {quote(input_pin)} {quote(net)}")
            handle.write("\n")
        handle.write("\n# RECONNECTED PINS\n")
        for instance, pin, old_net, target in reconnect:
            handle.write(f"eco_reconnect {quote(instance)} {quote(pin)} {quote(old_net)} {quote(target)}\n")
        handle.write("\n# REMOVED CELLS\n")
        for instance in removed:
            handle.write(f"eco_remove_cell {quote(instance)}\n")
        for net in dead_nets:
            handle.write(f"eco_remove_net {quote(net)}\n")


if __name__ == "__main__":
    sys.exit(main())
