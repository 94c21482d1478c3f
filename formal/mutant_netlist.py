#!/usr/bin/env python3
import argparse
import copy
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
         "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}
RESET_PORT = {"$adff": ("ARST", "ARST_POLARITY"), "$adffe": ("ARST", "ARST_POLARITY"),
              "$aldff": ("ALOAD", "ALOAD_POLARITY"), "$aldffe": ("ALOAD", "ALOAD_POLARITY")}
ONE = format(1, "032b")
ZERO = format(0, "032b")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.next_bit = 1 + max(bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int))
        self.next_cell = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, **connections):
        self.next_cell += 1
        inputs = [port for port in connections if port != "Y"]
        parameters = {"Y_WIDTH": ONE}
        for port in inputs:
            parameters[f"{port}_SIGNED"] = ZERO
            parameters[f"{port}_WIDTH"] = ONE
        self.cells[f"$formal${self.next_cell}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {**{port: "input" for port in inputs}, "Y": "output"},
            "connections": {port: [bit] for port, bit in connections.items()}}

    def add_mux(self, low, high, select, result):
        self.next_cell += 1
        self.cells[f"$formal${self.next_cell}"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": format(len(result), "032b")}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": list(low), "B": list(high), "S": [select], "Y": list(result)}}

    def gate(self, kind, *operands):
        result = self.new_bit()
        if kind == "$not":
            self.add_cell(kind, A=operands[0], Y=result)
        else:
            self.add_cell(kind, A=operands[0], B=operands[1], Y=result)
        return result

    def port_bit(self, name):
        if name not in self.ports:
            raise NetlistError(f"no port {name}")
        return self.ports[name]["bits"][0]

    def net_bits(self, name):
        if name not in self.nets:
            raise NetlistError(f"no signal {name}")
        return self.nets[name]["bits"]

    def cell(self, name):
        if name not in self.cells:
            raise NetlistError(f"no cell {name}")
        return self.cells[name]

    def register(self, name):
        bits = set(self.net_bits(name))
        found = [cell for cell, body in self.cells.items()
                 if body["type"] in FLOPS and bits & set(body["connections"]["Q"])]
        if len(found) != 1:
            raise NetlistError(f"{name} is driven by {len(found)} registers")
        return found[0]

    def driver(self, name):
        bits = self.net_bits(name)
        found = [cell for cell, body in self.cells.items()
                 if any(body["port_directions"].get(port) == "output" and connected == bits
                        for port, connected in body["connections"].items())]
        if len(found) != 1:
            raise NetlistError(f"{name} has {len(found)} drivers of all its bits")
        return found[0]

    def aliases(self, names):
        bits = {bit for name in names for bit in self.net_bits(name) if isinstance(bit, int)}
        return sorted(name for name, net in self.nets.items() if bits & set(net["bits"]))


# mutation, as the mutation check describes it: one pin bit inverted or stuck, or a lost reset. A spoiled
# copy may also move an input pin to another signal (rewire).

def parse_fields(text):
    words = text.split()
    fields = {"operation": words[0]}
    for word in words[1:]:
        key, _, value = word.partition("=")
        fields[key] = value
    return fields


def mutate(netlist, text):
    fields = parse_fields(text)
    operation = fields["operation"]
    if "register" in fields:
        cell = netlist.register(fields["register"])
    elif "driver" in fields:
        cell = netlist.driver(fields["driver"])
    else:
        cell = fields["cell"]
    body = netlist.cell(cell)
    connections = body["connections"]

    if operation == "noreset":
        port, polarity = RESET_PORT.get(body["type"], (None, None))
        if port is None:
            raise NetlistError(f"{cell} ({body['type']}) has no reset")
        connections[port] = ["0" if int(body["parameters"][polarity], 2) else "1"]
        return cell

    if "pin" in fields:
        pin = fields["pin"]
    elif "register" in fields:
        pin = "Q"
    else:
        wanted = netlist.net_bits(fields["input"])
        pins = [port for port, bits in connections.items()
                if body["port_directions"][port] == "input" and bits == wanted]
        if len(pins) != 1:
            raise NetlistError(f"{fields['input']} meets {len(pins)} pins of {cell}")
        pin = pins[0]
    index = int(fields.get("bit", "0"))
    if "register" in fields and "bit" in fields:
        index = connections["Q"].index(netlist.net_bits(fields["register"])[index])
    old = connections[pin][index]
    output = body["port_directions"][pin] == "output"

    if operation == "invert":
        new = netlist.new_bit()
        if output:
            connections[pin][index] = new
            netlist.add_cell("$not", A=new, Y=old)
        else:
            netlist.add_cell("$not", A=old, Y=new)
            connections[pin][index] = new
    elif operation in ("stuck0", "stuck1") and not output:
        connections[pin][index] = operation[-1]
    elif operation == "rewire" and not output:
        connections[pin][index] = netlist.net_bits(fields["source"])[int(fields.get("source_bit", "0"))]
    elif operation in ("stuck0", "stuck1"):
        connections[pin][index] = netlist.new_bit()
        netlist.add_cell("$and" if operation == "stuck0" else "$or", A=connections[pin][index],
                         B=operation[-1], Y=old)
    else:
        raise NetlistError(f"unknown mutation {text}")
    return cell


# The original logic of some registers is copied into the mutant beside its own, under their names.
# The proof then matches the copies with the original, and a property of the mutant alone can relate
# the copies to the mutant's own registers.
def add_shadow(netlist, original, names):
    drivers = {}
    for cell, body in original.cells.items():
        for port, bits in body["connections"].items():
            if body["port_directions"][port] == "output":
                for bit in bits:
                    drivers[bit] = cell
    flops = {original.register(name) for name in names}
    cone = set(flops)
    pending = [bit for cell in flops for port, bits in original.cells[cell]["connections"].items()
               if original.cells[cell]["port_directions"][port] == "input" and port != "CLK" for bit in bits]
    while pending:
        cell = drivers.get(pending.pop())
        if cell is None or cell in cone or original.cells[cell]["type"] in FLOPS:
            continue
        if original.cells[cell]["type"].startswith("$") is False:
            raise NetlistError(f"the logic of {', '.join(names)} reaches {cell}")
        cone.add(cell)
        body = original.cells[cell]
        pending += [bit for port, bits in body["connections"].items()
                    if body["port_directions"][port] == "input" for bit in bits]

    fresh = {}
    for cell in cone:
        body = original.cells[cell]
        for port, bits in body["connections"].items():
            if body["port_directions"][port] == "output":
                for bit in bits:
                    fresh[bit] = netlist.new_bit()
    for cell in cone:
        body = copy.deepcopy(original.cells[cell])
        body["connections"] = {port: [fresh.get(bit, bit) for bit in bits]
                               for port, bits in body["connections"].items()}
        if cell in flops:
            netlist.cells[f"$shadow{cell}"] = body
        else:
            netlist.cells[f"$shadow${cell}"] = body
    copies = {}
    for name in names:
        netlist.nets[name]["bits"] = [fresh[bit] for bit in original.net_bits(name)]
        copies[name] = (original.net_bits(name), netlist.nets[name]["bits"])
    return copies


# clock gates become clock enables of the flops behind them, because the SAT model of a flop ignores
# its clock. Sound for a synchronous design: the gate's latch passes the enable that is settled at the
# end of the low phase, which is the value that an enable flop samples at the same edge.

def clocks_to_enables(netlist, main_clock, edge_inputs, cut_types):
    cells = netlist.cells
    main = netlist.port_bit(main_clock)
    edges = {}
    for pair in edge_inputs:
        clock, _, name = pair.partition("=")
        bit = netlist.new_bit()
        netlist.ports[name] = {"direction": "input", "bits": [bit]}
        netlist.nets[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        edges[netlist.port_bit(clock)] = bit

    gates = {body["connections"]["GCLK"][0]: name for name, body in cells.items() if body["type"] == GATE_CELL}
    resolved = {}

    def resolve(clock_bit):
        if clock_bit == main:
            return main, None, []
        if clock_bit in edges:
            return main, edges[clock_bit], [(None, edges[clock_bit])]
        if clock_bit not in gates:
            raise NetlistError(f"clock bit {clock_bit} is neither a clock port nor a clock gate's output")
        if clock_bit not in resolved:
            connections = cells[gates[clock_bit]]["connections"]
            own = netlist.gate("$or", connections["GATE"][0], connections["SCE"][0])
            root, enable, chain = resolve(connections["CLK"][0])
            enable = own if enable is None else netlist.gate("$and", enable, own)
            resolved[clock_bit] = (root, enable, chain + [(gates[clock_bit], own)])
        return resolved[clock_bit]

    flops = 0
    chains = {}
    for name, body in list(cells.items()):
        if body["type"] not in FLOPS:
            continue
        if int(body["parameters"]["CLK_POLARITY"], 2) != 1:
            raise NetlistError(f"{name} is clocked on the falling edge")
        root, enable, chain = resolve(body["connections"]["CLK"][0])
        body["connections"]["CLK"] = [root]
        own = None
        if body["type"] == FLOPS[body["type"]]:
            own = body["connections"]["EN"][0]
            if int(body["parameters"]["EN_POLARITY"], 2) != 1:
                own = netlist.gate("$not", own)
        chains[name] = (chain, own)
        if enable is None:
            continue
        if own is not None:
            enable = netlist.gate("$and", enable, own)
        body["type"] = FLOPS[body["type"]]
        body["parameters"]["EN_POLARITY"] = ONE
        body["port_directions"]["EN"] = "input"
        body["connections"]["EN"] = [enable]
        flops += 1

    # macros are cut out: their inputs become outputs that both designs must match, their outputs free inputs
    for name, body in list(cells.items()):
        if body["type"] not in cut_types:
            continue
        for port, bits in body["connections"].items():
            if body["port_directions"][port] == "output":
                netlist.ports[f"{name}.{port}"] = {"direction": "input", "bits": bits}
            elif bits[0] in gates:
                root, enable, _ = resolve(bits[0])
                netlist.ports[f"{name}.{port}.enable"] = {"direction": "output", "bits": [enable]}
            elif any(isinstance(bit, int) for bit in bits):
                netlist.ports[f"{name}.{port}"] = {"direction": "output", "bits": bits}
        del cells[name]

    gated = set(gates)
    for name in [name for name, body in cells.items() if body["type"] == GATE_CELL]:
        del cells[name]
    for name, body in cells.items():
        for port, bits in body["connections"].items():
            if body["port_directions"][port] == "input" and (gated | set(edges)) & set(bits):
                raise NetlistError(f"a clock reaches pin {port} of {name}")
    for name, port in netlist.ports.items():
        if port["direction"] == "output" and gated & set(port["bits"]):
            raise NetlistError(f"a gated clock reaches output {name}")
    for name in [name for name, net in netlist.nets.items() if gated & set(net["bits"])]:
        del netlist.nets[name]
    return len(gates), flops, chains


# While the named clock gate is closed, every flop behind it would keep its value if it were clocked:
# its own enables below that gate are off, or its next value equals its value. Reset cycles are
# exempt, because a reset loads every flop whatever its clock.
def idle_behind(netlist, chains, gate_name):
    terms = []
    for flop, (chain, own) in chains.items():
        names = [name for name, _ in chain]
        if gate_name not in names:
            continue
        body = netlist.cells[flop]
        closed = netlist.gate("$not", chain[names.index(gate_name)][1])
        inner = [bit for name, bit in chain if name != gate_name] + ([own] if own is not None else [])
        if inner:
            enabled = inner[0]
            for bit in inner[1:]:
                enabled = netlist.gate("$and", enabled, bit)
            quiet = netlist.gate("$not", enabled)
        else:
            quiet = netlist.new_bit()
            width = len(body["connections"]["Q"])
            netlist.cells[f"$formal$idle${flop}"] = {
                "hide_name": 1, "type": "$eq", "attributes": {},
                "parameters": {"A_SIGNED": ZERO, "B_SIGNED": ZERO, "A_WIDTH": format(width, "032b"),
                               "B_WIDTH": format(width, "032b"), "Y_WIDTH": ONE},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": list(body["connections"]["D"]), "B": list(body["connections"]["Q"]),
                                "Y": [quiet]}}
        if body["type"] in RESET_PORT:
            port, polarity = RESET_PORT[body["type"]]
            active = body["connections"][port][0]
            if not int(body["parameters"][polarity], 2):
                active = netlist.gate("$not", active)
            quiet = netlist.gate("$or", quiet, active)
        terms.append(netlist.gate("$or", netlist.gate("$not", closed), quiet))
    if not terms:
        raise NetlistError(f"no flop sits behind {gate_name}")
    idle = terms[0]
    for bit in terms[1:]:
        idle = netlist.gate("$and", idle, bit)
    return idle, len(terms)


# an asynchronous reset becomes a load of the reset value at the clock, and the flop's output shows the
# reset value while the reset is asserted. Each name now means the stored value, so that a register whose
# reset was removed still matches its original wherever the two hold the same state.
def lower_resets(netlist):
    lowered = 0
    for name, body in list(netlist.cells.items()):
        if body["type"] not in RESET_PORT:
            continue
        port, polarity = RESET_PORT[body["type"]]
        connections = body["connections"]
        width = len(connections["Q"])
        active = connections[port][0]
        if not int(body["parameters"][polarity], 2):
            active = netlist.gate("$not", active)
        if port == "ALOAD":
            value = connections["AD"]
        else:
            value = [str(bit) for bit in reversed(body["parameters"]["ARST_VALUE"][-width:].zfill(width))]
        stored = [netlist.new_bit() for _ in range(width)]
        loaded = [netlist.new_bit() for _ in range(width)]
        visible = connections["Q"]
        netlist.add_mux(connections["D"], value, active, loaded)
        netlist.add_mux(stored, value, active, visible)
        flop = {"hide_name": body["hide_name"], "type": "$dff", "attributes": body["attributes"],
                "parameters": {"CLK_POLARITY": ONE, "WIDTH": format(width, "032b")},
                "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                "connections": {"CLK": connections["CLK"], "D": loaded, "Q": stored}}
        if "EN" in connections:
            if int(body["parameters"]["EN_POLARITY"], 2) != 1:
                raise NetlistError(f"{name} has an active-low enable")
            flop["type"] = "$dffe"
            flop["parameters"]["EN_POLARITY"] = ONE
            flop["port_directions"]["EN"] = "input"
            flop["connections"]["EN"] = [netlist.gate("$or", active, connections["EN"][0])]
        netlist.cells[name] = flop
        renamed = dict(zip(visible, stored))
        for net_name, net in netlist.nets.items():
            if net_name not in netlist.ports and set(net["bits"]) & set(renamed):
                net["bits"] = [renamed.get(bit, bit) for bit in net["bits"]]
        lowered += 1
    return lowered


# every bit keeps at most one name: a port's, a register's or a named point's. The proof compares what
# is named, and a second name for the same bits would hide readers from the comparison.
def keep_names(netlist, kept):
    owners = {}
    for cell, body in netlist.cells.items():
        if body["type"] in FLOPS:
            for bit in body["connections"]["Q"]:
                owners[bit] = cell
    named = {bit for port in netlist.ports.values() for bit in port["bits"]}
    public = set(netlist.ports)
    for name in kept:
        public.add(name)
        named |= set(netlist.net_bits(name))
    chosen = {}
    for name, net in sorted(netlist.nets.items(), key=lambda item: len(item[0])):
        cells = {owners.get(bit) for bit in net["bits"]}
        if len(cells) != 1 or None in cells or name.startswith("$") or named & set(net["bits"]):
            continue
        cell = cells.pop()
        if cell not in chosen or name == cell.replace("$driver$", "", 1):
            chosen[cell] = name
    public |= set(chosen.values())
    for name in list(netlist.nets):
        if name not in public:
            del netlist.nets[name]


def main():
    parser = argparse.ArgumentParser(description="write the original and one mutant of a flattened module "
                                                 "as netlists for an equivalence proof")
    parser.add_argument("netlist", help="yosys JSON of the flattened module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mutation", required=True)
    parser.add_argument("--differs", default="", help="further registers that the mutant changes, comma separated")
    parser.add_argument("--compare", default="",
                        help="signals between registers that are compared as well, comma separated")
    parser.add_argument("--main-clock", default="clk")
    parser.add_argument("--edge-input", action="append", default=[],
                        help="CLOCK=NAME: flops on CLOCK take the main clock, enabled by a new input NAME")
    parser.add_argument("--cut", action="append", default=[], help="cell type to cut out")
    parser.add_argument("--idle-gate", help="clock gates, separated by commas, whose extra openings the mutant "
                                            "adds: the original gets the assumption that the flops behind each "
                                            "are idle while it is closed")
    parser.add_argument("--idle-check", help="where to write the original with that property as an assertion")
    parser.add_argument("--shadow", default="", help="registers whose original logic is copied into the mutant "
                                                     "under their names, comma separated")
    parser.add_argument("--covers", help="one-bit register R: the mutant's own R is set whenever the copy of the "
                                         "original R is, assumed in the proof and asserted in --covers-check")
    parser.add_argument("--covers-check", help="where to write the mutant with that property as an assertion")
    parser.add_argument("--spoil", help="a mutation applied to the original as well, for the rejection runs")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--blacklist", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        gold = Netlist(json.loads(text)["modules"][arguments.top])
        gate = Netlist(json.loads(text)["modules"][arguments.top])
        original = Netlist(json.loads(text)["modules"][arguments.top])
        if arguments.spoil:
            mutate(gold, arguments.spoil)
        cell = mutate(gate, arguments.mutation)
        shadows = {}
        if arguments.shadow:
            shadows = add_shadow(gate, original, arguments.shadow.split(","))
        blacklist = gold.aliases([name for name in arguments.differs.split(",") if name])
        counts = None
        idle = None
        for netlist in (gold, gate):
            counts = clocks_to_enables(netlist, arguments.main_clock, arguments.edge_input, arguments.cut)
            if arguments.idle_gate and netlist is gold:
                parts = [idle_behind(netlist, counts[2], name) for name in arguments.idle_gate.split(",")]
                idle_bit = parts[0][0]
                for bit, _ in parts[1:]:
                    idle_bit = netlist.gate("$and", idle_bit, bit)
                idle = (idle_bit, sum(count for _, count in parts))
            lower_resets(netlist)
            keep_names(netlist, [name for name in arguments.compare.split(",") if name])
    except NetlistError as error:
        sys.exit(f"mutant_netlist: {error}")

    if arguments.covers:
        own, copied = shadows[arguments.covers]
        covered = gate.gate("$or", gate.gate("$not", copied[0]), own[0])
        check = copy.deepcopy(gate.module)
        check["cells"]["$formal$assert"] = {
            "hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [covered], "EN": ["1"]}}
        with open(arguments.covers_check, "w") as handle:
            json.dump({"creator": "formal/mutant_netlist.py", "modules": {arguments.top: check}}, handle)
        gate.cells["$formal$assume"] = {
            "hide_name": 1, "type": "$assume", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [covered], "EN": ["1"]}}
        print(f"mutant_netlist: the mutant's {arguments.covers} is held set whenever its original copy is")

    if idle:
        check = copy.deepcopy(gold.module)
        check["cells"]["$formal$assert"] = {
            "hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [idle[0]], "EN": ["1"]}}
        with open(arguments.idle_check, "w") as handle:
            json.dump({"creator": "formal/mutant_netlist.py", "modules": {arguments.top: check}}, handle)
        gold.cells["$formal$assume"] = {
            "hide_name": 1, "type": "$assume", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [idle[0]], "EN": ["1"]}}
        print(f"mutant_netlist: {idle[1]} flops behind {arguments.idle_gate} are held idle while it is closed")

    for netlist, path in ((gold, arguments.gold), (gate, arguments.gate)):
        with open(path, "w") as handle:
            json.dump({"creator": "formal/mutant_netlist.py", "modules": {arguments.top: netlist.module}}, handle)
    with open(arguments.blacklist, "w") as handle:
        handle.write("".join(f"{name}\n" for name in blacklist))
    print(f"mutant_netlist: {arguments.mutation} applied to {cell}; {counts[0]} clock gates turned into the "
          f"enables of {counts[1]} flops; not compared: {', '.join(blacklist) or 'nothing'}")


if __name__ == "__main__":
    main()
