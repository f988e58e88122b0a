#!/usr/bin/env python3
import json
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"sg13g2_s?df")
MACRO = re.compile(r"RM_IHPSG13")


def count(cells):
    totals = {"logic": 0, "buffers": 0, "flops": 0, "macros": 0}
    for cell, number in cells.items():
        if BUFFER.match(cell):
            totals["buffers"] += number
        elif MACRO.match(cell):
            totals["macros"] += number
        elif TIE.match(cell) or not cell.startswith("sg13g2_"):
            continue
        else:
            totals["logic"] += number
            if FLOP.match(cell):
                totals["flops"] += number
    return totals


print(f"{'module':40} {'logic':>7} {'flops':>6} {'buffers':>8} {'macros':>7} {'area um2':>10}")
for path in sys.argv[1:]:
    stat = json.load(open(path))
    rows = [(name.lstrip("\\"), module) for name, module in stat["modules"].items()]
    rows.append(("(total)", stat["design"]))
    for name, module in rows:
        totals = count(module["num_cells_by_type"])
        print(f"{name:40} {totals['logic']:7} {totals['flops']:6} {totals['buffers']:8} {totals['macros']:7} "
              f"{module['area']:10.0f}")
