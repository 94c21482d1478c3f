#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CUT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
OPTIONS = ("compare", "differs", "shadow", "covers", "idle", "spoil")


def read_table(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, expect, scope, depth, mutation = line.split(None, 4)
            options = {}
            for key in OPTIONS:
                match = re.search(rf"\s+{key}=(\S+)", mutation)
                options[key] = match.group(1).replace("+", " ") if match else ""
                mutation = re.sub(rf"\s+{key}=\S+", "", mutation)
            entries.append({"name": name, "expect": expect, "scope": scope, "depth": int(depth),
                            "mutation": mutation, **options})
    return entries


def run(command, log, timeout, folder=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=folder).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return None


def elaborate(scope, files, folder, timeout):
    netlist = os.path.join(folder, f"{scope}.json")
    script = (f"read_verilog {os.path.join(HERE, 'cells.v')}; read_slang {' '.join(files)} --top {scope}; "
              f"proc; flatten; opt_clean; write_json {netlist}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, f"{scope}.elaborate.log"), timeout) != 0:
        return None
    return netlist


# a safety property of one netlist, from a start of zeros, by property-directed reachability, or by
# k-induction of the given depth where the checker carries its own inductive invariant
def check_property(netlist, top, work, name, timeout, induction=0):
    folder = os.path.join(work, f"{name}_sby")
    config = os.path.join(work, f"{name}.sby")
    options = f"mode prove\ndepth {induction}\n" if induction else "mode prove\n"
    engine = "smtbmc yices" if induction else "abc pdr"
    with open(config, "w") as handle:
        handle.write(f"[options]\n{options}\n[engines]\n{engine}\n\n"
                     f"[script]\nread_json {os.path.basename(netlist)}\nhierarchy -top {top}\nzinit -all\ntechmap\nopt -fast\nsetundef -anyseq\n\n"
                     f"[files]\n{os.path.abspath(netlist)}\n")
    log = os.path.join(work, f"{name}.log")
    code = run(["sby", "-f", "-d", folder, config], log, timeout)
    with open(log) as handle:
        text = handle.read()
    if code is None:
        return "error", f"{name}: timed out after {timeout} s ({log})"
    if "DONE (PASS" in text:
        return "holds", ""
    if "DONE (FAIL" in text:
        return "fails", f"{name} fails ({log})"
    return "error", f"{name}: no verdict ({log})"


def prove(entry, netlist, folder, timeout):
    work = os.path.join(folder, entry["name"])
    os.makedirs(work, exist_ok=True)
    gold = os.path.join(work, "gold.json")
    gate = os.path.join(work, "gate.json")
    blacklist = os.path.join(work, "blacklist.txt")
    top = entry["scope"]

    command = [sys.executable, os.path.join(HERE, "mutant_netlist.py"), netlist, "--top", top,
               "--mutation", entry["mutation"], "--differs", entry["differs"], "--compare", entry["compare"],
               "--gold", gold, "--gate", gate, "--blacklist", blacklist]
    if top == "vsync":
        command += ["--edge-input", "cfg_clk=cfg_clock_edge", "--cut", CUT]
    if entry["shadow"]:
        command += ["--shadow", entry["shadow"]]
    if entry["covers"]:
        command += ["--covers", entry["covers"], "--covers-check", os.path.join(work, "covers.json")]
    if entry["idle"]:
        command += ["--idle-gate", entry["idle"], "--idle-check", os.path.join(work, "idle.json")]
    if entry["spoil"]:
        command += ["--spoil", entry["spoil"]]
    log = os.path.join(work, "netlist.log")
    if run(command, log, timeout) != 0:
        return "error", f"netlist step failed ({log})"

    # properties that the equivalence proof assumes are proved first
    assumes = ""
    for key, label in (("idle", "idle"), ("covers", "covers")):
        if entry[key]:
            verdict, detail = check_property(os.path.join(work, f"{label}.json"), top, work, label, timeout)
            if verdict != "holds":
                return ("different" if verdict == "fails" else "error"), detail
            assumes = " -set-assumes"

    # base: from a start of zeros every compared register and output agrees for depth cycles.
    # step: once they have agreed for depth cycles they agree in the next one.
    depth = entry["depth"]
    script = os.path.join(work, "proof.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {gold}\nrename {top} gold\nread_json {gate}\nrename {top} gate\n"
                     f"async2sync\n"
                     f"dffunmap -ce-only\n"
                     f"equiv_make -blacklist {blacklist} gold gate equiv\n"
                     f"hierarchy -top equiv\n"
                     f"opt_merge -share_all equiv\n"
                     f"equiv_miter -trigger miter equiv\n"
                     f"sat -seq {depth} -set-init-zero -prove trigger 0 -show-inputs -show-outputs miter\n"
                     f"equiv_simple{assumes} -seq 2 equiv\n"
                     f"equiv_induct{assumes} -seq {depth} equiv\n"
                     f"equiv_status equiv\n")
    log = os.path.join(work, "proof.log")
    code = run(["yosys", "-s", script], log, timeout)
    with open(log) as handle:
        text = handle.read()
    if code is None:
        return "error", f"timed out after {timeout} s ({log})"
    if code != 0:
        return "error", f"yosys failed ({log})"

    compared = re.search(r"Found (\d+) \$equiv cells in equiv", text)
    unproven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if "SAT proof finished - model found: FAIL!" in text:
        return "different", f"a run from zeros differs within {depth} cycles ({log})"
    if "SAT proof finished - no model found: SUCCESS!" not in text or not compared or not unproven:
        return "error", f"no verdict in {log}"
    if int(compared.group(1)) == 0:
        return "error", f"nothing was compared ({log})"
    if int(unproven.group(2)) != 0:
        return "different", f"{unproven.group(2)} of {compared.group(1)} compared bits not proved equal ({log})"
    return "equivalent", f"{compared.group(1)} register and output bits proved equal, depth {depth}"


def main():
    parser = argparse.ArgumentParser(description="prove listed mutants of the RTL equivalent to the RTL")
    parser.add_argument("table", help="mutant table")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent",
                        help="run the entries that expect this verdict")
    parser.add_argument("--only", action="append", help="run only this entry (repeatable)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        files = json.load(handle)["files"]
    entries = [entry for entry in read_table(arguments.table) if entry["expect"] == arguments.expect
               and (not arguments.only or entry["name"] in arguments.only)]
    if not entries:
        sys.exit(f"prove_mutants: no entries expecting '{arguments.expect}' in {arguments.table}")
    os.makedirs(arguments.out, exist_ok=True)

    netlists = {}
    failed = 0
    for entry in entries:
        scope = entry["scope"]
        if scope not in netlists:
            netlists[scope] = elaborate(scope, files, arguments.out, arguments.timeout)
        if netlists[scope] is None:
            verdict, detail = "error", f"elaboration of {scope} failed"
        else:
            verdict, detail = prove(entry, netlists[scope], arguments.out, arguments.timeout)
        good = verdict == arguments.expect
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {entry['name']} ({scope}: {entry['mutation']}): {verdict}, {detail}",
              flush=True)
    print(f"prove_mutants: {len(entries) - failed} of {len(entries)} {arguments.expect} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
