#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cell, flop and area totals from a Yosys stat report
# ============================================================================

import re
import sys


def totals(text):
    # A hierarchical run ends with the totals of the whole design.
    if "=== design hierarchy ===" in text:
        text = text.split("=== design hierarchy ===", 1)[1]
    cells = None
    flops = 0
    gates = 0
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and cells is None:
            cells = int(fields[0])
        elif len(fields) == 3 and re.search(r"__s?e?df\w*$", fields[2]):
            flops += int(fields[0])
        elif len(fields) == 3 and re.search(r"__s?dlclkp\w*$", fields[2]):
            gates += int(fields[0])
    area = re.findall(r"Chip area for (?:top )?module '\\?(\S+)': ([0-9.]+)", text)
    if cells is None or not area:
        raise SystemExit(f"count_cells: no totals in the report")
    return cells, flops, gates, float(area[-1][1])


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: count_cells.py synth_stat.txt")
    with open(sys.argv[1]) as report:
        cells, flops, gates, area = totals(report.read())
    print(f"cells {cells} flops {flops} clock_gates {gates} area_um2 {area:.0f}")


if __name__ == "__main__":
    main()
