#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Synthesized cell count of each unit of chest
# ============================================================================

import re
import sys
from collections import defaultdict


def module_cells(path):
    cells = {}
    module = None
    for line in open(path):
        header = re.match(r"=== (\S+) ===", line)
        if header:
            module = header[1]
            continue
        count = re.match(r"\s+(\d+)\s+[\d.E+-]+ cells$", line)
        if count and module is not None and module not in cells:
            cells[module] = int(count[1])
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py SYNTH_STAT_REPORT")
    cells = module_cells(sys.argv[1])
    if "chest" not in cells:
        sys.exit(f"unit_cells: no cell count for the top in {sys.argv[1]}")

    # Each module is named after its instance path, chest.u_unit.u_part
    units = defaultdict(int)
    units["top"] = cells["chest"]
    for module, count in cells.items():
        path = re.match(r"[^$]+\$chest\.(u_\w+)", module)
        if path:
            units[path[1]] += count

    total = sum(units.values())
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {count:7d}")
    print(f"{'total':24s} {total:7d}")


if __name__ == "__main__":
    main()
