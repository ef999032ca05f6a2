#!/usr/bin/env python3
import argparse
import collections
import sys

from spare_inputs import (BUFFERS, BUFFERS_AND_INVERTERS, DEFAULT_LEFS, TIE_KINDS, InputError, expected_name,
                          group_number, read_def, read_netlist, read_pin_directions, read_plan, read_record,
                          trace_all_chains, trace_back, trace_forward)

SHOWN = 20


def endpoint(end):
    instance, cell, pin = end
    return f"port {pin}" if instance is None else f"{instance}/{pin}"


def tie_problem(netlist, net, tie, pin_label):
    """Return a problem if net is not driven by the tie cell alone, else None."""
    if not net:
        return f"{pin_label} unconnected"
    drivers = netlist.drivers.get(net, [])
    if [end[0] for end in drivers] != [tie]:
        found = ", ".join(endpoint(end) for end in drivers) or "nothing"
        return f"{pin_label} on net {net} driven by {found}, not {tie}"
    return None


# GROUPS
def check_groups(plan, record):
    problems = []
    tie_kinds = plan.tie_kinds()
    for group in record.repeated_groups:
        problems.append(f"group {group} given twice")

    by_area = collections.Counter(area for area, _, _ in record.groups.values())
    for area, (groups, _, _) in plan.areas.items():
        if by_area[area] != groups:
            problems.append(f"area {area} has {by_area[area]} groups, the plan {groups}")
    for area in sorted(set(by_area) - set(plan.areas)):
        problems.append(f"area {area} is not in the plan")
    planned = sum(groups for groups, _, _ in plan.areas.values())
    if len(record.groups) != planned:
        problems.append(f"{len(record.groups)} groups, the plan {planned}")

    contents = collections.defaultdict(list)
    names = collections.Counter()
    for spare in record.spares:
        names[spare["name"]] += 1
        if spare["group"] not in record.groups:
            problems.append(f"{spare['name']} is in group {spare['group']}, which has no group line")
        elif group_number(spare["group"]) is None:
            problems.append(f"group {spare['group']} is not numbered")
        contents[spare["group"]].append(spare)
        if spare["kind"] not in plan.cells:
            problems.append(f"{spare['name']} has kind {spare['kind']}, not in the plan")
            continue
        master = plan.cells[spare["kind"]][0]
        if spare["master"] != master:
            problems.append(f"{spare['name']} is {spare['master']}, the plan {master}")
        name = expected_name(spare, tie_kinds)
        if name is not None and spare["name"] != name:
            problems.append(f"{spare['name']} should be named {name}")
    for name, count in names.items():
        if count > 1:
            problems.append(f"{name} recorded {count} times")

    for group in record.groups:
        kinds = collections.defaultdict(list)
        for spare in contents[group]:
            kinds[spare["kind"]].append(spare["index"])
        for kind, (_, count, _) in plan.cells.items():
            indices = kinds.get(kind, [])
            if len(indices) != count:
                problems.append(f"group {group} holds {len(indices)} {kind}, the plan {count}")
            elif kind not in tie_kinds and sorted(indices) != sorted(str(index) for index in range(count)):
                problems.append(f"group {group} numbers its {kind} cells {' '.join(sorted(indices))}")

    cells = sum(count for _, count, _ in plan.cells.values())
    summary = f"{len(record.groups)} groups of {cells} cells, " + ", ".join(
        f"{area} {by_area[area]}" for area in plan.areas)
    return "groups", problems, summary, []


# PLACEMENT
def check_placed(record, netlist, layout):
    problems = []
    recorded = {spare["name"] for spare in record.spares}
    for spare in record.spares:
        name = spare["name"]
        component = layout.components.get(name)
        if component is None:
            problems.append(f"{name} is not in the DEF")
        else:
            master, status, x, y, orient = component
            if status != "FIXED":
                problems.append(f"{name} is {status}, not FIXED")
            if master != spare["master"]:
                problems.append(f"{name} is {master} in the DEF, {spare['master']} when inserted")
            if (x, y, orient) != (spare["x"], spare["y"], spare["orient"]):
                problems.append(f"{name} is at ({x} {y}) {orient} in the DEF, "
                                f"({spare['x']} {spare['y']}) {spare['orient']} when inserted")
        instance = netlist.instances.get(name)
        if instance is None:
            problems.append(f"{name} is not in the netlist")
        elif instance[0] != spare["master"]:
            problems.append(f"{name} is {instance[0]} in the netlist, {spare['master']} when inserted")
    for name in sorted(name for name in layout.components if name.startswith("spare_") and name not in recorded):
        problems.append(f"{name} in the DEF is not in the record")
    for name in sorted(name for name in netlist.instances if name.startswith("spare_") and name not in recorded):
        problems.append(f"{name} in the netlist is not in the record")
    summary = f"{len(record.spares)} spares fixed with the master, site and orientation of the record"
    return "placed", problems, summary, []


# SPARE GATES AND TIE CELLS
def group_ties(record):
    ties = collections.defaultdict(dict)
    for spare in record.spares:
        if spare["kind"] in TIE_KINDS.values():
            ties[spare["group"]][spare["kind"]] = spare["name"]
    return ties


def check_gates(plan, record, netlist, directions):
    problems = []
    ties = group_ties(record)
    gate_kinds = plan.gate_kinds()
    members = {spare["name"]: spare for spare in record.spares}
    gates = 0
    for spare in record.spares:
        name = spare["name"]
        if spare["kind"] not in gate_kinds or name not in netlist.instances:
            continue
        gates += 1
        cell, pins = netlist.instances[name]
        tie = ties[spare["group"]].get(TIE_KINDS[plan.cells[spare["kind"]][2]], "no tie cell")
        for pin, direction in sorted(directions[cell].items()):
            if "[" in pin:
                continue
            net = pins.get(pin, "")
            if direction == "INPUT":
                problem = tie_problem(netlist, net, tie, f"input {pin}")
                if problem:
                    problems.append(f"{name} {problem}")
            elif net:
                loads = netlist.loads.get(net, [])
                if loads:
                    problems.append(f"{name} output {pin} drives " + ", ".join(endpoint(end) for end in loads))
                if len(netlist.drivers.get(net, [])) > 1:
                    problems.append(f"{name} output {pin} shares net {net} with another driver")

    # A tie cell may drive only its own group's spare gate inputs and spare flop D pins.
    for spare in record.spares:
        name = spare["name"]
        if spare["kind"] not in plan.tie_kinds() or name not in netlist.instances:
            continue
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if directions[cell].get(pin) != "OUTPUT" or not net:
                continue
            for end in netlist.loads.get(net, []):
                instance, load_cell, load_pin = end
                load = members.get(instance)
                allowed = load is not None and load["group"] == spare["group"] and (
                    (load["kind"] in gate_kinds and directions[load_cell].get(load_pin) == "INPUT")
                    or (load["kind"] == "flop" and load_pin == "D"))
                if not allowed:
                    problems.append(f"{name} drives {endpoint(end)}, not an input of its own group's spares")
    summary = f"{gates} spare gates with every input on their group's tie cell and no load"
    return "gates", problems, summary, []


# SPARE FLOPS
def check_flop(spare, plan, record, netlist, ties, chain_of, chain_domains):
    name = spare["name"]
    problems = []
    cell, pins = netlist.instances[name]
    area = record.groups.get(spare["group"], ("",))[0]
    clocks = plan.areas.get(area, (0, "", []))[2]
    if not spare["index"].isdigit() or int(spare["index"]) >= len(clocks):
        return [f"{name} has no planned clock"], None
    clock = clocks[int(spare["index"])]

    tie = ties[spare["group"]].get(TIE_KINDS[plan.cells["flop"][2]], "no tie cell")
    problem = tie_problem(netlist, pins.get("D", ""), tie, "D")
    if problem:
        problems.append(f"{name} {problem}")

    # Repair builds the scan enable tree from inverter pairs as well as buffers, so an even number
    # of inverters is accepted. Every scan flop of release 1.2's final netlist has 6 to 16 stages.
    kind, end, path = trace_back(netlist, pins.get("SE", ""), BUFFERS_AND_INVERTERS)
    inverters = sum(1 for stage in path if not netlist.instances[stage][0].startswith(BUFFERS))
    if (kind, end) != ("port", "scan_en"):
        problems.append(f"{name} SE does not come from scan_en through buffers ({describe(kind, end)})")
    elif inverters % 2:
        problems.append(f"{name} SE comes from scan_en through an odd number of inverters ({inverters})")

    kind, end, path = trace_back(netlist, pins.get("CLK", ""), BUFFERS_AND_INVERTERS)
    if kind == "cell" and end[1].startswith("ICG"):
        problems.append(f"{name} CLK passes the clock gate {end[0]}")
    elif (kind, end) != ("port", clock):
        problems.append(f"{name} CLK does not come from {clock} on an ungated branch ({describe(kind, end)})")

    kind, end, path = trace_back(netlist, pins.get("SI", ""), BUFFERS_AND_INVERTERS)
    scan_input = kind == "port" and end.startswith("scan_in[")
    scan_input |= kind == "cell" and end[1].startswith("SDF") and end[2] == "QN" and end[0] != name
    if not scan_input:
        problems.append(f"{name} SI is not driven by a scan flop or scan_in ({describe(kind, end)})")

    reached = trace_forward(netlist, pins.get("QN", ""), BUFFERS_AND_INVERTERS) if pins.get("QN") else []
    scan_loads = [end for end in reached if (end[0] is None and end[2].startswith("scan_out["))
                  or (end[0] is not None and end[1].startswith("SDF") and end[2] == "SI" and end[0] != name)]
    others = [end for end in reached if end not in scan_loads]
    if len(scan_loads) != 1 or others:
        found = ", ".join(endpoint(end) for end in reached) or "nothing"
        problems.append(f"{name} QN reaches {found}, not one scan input or scan_out")

    place = chain_of.get(name)
    if place is None:
        problems.append(f"{name} is on no scan chain")
    elif chain_domains[place[0]] == {"untraced"}:
        problems.append(f"{name} is on chain {place[0]}, which cannot be traced")
    elif chain_domains[place[0]] != {clock}:
        domains = "+".join(sorted(chain_domains[place[0]])) or "unknown"
        problems.append(f"{name} is on chain {place[0]} of {domains}, the plan {clock}")
    return problems, clock


def describe(kind, end):
    if kind == "cell":
        return f"reaches {end[1]} {end[0]} pin {end[2]}"
    if kind == "port":
        return f"reaches port {end}"
    return {"undriven": f"net {end} has no driver", "multiple": f"net {end} has several drivers",
            "deep": f"more than 64 stages, at net {end}"}[kind] if end else "unconnected"


def check_flops(plan, record, netlist, chains):
    problems = []
    ties = group_ties(record)
    chain_of = {}
    chain_domains = {}
    for chain, flops, domains, error in chains:
        chain_domains[chain] = {"untraced"} if error else domains
        for position, flop in enumerate(flops, 1):
            chain_of[flop] = (chain, position)
    clocks = collections.Counter()
    for spare in record.spares:
        if spare["kind"] != "flop" or spare["name"] not in netlist.instances:
            continue
        flop_problems, clock = check_flop(spare, plan, record, netlist, ties, chain_of, chain_domains)
        problems.extend(flop_problems)
        clocks[clock] += 1
    total = sum(clocks.values())
    summary = f"{total} spare flops with D tied, SE on scan_en, an ungated clock and a place in their domain's chain"
    notes = [f"spare flops on {clock}: {count}" for clock, count in sorted(clocks.items()) if clock]
    if total == 0:
        problems.append("no spare flop in the netlist")
    return "flops", problems, summary, notes


# SCAN CHAINS
def check_chains(netlist, chains, spare_names, limit):
    problems = []
    notes = []
    if not chains:
        problems.append("the netlist has no scan_in port")
    for chain, flops, domains, error in chains:
        if error:
            problems.append(f"chain {chain} cannot be traced: {error}")
            continue
        spares = sum(1 for flop in flops if flop in spare_names)
        domain = "+".join(sorted(domains))
        notes.append(f"chain {chain:2d} length {len(flops):5d} domain {domain} spares {spares}")
        if len(flops) > limit:
            problems.append(f"chain {chain} holds {len(flops)} flops, over {limit}")
        if len(domains) != 1 or "unknown" in domains:
            problems.append(f"chain {chain} has clock domains {domain}")
    lengths = [len(flops) for _, flops, _, error in chains if not error]
    summary = f"{len(chains)} chains traced, longest {max(lengths, default=0)} flops against {limit}"
    return "chains", problems, summary, notes


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a netlist and DEF against the plan "
                                                 "and the insertion record.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", help="LEF files or patterns for pin directions")
    parser.add_argument("--chain-limit", type=int, default=1200)
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        record = read_record(arguments.record)
        directions = read_pin_directions(arguments.lef or [DEFAULT_LEFS])
        netlist = read_netlist(arguments.netlist, directions)
        layout = read_def(arguments.def_path)
    except InputError as error:
        print(f"spare check: cannot read its inputs: {error}")
        sys.exit(2)

    # CHECKS
    chains = trace_all_chains(netlist)
    spare_names = {spare["name"] for spare in record.spares}
    items = [
        check_groups(plan, record),
        check_placed(record, netlist, layout),
        check_gates(plan, record, netlist, directions),
        check_flops(plan, record, netlist, chains),
        check_chains(netlist, chains, spare_names, arguments.chain_limit),
    ]

    # REPORT
    lines = [f"netlist {arguments.netlist}", f"def {arguments.def_path}", f"record {arguments.record}"]
    shown = list(lines)
    failed = 0
    for name, problems, summary, notes in items:
        if problems:
            failed += 1
            more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
            head = f"FAIL {name}: {problems[0]}{more}"
            details = [f"  {problem}" for problem in problems]
        else:
            head = f"PASS {name}: {summary}"
            details = []
        notes = [f"  {note}" for note in notes]
        lines += [head] + details + notes
        shown += [head] + details[:SHOWN] + ([f"  ... {len(details) - SHOWN} more in the report"]
                                            if len(details) > SHOWN and arguments.report else details[SHOWN:]) + notes
    closing = f"spare check: {len(items) - failed} passed, {failed} failed"
    lines.append(closing)
    shown.append(closing)
    print("\n".join(shown))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
