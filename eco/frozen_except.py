#!/usr/bin/env python3
"""Writes the except list of the [frozen] table of signoff/vsync_eco1.toml from the patch report of make eco1.

The list names every cell of the start database that the patch swept from the changed cones, every new
clock-tree sink (flops and clock gates) and new clock buffer, and every old sink that a split leaf buffer
took over.
"""

import re
import sys

report, config = sys.argv[1], sys.argv[2]
names = []
for line in open(report):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "swept":
        names.append(fields[1])
    elif fields[0] == "clock" and fields[1] == "split":
        names += [fields[2], fields[4]]
    elif fields[0] == "clock":
        names.append(fields[1])
    elif fields[0] == "scan":
        names.append(fields[1])
for line in open(report.replace("patch.txt", "patch_cells.txt")):
    if line.startswith("eco1_clock_"):
        names.append(line.strip())


def unbraced(name):
    return name[1:-1] if name.startswith("{") and name.endswith("}") else name


names = sorted(set(unbraced(name).replace("\\", "") for name in names))
lines = open(config).read().split("\n")
start = next((index for index, line in enumerate(lines) if line.startswith("except = [")), None)
if start is None:
    sys.exit(f"{config}: no except list in the [frozen] table")
end = start if lines[start].rstrip().endswith("]") else lines.index("]", start)
lines[start:end + 1] = ["except = ["] + [f'  "{name}",' for name in names] + ["]"]
open(config, "w").write("\n".join(lines))
print(f"frozen except: {len(names)} names written into {config}")
