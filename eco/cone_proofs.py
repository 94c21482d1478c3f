#!/usr/bin/env python3
"""Own proof for the registers that the sign-off command's equivalence check of ECO 2 leaves undecided.

The equivalence check of the sign-off command compares ECO 2's final netlist with the synthesis of the
patched RTL. Synthesis maps the whole design at once, and the patched RTL numbers its internal signals
differently, so the resynthesis builds the adder tree of the input multiplier's product registers
(u_input_stage.sum_q) in another order than the base layout's synthesis did; the metal-only ECO keeps the
base layout's cells, and the command's SAT sweep finds no common points between the two trees and leaves those
registers undecided. This script proves, for each register that the command's points.txt lists as
undecided, the two links that do not depend on how synthesis ordered the tree:

layout  the next state of the register in ECO 2's final netlist equals its next state in the final
        netlist of the base layout that ECO 2 starts from (whose equality with the base synthesis the
        command's own equivalence check proves in the base layout's sign-off);
rtl     the next state of the register in the patched RTL equals its next state in the base RTL, both
        elaborated the same way and taken to gates without merging additions.

What it does not prove is that the base synthesis and the resynthesis of the same RTL are equal: that is
the link that the command leaves undecided. Each proof is a miter of the register's combinational cone,
over register outputs and ports of the same names, solved by ABC (iprove). A register that
ABC finds different, or leaves undecided, fails the check, as does a points.txt line that is not an
undecided register, a register outside the input stage, or a register that either netlist lacks.
"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

# the generic gates and flip-flops that Yosys's techmap leaves
GATES = {"$_AND_": {"Y": "A & B"}, "$_OR_": {"Y": "A | B"}, "$_XOR_": {"Y": "A ^ B"}, "$_NOT_": {"Y": "~A"},
         "$_MUX_": {"Y": "(S & B) | (~S & A)"}, "$_NAND_": {"Y": "~(A & B)"}, "$_NOR_": {"Y": "~(A | B)"},
         "$_XNOR_": {"Y": "~(A ^ B)"}, "$_ANDNOT_": {"Y": "A & ~B"}, "$_ORNOT_": {"Y": "A | ~B"},
         "$_BUF_": {"Y": "A"}}
GENERIC_SEQUENTIAL = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|SR)\w*_$")
cones.SEQUENTIAL = re.compile(cones.SEQUENTIAL.pattern + "|" + GENERIC_SEQUENTIAL.pattern)
UNIT = "u_input_stage."


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"cone_proofs: {command[0]} failed, see {log}")
    return result.stdout


def by_output_net(path, module_name):
    # rename every sequential cell after the net on its output, so that both sides name a register alike,
    # and store the module as the one that cones.Netlist reads
    design = json.load(open(path))
    module = design["modules"][module_name]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if isinstance(bit, int) and (bit not in names or (names[bit].startswith("$") and not name.startswith("$"))):
                names[bit] = label
    cells = {}
    instances = {}
    for name, cell in module["cells"].items():
        original = name
        if cones.is_sequential(cell["type"]):
            outputs = [bits[0] for pin, bits in cell["connections"].items()
                       if cell["port_directions"].get(pin) == "output" and isinstance(bits[0], int)]
            label = names.get(outputs[0]) if outputs else None
            if label and not label.startswith("$") and label not in cells:
                name = label
            instances[original] = name
        cells[name] = cell
    module["cells"] = cells
    module["instances"] = instances
    design["modules"] = {"vsync": module}
    json.dump(design, open(path, "w"))


def register_cell(netlist, path, register):
    # the sequential cell whose output is the register's net
    design = json.load(open(path))["modules"]["vsync"]
    net = design["netnames"].get(register)
    bits = net["bits"] if net else None
    if bits is None:
        stem, _, index = register.rpartition("[")
        if stem in design["netnames"] and index.endswith("]"):
            bits = [design["netnames"][stem]["bits"][int(index[:-1])]]
    if not bits or len(bits) != 1:
        # a register whose output net has another name goes by its instance, as Yosys names it
        named = [new for original, new in design["instances"].items() if re.sub(r"\$_\w+_$", "", original) == register]
        return named[0] if len(named) == 1 else None
    source = netlist.driver.get(bits[0])
    if source is None or source[0] != "cell" or not cones.is_sequential(netlist.cells[source[1]]["type"]):
        return None
    return source[1]


def prove(label, old_path, new_path, registers, table, folder):
    old = cones.Netlist(old_path)
    new = cones.Netlist(new_path)
    pairs = []
    for register, name in registers:
        old_cell = register_cell(old, old_path, name)
        new_cell = register_cell(new, new_path, name)
        if old_cell is None or new_cell is None:
            sys.exit(f"cone_proofs: {label}: register {register} ({name}) is missing from "
                     f"{'the base side' if old_cell is None else 'the ECO side'}")
        if old_cell != new_cell:
            sys.exit(f"cone_proofs: {label}: register {register} is cell {old_cell} on the base side and "
                     f"{new_cell} on the ECO side")
        pairs.append((register, old.cells[old_cell]["connections"]["D"][0], new.cells[new_cell]["connections"]["D"][0]))
    failed = []
    for register, old_bit, new_bit in pairs:
        old_leaves, old_body, old_out = cones.cone_verilog(old, old_bit, "cone_old", table)
        new_leaves, new_body, new_out = cones.cone_verilog(new, new_bit, "cone_new", table)
        inputs = sorted(set(old_leaves) | set(new_leaves))
        stem = re.sub(r"\W", "_", register)
        text = []
        for module, body, out in (("cone_old", old_body, old_out), ("cone_new", new_body, new_out)):
            ports = ", ".join([f"input {name}" for name in inputs] + ["output y"])
            text += [f"module {module} ({ports});"] + body + [f"  assign y = {out};", "endmodule"]
        connections = ", ".join(f".{name}({name})" for name in inputs)
        text += [f"module miter ({', '.join([f'input {name}' for name in inputs] + ['output x'])});",
                 "  wire y_old, y_new;", f"  cone_old u_old ({connections}, .y(y_old));",
                 f"  cone_new u_new ({connections}, .y(y_new));", "  assign x = y_old ^ y_new;", "endmodule"]
        source = f"{folder}/{label}_{stem}.v"
        aiger = f"{folder}/{label}_{stem}.aig"
        open(source, "w").write("\n".join(text) + "\n")
        run(["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top miter; flatten; opt_clean; techmap; "
             f"aigmap; opt_clean; write_aiger -zinit {aiger}"], f"{folder}/{label}_{stem}.yosys.log")
        output = run(["timeout", "600", "yosys-abc", "-c", f"&r {aiger}; &st; &put; iprove"],
                     f"{folder}/{label}_{stem}.abc.log")
        verdicts = [word for word in ("UNSATISFIABLE", "SATISFIABLE", "UNDECIDED") if re.search(rf"\b{word}\b", output)]
        if verdicts == ["UNSATISFIABLE"]:
            continue
        failed.append(f"{register} {'different' if verdicts == ['SATISFIABLE'] else 'undecided or unread'}")
    if failed:
        for line in failed:
            print(f"cone_proofs: {label}: {line}")
        sys.exit(f"cone_proofs: {label}: FAIL {len(failed)} of {len(pairs)} registers not proved equal")
    print(f"cone_proofs: {label}: {len(pairs)} of {len(pairs)} registers proved equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="points.txt of the sign-off command's equivalence check")
    parser.add_argument("--old-netlist", required=True, help="final netlist of the base layout")
    parser.add_argument("--new-netlist", required=True, help="final netlist of ECO 2")
    parser.add_argument("--old-rtl", required=True, help="folder of the base RTL")
    parser.add_argument("--new-rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--cells", required=True, help="the formal models of the clock gate")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    registers = []
    for number, line in enumerate(open(arguments.points), 1):
        found = re.fullmatch(r"undecided registers (\S+)", line.strip())
        if not found:
            sys.exit(f"cone_proofs: {arguments.points} line {number} is not an undecided register: {line.strip()!r}")
        if not found.group(1).startswith(UNIT):
            sys.exit(f"cone_proofs: {found.group(1)} lies outside the input stage, for which no proof stands in")
        registers.append(found.group(1))
    if not registers:
        sys.exit(f"cone_proofs: {arguments.points} lists no undecided register")

    table = cones.liberty_functions(arguments.liberty)
    table.update(GATES)
    libraries = " ".join(f"read_liberty -lib {path};" for path in arguments.liberty)

    for side, netlist in (("old", arguments.old_netlist), ("new", arguments.new_netlist)):
        path = f"{arguments.folder}/layout_{side}.json"
        run(["yosys", "-q", "-p", f"{libraries} read_verilog {netlist}; hierarchy -top vsync; write_json {path}"],
            f"{arguments.folder}/layout_{side}.log")
        by_output_net(path, "vsync")
    prove("layout", f"{arguments.folder}/layout_old.json", f"{arguments.folder}/layout_new.json",
          [(register, register) for register in registers], table, arguments.folder)

    for side, folder in (("old", arguments.old_rtl), ("new", arguments.new_rtl)):
        path = f"{arguments.folder}/rtl_{side}.json"
        run(["yosys", "-q", "-p", f"read_verilog {arguments.cells}; read_slang {folder}/clock_gate.sv "
             f"{folder}/input_stage.sv --top input_stage; proc; flatten; opt_clean; techmap; opt_clean; "
             f"write_json {path}"], f"{arguments.folder}/rtl_{side}.log")
        by_output_net(path, "input_stage")
    prove("rtl", f"{arguments.folder}/rtl_old.json", f"{arguments.folder}/rtl_new.json",
          [(register, register[len(UNIT):]) for register in registers], table, arguments.folder)


if __name__ == "__main__":
    main()
