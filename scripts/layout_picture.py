import argparse
import collections
import re
import struct
import zlib

import numpy

# COLOURS
UNIT_COLOURS = {
    "u_parser": (230, 159, 0),
    "u_literal": (86, 180, 233),
    "u_copier": (0, 158, 115),
    "u_assembler": (204, 121, 167),
    "u_jobctl": (240, 228, 66),
    "u_check": (213, 94, 0),
}
TOP_COLOUR = (150, 150, 150)
CLOCK_COLOUR = (255, 255, 255)
SPARE_COLOUR = (255, 40, 40)
SPARE_EDGE = (255, 255, 255)
BACKGROUND = (24, 24, 24)
CORE_COLOUR = (48, 48, 48)
MACRO_FILL = (92, 92, 110)
MACRO_EDGE = (210, 210, 230)

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Nets with many pins (clocks, resets, scan enable) say nothing about where a gate belongs.
MAX_NET_PINS = 40


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    core = None
    components = {}
    nets = []
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = [value / units for value in numbers[:4]]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x = float(words[3]) / units
                    y = float(words[4]) / units
                    end = x + float(words[7]) * float(words[11]) / units
                    if core is None:
                        core = [x, y, end, y]
                    core = [min(core[0], x), min(core[1], y), max(core[2], end), max(core[3], y)]
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement = pending
            pending = ""
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), float(match.group(3)) / units,
                                        float(match.group(4)) / units, match.group(5))
            else:
                pins = [pin.replace("\\", "") for pin in re.findall(r"\( (\S+) \S+ \)", statement.split("+")[0])]
                nets.append([pin for pin in pins if pin != "PIN"])
    return die, core, components, nets


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNIT_COLOURS else None


def label_cells(components, nets):
    labels = {}
    for name in components:
        unit = unit_of(name)
        if unit:
            labels[name] = unit
    neighbours = collections.defaultdict(list)
    for pins in nets:
        if len(pins) > MAX_NET_PINS:
            continue
        for pin in pins:
            neighbours[pin].extend(other for other in pins if other != pin)

    # GATES TAKE THEIR NEIGHBOURS' UNIT
    # Synthesis flattens the hierarchy, so only registers and macros keep their unit in their
    # names. Each other cell takes the unit that most of its labelled neighbours have.
    for _ in range(30):
        found = {}
        for name in components:
            if name in labels:
                continue
            votes = collections.Counter(labels[other] for other in neighbours.get(name, ()) if other in labels)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
    return labels


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--width", type=int, default=560)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dim", action="store_true", help="cells at half brightness, so that the spares stand out")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    die, core, components, nets = read_def(arguments.def_path)
    if die is None or not components:
        raise SystemExit("layout_picture: no die area or no components in " + arguments.def_path)
    labels = label_cells(components, nets)

    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int(round((x1 - die[0]) * scale)))
        top = height - max(1, int(round((y1 - die[1]) * scale)))
        bottom = height - int((y0 - die[1]) * scale)
        return max(top, 0), min(bottom, height), max(left, 0), min(right, arguments.width)

    if core:
        top, bottom, left, right = box(core[0], core[1], core[2], core[3] + 0.27)
        image[top:bottom, left:right] = CORE_COLOUR

    # CELLS
    missing = set()
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if SKIPPED_MASTERS.match(master) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        if name.startswith("spare_"):
            counts["spare"] += 1
            continue
        if name.startswith("clkbuf") or name.startswith("clkload"):
            colour = CLOCK_COLOUR
            counts["clock tree"] += 1
        else:
            unit = labels.get(name)
            colour = UNIT_COLOURS[unit] if unit else TOP_COLOUR
            counts[unit or "top and unassigned"] += 1
        if arguments.dim:
            colour = tuple(value // 2 for value in colour)
        top, bottom, left, right = box(x, y, x + width, y + cell_height)
        image[top:bottom, left:right] = colour
    if missing:
        raise SystemExit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))

    # MACROS
    for name, (master, x, y, orient) in components.items():
        if not master.startswith("fakeram"):
            continue
        width, macro_height = sizes[master]
        top, bottom, left, right = box(x, y, x + width, y + macro_height)
        image[top:bottom, left:right] = MACRO_FILL
        image[top:bottom, left] = MACRO_EDGE
        image[top:bottom, right - 1] = MACRO_EDGE
        image[top, left:right] = MACRO_EDGE
        image[bottom - 1, left:right] = MACRO_EDGE

    # SPARE GROUPS
    # A group covers a few um, so it is drawn at least 6 pixels wide with a light edge.
    groups = {}
    for name, (master, x, y, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        width, cell_height = sizes[master]
        group = name.split("_")[1]
        x0, y0, x1, y1 = groups.get(group, (x, y, x + width, y + cell_height))
        groups[group] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + cell_height))
    for x0, y0, x1, y1 in groups.values():
        top, bottom, left, right = box(x0, y0, x1, y1)
        middle_row, middle_column = (top + bottom) // 2, (left + right) // 2
        top, bottom = max(min(top, middle_row - 3), 0), min(max(bottom, middle_row + 3), height)
        left, right = max(min(left, middle_column - 3), 0), min(max(right, middle_column + 3), arguments.width)
        image[top:bottom, left:right] = SPARE_EDGE
        image[top + 1:bottom - 1, left + 1:right - 1] = SPARE_COLOUR
    if groups:
        counts["spare groups"] = len(groups)

    write_png(arguments.out, image)
    for group, count in sorted(counts.items()):
        print(f"{group}: {count}" if group == "spare groups" else f"{group}: {count} cells")


if __name__ == "__main__":
    main()
