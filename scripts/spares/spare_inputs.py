import collections
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from trace_chains import INSTANCE, net_name, trace

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LEFS = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "*.lef")
TIE_KINDS = {"high": "tiehi", "low": "tielo"}
VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BUFFERS = ("BUF", "HB")
BUFFERS_AND_INVERTERS = ("BUF", "HB", "INV", "CKINV")

# The chain tracer's pin pattern skips the bus concatenations on the macros' pins. This one
# reads them, so that a spare output wired into a macro is seen.
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s]*)\s*\)")
DECLARATION = re.compile(r"(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class InputError(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def vt_of(master):
    match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
    if not match:
        raise InputError(f"no Vt suffix on master {master}")
    return VT_BY_SUFFIX[match.group(1)]


# PLAN
class Plan:
    def __init__(self):
        self.cells = collections.OrderedDict()  # kind to (master, count, tie)
        self.areas = collections.OrderedDict()  # area to (groups, unit, clocks)

    def tie_kinds(self):
        return {kind for kind, (_, _, tie) in self.cells.items() if tie == "-"}

    def gate_kinds(self):
        return {kind for kind in self.cells if kind != "flop" and kind not in self.tie_kinds()}


def read_plan(path):
    plan = Plan()
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "cell" and len(words) == 5:
                _, kind, master, count, tie = words
                if not count.isdigit() or int(count) < 1 or tie not in ("high", "low", "-") or kind in plan.cells:
                    raise InputError(f"{where}: cannot parse: {line.strip()}")
                plan.cells[kind] = (master, int(count), tie)
            elif words[0] == "area" and len(words) == 5:
                _, area, groups, unit, clocks = words
                if not groups.isdigit() or area in plan.areas:
                    raise InputError(f"{where}: cannot parse: {line.strip()}")
                plan.areas[area] = (int(groups), unit, clocks.split(","))
            else:
                raise InputError(f"{where}: cannot parse: {line.strip()}")
    if not plan.cells or not plan.areas:
        raise InputError(f"{path}: no cell or no area lines")
    if "flop" not in plan.cells:
        raise InputError(f"{path}: no flop kind")
    for tie in {tie for _, _, tie in plan.cells.values() if tie != "-"}:
        if TIE_KINDS[tie] not in plan.tie_kinds():
            raise InputError(f"{path}: inputs tied {tie} but no {TIE_KINDS[tie]} cell")
    flops = plan.cells["flop"][1]
    for area, (_, _, clocks) in plan.areas.items():
        if len(clocks) != flops:
            raise InputError(f"{path}: area {area} gives {len(clocks)} flop clocks for {flops} flops")
    return plan


# INSERTION RECORD
class Record:
    def __init__(self):
        self.groups = collections.OrderedDict()  # group to (area, x_um, y_um)
        self.spares = []
        self.repeated_groups = []


def read_record(path):
    record = Record()
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "group" and len(words) == 5:
                    group = words[1]
                    if group in record.groups:
                        record.repeated_groups.append(group)
                    record.groups[group] = (words[2], float(words[3]), float(words[4]))
                    continue
                if words[0] == "spare" and len(words) == 9:
                    _, group, kind, index, name, master, x, y, orient = words
                    record.spares.append({"group": group, "kind": kind, "index": index, "name": name,
                                          "master": master, "x": int(x), "y": int(y), "orient": orient})
                    continue
            except ValueError:
                pass
            raise InputError(f"{path}:{number}: cannot parse: {line.strip()}")
    if not record.groups or not record.spares:
        raise InputError(f"{path}: no group or no spare lines")
    return record


def group_number(group):
    digits = group[1:] if group.startswith("g") else group
    return int(digits) if digits.isdigit() else None


def expected_name(spare, tie_kinds):
    number = group_number(spare["group"])
    if number is None:
        return None
    if spare["kind"] in tie_kinds:
        return f"spare_g{number:02d}_{spare['kind']}"
    return f"spare_g{number:02d}_{spare['kind']}_{spare['index']}"


# DEF COMPONENTS
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}  # name to (master, status, x, y, orient)


def read_def(path):
    layout = Layout()
    declared = None
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                parse_component(statement, layout, f"{path}:{number}")
                statement = []
    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if statement or len(layout.components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(layout.components)} read")
    return layout


def parse_component(words, layout, where):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{where}: cannot parse component: {' '.join(words)[:100]}")
    name = words[1].replace("\\", "")
    status, x, y, orient = "UNPLACED", None, None, None
    for position, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[position - 1] == "+":
            try:
                if words[position + 1] != "(" or words[position + 4] != ")":
                    raise ValueError
                status, x, y, orient = word, int(words[position + 2]), int(words[position + 3]), words[position + 5]
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot parse location of {name}")
    if name in layout.components:
        raise InputError(f"{where}: component {name} given twice")
    layout.components[name] = (words[2], status, x, y, orient)


# PIN DIRECTIONS
def read_pin_directions(patterns):
    """Return {master: {pin: direction}} for the signal pins of every LEF macro."""
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise InputError(f"no LEF files in {' '.join(patterns)}")
    directions = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    directions[macro][pin] = words[1]
                elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif macro and words[:1] == ["END"] and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    for pins in directions.values():
        for pin, direction in list(pins.items()):
            if "[" in pin:
                pins.setdefault(pin.split("[")[0], direction)
    return directions


# NETLIST
class Netlist:
    def __init__(self):
        self.instances = {}  # name to (cell, {pin: net or [nets]})
        self.ports = {}  # net to direction
        self.port_widths = {}
        self.drivers = collections.defaultdict(list)  # net to [(instance, cell, pin)], instance None for a port
        self.loads = collections.defaultdict(list)

    def single_drivers(self):
        """{net: (instance, cell, pin)} of the cell drivers, as the chain tracer takes them."""
        return {net: ends[0] for net, ends in self.drivers.items() if ends[0][0] is not None}


def pin_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return net_name(text)


def read_netlist(path, directions, top="dcmp"):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module {top}")
    netlist = Netlist()
    statements = body.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            raise InputError(f"{path}: assignments are not read: {statement[:80]}")
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, bus, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                if bus:
                    netlist.port_widths[name] = abs(int(high) - int(low)) + 1
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{name}[{bit}]"] = direction
                else:
                    netlist.port_widths[name] = 1
                    netlist.ports[name] = direction
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: cannot parse statement: {statement[:80]}")
        cell, name, pins_text = match.groups()
        name = net_name(name)
        if PIN.sub("", pins_text).strip(" \t\n,"):
            raise InputError(f"{path}: cannot parse the pins of {name}")
        pins = {}
        for pin, nets in PIN.findall(pins_text):
            if pin in pins:
                raise InputError(f"{path}: pin {pin} of {name} given twice")
            pins[pin] = pin_nets(nets)
        if name in netlist.instances:
            raise InputError(f"{path}: instance {name} given twice")
        netlist.instances[name] = (cell, pins)
        if cell not in directions:
            raise InputError(f"{path}: no LEF pin directions for {cell} ({name})")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise InputError(f"{path}: {cell} has no signal pin {pin} ({name})")
            ends = netlist.drivers if direction == "OUTPUT" else netlist.loads
            for net in nets if isinstance(nets, list) else [nets]:
                if net:
                    ends[net].append((name, cell, pin))
    for net, direction in netlist.ports.items():
        ends = netlist.drivers if direction == "input" else netlist.loads
        ends[net].append((None, "port", net))
    if not netlist.instances:
        raise InputError(f"{path}: no instances in module {top}")
    return netlist


# TRACING
def trace_back(netlist, net, passing, limit=64):
    """Follow a net back through cells whose names start with passing; return (kind, end, path)."""
    path = []
    for _ in range(limit):
        ends = netlist.drivers.get(net, [])
        if len(ends) != 1:
            return ("undriven" if not ends else "multiple", net, path)
        instance, cell, pin = ends[0]
        if instance is None:
            return ("port", net, path)
        if not cell.startswith(passing):
            return ("cell", (instance, cell, pin), path)
        path.append(instance)
        net = netlist.instances[instance][1].get("A", "")
    return ("deep", net, path)


def trace_forward(netlist, net, passing, limit=64):
    """Follow a net forward through cells whose names start with passing; return the other loads."""
    reached = []
    nets = [net]
    for _ in range(limit):
        following = []
        for current in nets:
            for instance, cell, pin in netlist.loads.get(current, []):
                if instance is not None and cell.startswith(passing) and pin == "A":
                    following.append(netlist.instances[instance][1].get("Y", ""))
                else:
                    reached.append((instance, cell, pin))
        nets = [current for current in following if current]
        if not nets:
            return reached
    reached.append((None, "deep", net))
    return reached


def trace_all_chains(netlist):
    """Return [(chain, flops from scan_in on, domains, error)] for every scan_in bit."""
    drivers = netlist.single_drivers()
    cache = {}
    chains = []
    for chain in range(netlist.port_widths.get("scan_in", 0)):
        order = []
        try:
            _, _, domains = trace(chain, drivers, netlist.instances, cache, order)
            chains.append((chain, list(reversed(order)), domains, None))
        except (ValueError, KeyError) as error:
            chains.append((chain, list(reversed(order)), set(), str(error)))
    return chains
