#!/usr/bin/env python3
"""Logic area by unit of a hierarchical netlist, buffers and ties left out."""
import argparse
import json
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="vsync")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--csv")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    modules = json.load(open(args.netlist_json))["modules"]

    # own cells of each module, and the submodule instances
    own = {}
    children = {}
    for name, module in modules.items():
        if name in areas or name.startswith("RM_IHPSG13"):
            continue
        logic = buffers = flops = 0.0
        count = 0
        subs = []
        for inst, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if kind in modules and kind not in areas and not kind.startswith("RM_IHPSG13"):
                subs.append((inst, kind))
                continue
            if kind.startswith("RM_IHPSG13"):
                continue
            if kind not in areas:
                sys.exit(f"area_units: no area for cell {kind} in {name}")
            if kind.startswith("sg13g2_buf_") or kind.startswith("sg13g2_tie"):
                buffers += areas[kind]
                continue
            logic += areas[kind]
            count += 1
            if re.match(r"sg13g2_s?df", kind):
                flops += areas[kind]
        own[name] = (logic, count, flops, buffers)
        children[name] = subs

    def total(module):
        logic, count, flops, buffers = own[module]
        for _, kind in children[module]:
            sub = total(kind)
            logic += sub[0]
            count += sub[1]
            flops += sub[2]
            buffers += sub[3]
        return (logic, count, flops, buffers)

    rows = []

    def walk(module, path, depth):
        for inst, kind in sorted(children[module]):
            inst_path = f"{path}.{inst}" if path else inst
            logic, count, flops, buffers = total(kind)
            rows.append((inst_path, kind, logic, count, flops))
            if depth > 1:
                walk(kind, inst_path, depth - 1)

    walk(args.top, "", args.depth)
    top = total(args.top)
    glue = own[args.top]
    rows.append(("(top glue)", args.top, glue[0], glue[1], glue[2]))
    print(f"{'instance':48s} {'module':16s} {'area_um2':>10s} {'cells':>7s} {'flop_um2':>9s}")
    for inst_path, kind, logic, count, flops in rows:
        print(f"{inst_path:48s} {kind:16s} {logic:10.0f} {count:7d} {flops:9.0f}")
    print(f"{'total':48s} {args.top:16s} {top[0]:10.0f} {top[1]:7d} {top[2]:9.0f}")
    print(f"buffers and ties left out: {top[3]:.0f} um2")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("instance,module,area_um2,cells,flop_area_um2\n")
            for inst_path, kind, logic, count, flops in rows:
                handle.write(f"{inst_path},{kind},{logic:.0f},{count},{flops:.0f}\n")
            handle.write(f"total,{args.top},{top[0]:.0f},{top[1]},{top[2]:.0f}\n")


if __name__ == "__main__":
    main()
