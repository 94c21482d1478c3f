#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from mutant_netlist import ONE, Netlist, NetlistError, clocks_to_enables, lower_resets, mutate
from prove_mutants import CUT, check_property, run

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
OPTIONS = ("parameter", "define", "cut", "spoil", "induction")


def read_table(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, expect, scope, checker, *rest = line.split()
            options = dict.fromkeys(OPTIONS, "")
            for word in rest:
                key, _, value = word.partition("=")
                if key not in OPTIONS:
                    sys.exit(f"prove_properties: {path}: unknown option {word}")
                options[key] = value.replace("+", " ")
            entries.append({"name": name, "expect": expect, "scope": scope, "checker": checker, **options})
    return entries


def elaborate(entry, files, work, timeout):
    netlist = os.path.join(work, f"{entry['scope']}.json")
    defines = " ".join(f"-D {name}" for name in ["FORMAL"] + [name for name in entry["define"].split(",") if name])
    parameters = f"-G {entry['parameter']}" if entry["parameter"] else ""
    cuts = "".join(f"cutpoint w:{name}; " for name in entry["cut"].split(",") if name)
    sources = " ".join(os.path.join(ROOT, name) for name in files + [entry["checker"]])
    script = (f"read_verilog {os.path.join(HERE, 'cells.v')}; "
              f"read_slang {defines} {parameters} {sources} --top {entry['scope']}; "
              f"proc; flatten; {cuts}chformal -lower; opt_clean; write_json {netlist}")
    if run(["yosys", "-q", "-p", script], os.path.join(work, "elaborate.log"), timeout) != 0:
        return None
    return netlist


def add_flop(netlist, name, data, clock):
    output = netlist.new_bit()
    netlist.cells[name] = {
        "hide_name": 1, "type": "$dff", "attributes": {},
        "parameters": {"CLK_POLARITY": ONE, "WIDTH": ONE},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": [clock], "D": [data], "Q": [output]}}
    return output


# cfg_clk becomes an enable of the clk flops, and its edges come every second clk edge from the first cycle on,
# at either phase
def alternate(netlist, edge_name, clock_name):
    clock = netlist.port_bit(clock_name)
    edge = netlist.port_bit(edge_name)
    previous = add_flop(netlist, "$formal$edge_before", edge, clock)
    started = add_flop(netlist, "$formal$started", "1", clock)
    alternates = netlist.gate("$or", netlist.gate("$not", started), netlist.gate("$xor", edge, previous))
    netlist.cells["$formal$alternate"] = {
        "hide_name": 1, "type": "$assume", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [alternates], "EN": ["1"]}}


def prepare(entry, elaborated, work):
    with open(elaborated) as handle:
        module = json.load(handle)["modules"][entry["scope"]]
    netlist = Netlist(module)
    if entry["spoil"]:
        mutate(netlist, entry["spoil"])
    edges = ["cfg_clk=cfg_clock_edge"] if "cfg_clk" in netlist.ports else []
    clocks_to_enables(netlist, "clk", edges, [CUT])
    if edges:
        alternate(netlist, "cfg_clock_edge", "clk")
    lower_resets(netlist)
    prepared = os.path.join(work, "property.json")
    with open(prepared, "w") as handle:
        json.dump({"creator": "formal/prove_properties.py", "modules": {entry["scope"]: module}}, handle)
    return prepared


def prove(entry, files, folder, timeout):
    work = os.path.join(folder, entry["name"])
    os.makedirs(work, exist_ok=True)
    elaborated = elaborate(entry, files, work, timeout)
    if elaborated is None:
        return "error", f"elaboration failed ({os.path.join(work, 'elaborate.log')})"
    try:
        prepared = prepare(entry, elaborated, work)
    except NetlistError as error:
        return "error", str(error)
    verdict, detail = check_property(prepared, entry["scope"], work, "property", timeout,
                                     int(entry["induction"] or 0))
    log = os.path.join(work, "property.log")
    if verdict == "fails":
        with open(log) as handle:
            failed = re.search(r"failed assertion \S+ at (\S+) step (\d+)", handle.read())
        if failed:
            detail = f"assertion at {os.path.basename(failed.group(1))} fails in step {failed.group(2)} ({log})"
    elif verdict == "holds":
        detail = f"proved ({log})"
    return verdict, detail


def main():
    parser = argparse.ArgumentParser(description="prove listed properties of the RTL, or their rejection on a "
                                                 "spoiled copy")
    parser.add_argument("table", help="property table")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=("holds", "fails"), default="holds",
                        help="run the entries that expect this verdict")
    parser.add_argument("--only", action="append", help="run only this entry (repeatable)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        files = json.load(handle)["files"]
    entries = [entry for entry in read_table(arguments.table) if entry["expect"] == arguments.expect
               and (not arguments.only or entry["name"] in arguments.only)]
    if not entries:
        sys.exit(f"prove_properties: no entries expecting '{arguments.expect}' in {arguments.table}")
    os.makedirs(arguments.out, exist_ok=True)

    failed = 0
    for entry in entries:
        verdict, detail = prove(entry, files, arguments.out, arguments.timeout)
        good = verdict == arguments.expect
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {entry['name']} ({entry['scope']}): {verdict}, {detail}", flush=True)
    print(f"prove_properties: {len(entries) - failed} of {len(entries)} {arguments.expect} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
