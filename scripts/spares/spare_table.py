#!/usr/bin/env python3
import argparse
import os
import sys

from spare_inputs import (BUFFERS_AND_INVERTERS, DEFAULT_LEFS, InputError, read_def, read_netlist,
                          read_pin_directions, read_plan, read_record, trace_all_chains, trace_back, vt_of)

COLUMNS = ("group", "area", "group_x_um", "group_y_um", "cell", "master", "kind", "vt", "x_um", "y_um",
           "orientation", "clock", "chain", "position")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off table of spare cells from a netlist and DEF.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", help="LEF files or patterns for pin directions")
    parser.add_argument("--out", required=True, help="tab-separated, or comma-separated for a .csv name")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        record = read_record(arguments.record)
        directions = read_pin_directions(arguments.lef or [DEFAULT_LEFS])
        netlist = read_netlist(arguments.netlist, directions)
        layout = read_def(arguments.def_path)
        vts = {spare["name"]: vt_of(spare["master"]) for spare in record.spares}
    except InputError as error:
        sys.exit(f"spare table: cannot read its inputs: {error}")

    # FLOPS IN THE CHAINS
    chain_of = {}
    for chain, flops, _, error in trace_all_chains(netlist):
        if error:
            sys.exit(f"spare table: chain {chain} cannot be traced: {error}")
        for position, flop in enumerate(flops, 1):
            chain_of[flop] = (chain, position)

    # ROWS
    kind_order = {kind: position for position, kind in enumerate(plan.cells)}
    spares = sorted(record.spares, key=lambda spare: (spare["group"], kind_order.get(spare["kind"], len(kind_order)),
                                                     spare["index"]))
    rows = []
    missing = []
    scale = layout.units
    for spare in spares:
        name = spare["name"]
        component = layout.components.get(name)
        instance = netlist.instances.get(name)
        if component is None or component[2] is None or instance is None:
            missing.append(f"{name} is not placed in the DEF or not in the netlist")
            continue
        master, _, x, y, orient = component
        clock = chain = position = "-"
        if spare["kind"] == "flop":
            kind, end, _ = trace_back(netlist, instance[1].get("CLK", ""), BUFFERS_AND_INVERTERS)
            if kind != "port" or name not in chain_of:
                missing.append(f"{name} has no clock port or no scan chain")
                continue
            clock = end
            chain, position = chain_of[name]
        area, group_x, group_y = record.groups.get(spare["group"], ("-", 0.0, 0.0))
        rows.append((spare["group"], area, f"{group_x:.3f}", f"{group_y:.3f}", name, master, spare["kind"], vts[name],
                     f"{x / scale:.3f}", f"{y / scale:.3f}", orient, clock, str(chain), str(position)))
    if missing:
        sys.exit("spare table: " + "\n  ".join([f"{len(missing)} spares left out, not written"] + missing))

    # TABLE
    separator = "," if arguments.out.endswith(".csv") else "\t"
    header = [
        f"# dcmp spare cells, written by make spare-table from {os.path.basename(arguments.netlist)} "
        f"and {os.path.basename(arguments.def_path)}",
        "# x_um and y_um give the cell origin (lower left corner) and group_x_um and group_y_um the group centre",
        "# chain is the index i of scan_in[i] and scan_out[i], position counts the flops from scan_in[i] on, from 1",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(separator.join(COLUMNS) + "\n")
        for row in rows:
            handle.write(separator.join(row) + "\n")
    print(f"spare table: {len(rows)} cells in {len(record.groups)} groups written to {arguments.out}")


if __name__ == "__main__":
    main()
