#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_OR_VIA = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names(lyp_path, lyt_path):
    names = {}
    for entry in ElementTree.parse(lyp_path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if match and name.strip():
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(label.split())
    if lyt_path:
        text = open(lyt_path).read()
        for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(layer, datatype))
    return index


def texts(layout, index):
    found = set()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def xor_area(before, after, index_before, index_after, tile_um, threads):
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", before, before.top_cell().cell_index(), index_before)
    processor.input("b", after, after.top_cell().cell_index(), index_after)
    processor.output("o", difference)
    processor.dbu = before.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("xor")
    difference.merge()
    return difference.count(), difference.area() * before.dbu * before.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lyt")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile-um", type=float, default=40.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", metavar="LAYER/DATATYPE",
                        help="draw one square on this layer of the after layout before comparing")
    parser.add_argument("--same", action="store_true",
                        help="pass only when no layer differs, as for the same layout written twice")
    arguments = parser.parse_args()

    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"FAIL database units differ: {before.dbu} and {after.dbu}")
    if len(before.top_cells()) != 1 or len(after.top_cells()) != 1:
        sys.exit("FAIL each layout must have one top cell")
    if before.top_cell().name != after.top_cell().name:
        sys.exit(f"FAIL top cells differ: {before.top_cell().name} and {after.top_cell().name}")

    if arguments.plant:
        layer, datatype = (int(part) for part in arguments.plant.split("/"))
        centre = after.top_cell().bbox().center()
        side = int(round(1.0 / after.dbu))
        after.top_cell().shapes(layer_index(after, layer, datatype)).insert(
            db.Box(centre.x, centre.y, centre.x + side, centre.y + side))

    names = layer_names(arguments.lyp, arguments.lyt)
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    rows = []
    changed = []
    failures = []
    for layer, datatype in sorted(layers):
        index_before = layer_index(before, layer, datatype)
        index_after = layer_index(after, layer, datatype)
        count, area = xor_area(before, after, index_before, index_after, arguments.tile_um, arguments.threads)
        text_changes = len(texts(before, index_before) ^ texts(after, index_after))
        name = names.get((layer, datatype), "")
        differs = count > 0 or text_changes > 0
        rows.append((layer, datatype, name or "not in the kit's layer map", count, area, text_changes, differs))
        if differs:
            changed.append(f"{layer}/{datatype} {name or 'unnamed'}")
            if not METAL_OR_VIA.match(name.split(" ")[0] if name else ""):
                failures.append(f"{layer}/{datatype} {name or 'unnamed'}")

    with open(arguments.report, "w") as report:
        report.write(f"before {arguments.before}\nafter {arguments.after}\n")
        if arguments.plant:
            report.write(f"planted one square on {arguments.plant}\n")
        report.write(f"{'layer':>8}  {'name':<28} {'xor shapes':>10} {'xor um2':>10} {'texts':>6}  changed\n")
        for layer, datatype, name, count, area, text_changes, differs in rows:
            report.write(f"{layer:>5}/{datatype:<3} {name:<28} {count:>10} {area:>10.4f} {text_changes:>6}  "
                         f"{'yes' if differs else 'no'}\n")
        if arguments.same:
            verdict = (f"FAIL layers differ: {', '.join(changed)}" if changed
                       else f"PASS every layer the same: {len(rows)} layers")
        elif failures:
            verdict = "FAIL changed below the first metal or off the metal layers: " + ", ".join(failures)
        elif not changed:
            verdict = "FAIL no layer changed"
        else:
            verdict = "PASS changed layers: " + ", ".join(changed)
        report.write(verdict + "\n")
    print(open(arguments.report).read(), end="")
    return 1 if verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
