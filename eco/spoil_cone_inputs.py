#!/usr/bin/env python3
"""Spoiled inputs for eco/cone_proofs.py, each of which it must reject (make eco2-cone-proofs-bad):
a final netlist of ECO 2 whose product registers u_input_stage.sum_q[12] and [13] take each other's data,
a patched input stage whose product offset differs in bit 10, and a points list with a line that is not an
undecided register."""

import re
import shutil
import sys

netlist, rtl, folder = sys.argv[1:4]

# swap the data inputs of two product registers
text = open(netlist).read()
data = {}
for bit in (12, 13):
    found = re.search(r"\\u_input_stage\.sum_q\[%d\]\$_DFF_PN0_ +\(.*?\.D\(([^)]*)\)" % bit, text, re.S)
    if not found:
        sys.exit(f"spoil_cone_inputs: register u_input_stage.sum_q[{bit}] not found in {netlist}")
    data[bit] = (found.start(1), found.end(1), found.group(1))
(start_a, end_a, net_a), (start_b, end_b, net_b) = data[12], data[13]
if start_a > start_b:
    (start_a, end_a, net_a), (start_b, end_b, net_b) = (start_b, end_b, net_b), (start_a, end_a, net_a)
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
open(f"{folder}/swapped_data.v", "w").write(text)

# another constant in the product, in a copy of the patched RTL
shutil.copytree(rtl, f"{folder}/rtl", dirs_exist_ok=True)
source = open(f"{folder}/rtl/input_stage.sv").read()
if source.count("29'h15560000") != 1:
    sys.exit("spoil_cone_inputs: the product offset 29'h15560000 is not in the input stage once")
open(f"{folder}/rtl/input_stage.sv", "w").write(source.replace("29'h15560000", "29'h15560400"))

# a points list with an unread line
open(f"{folder}/points.txt", "w").write("undecided registers u_input_stage.sum_q[12]\nundecided outputs irq\n")
print(f"spoil_cone_inputs: spoiled inputs in {folder}")
