#!/usr/bin/env python3
"""Assignment of the cells of a metal-only ECO plan to spare cells of the routed database.

The plan (eco/cones.py --json) names each new cell by its master in the spare types. Each register's
clock gate takes the spare clock gates of as many islands as its registers need, eight registers to an
island, and each register a spare flop behind one of them. Every other cell takes a spare of its master,
or of a stronger drive of the same function, in the island nearest the place that its connections pull it
to. Places come from a few rounds of averaging over the cell's neighbours, with cells of the database
fixed where they stand and assigned spares fixed in their islands.
"""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(.+)$")
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
# plan masters and the spare masters that can stand for them, in order of preference
STANDS_FOR = {
    "sg13g2_dfrbpq_1": [FLOP],
    "sg13g2_slgcp_1": [GATE],
    "sg13g2_inv_1": ["sg13g2_inv_1", "sg13g2_inv_2"],
    "sg13g2_buf_1": ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4"],
    "sg13g2_buf_2": ["sg13g2_buf_2", "sg13g2_buf_4"],
}
# one flop of each island stays unused, so that the island's tie-high cell,
# which holds the reset of the unused flops, keeps a load
FLOPS_PER_ISLAND = 7
# a two-input gate and the gate whose output is its complement
COMPLEMENT = {
    "sg13g2_nand2_1": "sg13g2_and2_1", "sg13g2_and2_1": "sg13g2_nand2_1",
    "sg13g2_nor2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_nor2_1",
    "sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1",
}
SUBSTITUTE_PENALTY_UM = 50


def reference_parts(reference):
    # "pin {name} PIN", "new {name} PIN", "port {name}", "clock port {name}", "const 0"
    found = re.match(r"^(clock )?(pin|new|port|const)\s*(?:\{(.*?)\}|(\S+))?\s*(\S+)?$", reference)
    if not found:
        sys.exit(f"unreadable reference {reference}")
    clock, kind, braced, bare, pin = found.groups()
    return bool(clock), kind, braced if braced is not None else bare, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="plan JSON of eco/cones.py")
    parser.add_argument("--cells", required=True, help="instance, master and centre per line, of the start database")
    parser.add_argument("--islands", required=True, help="island number and outline per line, in um")
    parser.add_argument("--tcl", required=True, help="assignment to write, as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--critical", help="cells of the start database with little setup slack, name and slack in ns per line")
    arguments = parser.parse_args()

    plan = json.load(open(arguments.plan))
    place = {}
    spares = defaultdict(lambda: defaultdict(list))
    for line in open(arguments.cells):
        name, master, x, y = line.split()
        place[name] = (float(x), float(y))
        found = SPARE.match(name)
        if found:
            spares[int(found.group(1))][master].append(name)
    islands = {}
    for line in open(arguments.islands):
        fields = line.split()
        x_low, y_low, x_high, y_high = map(float, fields[1:5])
        islands[int(fields[0])] = ((x_low + x_high) / 2, (y_low + y_high) / 2)
    for island in spares:
        for master in spares[island]:
            spares[island][master].sort(key=lambda name: [int(part) if part.isdigit() else part
                                                          for part in re.split(r"(\d+)", name)])
    held = {island: {master: len(names) for master, names in masters.items()} for island, masters in spares.items()}

    cells = {cell["name"]: cell for cell in plan["cells"]}
    for cell in cells.values():
        if cell["type"] not in STANDS_FOR and not any(cell["type"] in spares[i] for i in spares):
            sys.exit(f"{cell['name']}: {cell['type']} is not a spare type")
        for pin, reference in cell["inputs"].items():
            if reference_parts(reference)[1] == "const":
                sys.exit(f"{cell['name']}/{pin}: a constant input would keep a spare pin tied")

    # neighbours: database cells (fixed) and new cells, by data connections only
    fixed = defaultdict(list)
    links = defaultdict(set)
    for cell in cells.values():
        for pin, reference in cell["inputs"].items():
            clock, kind, name, _ = reference_parts(reference)
            if clock:
                continue
            if kind == "pin":
                fixed[cell["name"]].append(place[name])
            elif kind == "new" and name in cells:
                links[cell["name"]].add(name)
                links[name].add(cell["name"])
    for entry in plan["rewire"]:
        clock, kind, name, _ = reference_parts(entry["reference"])
        if kind == "new":
            fixed[name].append(place[entry["instance"]])

    def settle(position, frozen):
        for _ in range(50):
            for name in cells:
                if name in frozen:
                    continue
                points = list(fixed[name]) + [position[other] for other in links[name]]
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    centre = (sum(p[0] for p in islands.values()) / len(islands), sum(p[1] for p in islands.values()) / len(islands))
    position = {name: centre for name in cells}
    settle(position, set())

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    assigned = {}
    frozen = set()

    def take(name, island, master):
        spare = spares[island][master].pop(0)
        assigned[name] = (spare, island, master)
        position[name] = islands[island]
        frozen.add(name)

    # clock gates and their registers
    registers = defaultdict(list)
    for cell in cells.values():
        for pin, reference in cell["inputs"].items():
            clock, kind, name, _ = reference_parts(reference)
            if pin == "CLK" and kind == "new":
                registers[name].append(cell["name"])
    for gate in sorted(registers, key=lambda g: -len(registers[g])):
        members = registers[gate]
        middle = (sum(position[m][0] for m in members) / len(members), sum(position[m][1] for m in members) / len(members))
        needed = math.ceil(len(members) / FLOPS_PER_ISLAND)
        free = [i for i in islands if spares[i][GATE] and len(spares[i][FLOP]) >= FLOPS_PER_ISLAND]
        chosen = sorted(free, key=lambda i: distance(islands[i], middle))[:needed]
        if len(chosen) < needed:
            sys.exit(f"{gate}: {needed} islands with a free clock gate needed, {len(chosen)} left")
        for rank, island in enumerate(chosen):
            take(gate if rank == 0 else f"{gate}#{rank}", island, GATE)
        order = sorted(members, key=lambda m: min(distance(position[m], islands[i]) for i in chosen))
        taken = Counter()
        for member in order:
            island = min((i for i in chosen if taken[i] < FLOPS_PER_ISLAND), key=lambda i: distance(position[member], islands[i]))
            taken[island] += 1
            take(member, island, FLOP)
    settle(position, frozen)

    # Logic, the cell that would lose most by missing its nearest island
    # first. Where an island lacks a master that a nearer island cannot give
    # either, the cell may take its complement there and an inverter behind it
    # (a nand2 as an and2 and an inverter, say), when that saves wire.
    def options(name):
        found = []
        master = cells[name]["type"]
        for island in islands:
            for candidate in STANDS_FOR.get(master, [master]):
                if spares[island][candidate]:
                    found.append((distance(position[name], islands[island]), island, candidate, None))
                    break
            complement = COMPLEMENT.get(master)
            inverter = next((i for i in ("sg13g2_inv_1", "sg13g2_inv_2") if spares[island][i]), None)
            if complement and spares[island][complement] and inverter:
                found.append((distance(position[name], islands[island]) + SUBSTITUTE_PENALTY_UM, island, complement,
                              inverter))
        if not found:
            sys.exit(f"{name}: no spare {master} left")
        return sorted(found)

    # The logic of the cones into changed inputs of the database goes first,
    # back to the registers: it sits on or beside the old paths into those
    # inputs and reads registers whose paths have the least slack, and a
    # detour to a farther island spends that slack.
    first = set()
    stack = [reference_parts(entry["reference"])[2] for entry in plan["rewire"]]
    while stack:
        name = stack.pop()
        if name not in cells or name in first or cells[name]["type"] in (GATE, "sg13g2_dfrbpq_1"):
            continue
        first.add(name)
        for reference in cells[name]["inputs"].values():
            clock, kind, feeder, _ = reference_parts(reference)
            if kind == "new":
                stack.append(feeder)

    # Among those, the cell that reads the old net with the least setup slack
    # goes first, so that an island's scarce masters go to the tightest paths
    # and a complement with an inverter behind it to paths with room: by
    # regret alone the or2 of a register file read bit with 0.59 ns went to
    # one with 1.22 ns, and a bit with 0.90 ns took a nor2 and an inverter and
    # missed setup by 0.025 ns.
    slack = {}
    if arguments.critical:
        for line in open(arguments.critical):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{arguments.critical}: unreadable line {line.strip()!r}")
            slack[fields[0]] = float(fields[1])

    def tightness(name):
        values = [slack[feeder] for clock, kind, feeder, _ in map(reference_parts, cells[name]["inputs"].values())
                  if kind == "pin" and feeder in slack]
        return min(values, default=float("inf"))

    pending = [name for name in cells if name not in assigned]
    while pending:
        def regret(name):
            found = options(name)
            return (found[1][0] if len(found) > 1 else 1e9) - found[0][0]
        urgent = [name for name in pending if name in first]
        if urgent:
            name = min(urgent, key=lambda member: (tightness(member), -regret(member)))
        else:
            name = max(pending, key=regret)
        _, island, master, inverter = options(name)[0]
        take(name, island, master)
        if inverter:
            spare = spares[island][inverter].pop(0)
            assigned[f"{name}#inverted"] = (spare, island, inverter)
        pending.remove(name)
        settle(position, frozen)

    # the assignment, with the gate copies that an island split needs
    with open(arguments.tcl, "w") as output:
        output.write("# generated by eco/assign.py from the plan of eco/cones.py; do not edit\n")
        output.write("set eco_assign {\n")
        for name, cell in cells.items():
            spare, island, master = assigned[name]
            pins = " ".join(f"{pin} {{{reference}}}" for pin, reference in sorted(cell["inputs"].items()))
            if f"{name}#inverted" in assigned:
                # the complement drives the inverter, which takes the plan's output
                inverter, _, inverter_master = assigned[f"{name}#inverted"]
                output.write(f"  {{{{{name}#complement}} {spare} {island} {master} {{{pins}}} {{Y}}}}\n")
                output.write(f"  {{{{{name}}} {inverter} {island} {inverter_master} {{A {{new {{{name}#complement}} Y}}}} {{Y}}}}\n")
                continue
            output.write(f"  {{{{{name}}} {spare} {island} {master} {{{pins}}} {{{' '.join(cell['outputs'])}}}}}\n")
            if cell["type"] == GATE:
                rank = 1
                while f"{name}#{rank}" in assigned:
                    copy, copy_island, _ = assigned[f"{name}#{rank}"]
                    output.write(f"  {{{{{name}#{rank}}} {copy} {copy_island} {GATE} {{{pins}}} {{{' '.join(cell['outputs'])}}}}}\n")
                    rank += 1
        output.write("}\n")
        output.write("set eco_rewire {\n")
        for entry in plan["rewire"]:
            output.write(f"  {{pin {{{entry['instance']}}} {entry['pin']} {{{entry['reference']}}}}}\n")
        output.write("}\n")

    # cells needed by type against what each island holds
    needed = Counter(master for _, _, master in assigned.values())
    used = defaultdict(Counter)
    for _, island, master in assigned.values():
        used[island][master] += 1
    masters = sorted({m for i in held for m in held[i]} - {"sg13g2_tiehi", "sg13g2_tielo"})
    with open(arguments.report, "w") as report:
        report.write("spare cells used by the plan, by master and island (used/held)\n\n")
        report.write(f"{'master':18}" + "".join(f"{'island ' + str(i):>12}" for i in sorted(islands)) + f"{'used':>8}{'held':>8}\n")
        for master in masters:
            row = "".join(f"{str(used[i][master]) + '/' + str(held[i].get(master, 0)):>12}" for i in sorted(islands))
            total = sum(held[i].get(master, 0) for i in islands)
            report.write(f"{master[7:]:18}{row}{needed[master]:>8}{total:>8}\n")
        report.write(f"\n{len(assigned)} spare cells used of {sum(sum(h.values()) for h in held.values())}\n\n")
        report.write("connections from cells of the database longer than 300 um\n")
        for name, cell in cells.items():
            for pin, reference in sorted(cell["inputs"].items()):
                clock, kind, source, _ = reference_parts(reference)
                if kind == "pin" and not clock:
                    length = distance(place[source], islands[assigned[name][1]])
                    if length > 300:
                        report.write(f"  {source} to {assigned[name][0]}/{pin}, {length:.0f} um\n")
        for entry in plan["rewire"]:
            clock, kind, source, _ = reference_parts(entry["reference"])
            length = distance(place[entry["instance"]], islands[assigned[source][1]])
            if length > 300:
                report.write(f"  {assigned[source][0]} to {entry['instance']}/{entry['pin']}, {length:.0f} um\n")
        report.write("\nassignment\n")
        for name in sorted(assigned, key=lambda n: (assigned[n][1], assigned[n][0])):
            spare, island, master = assigned[name]
            report.write(f"  {spare:28} {name}\n")
    print(open(arguments.report).read().split("assignment")[0], end="")


if __name__ == "__main__":
    main()
