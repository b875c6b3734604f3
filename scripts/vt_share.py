# ============================================================================
# vt_share.py
# Threshold-voltage mix of the placed cells
# ============================================================================

# Usage: openroad -python -exit scripts/vt_share.py -- --database x.odb
# Fails when SLVT cells are more than the specification's 32% of the
# standard cells. Fill, decap and tap cells carry no logic and are left out,
# as are the macros.

import argparse
import re
import sys
from collections import Counter

import odb

SLVT_LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    counts = Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        match = FLAVOUR.search(master.getName())
        if not match:
            print(f"vt_share: no threshold flavour in {master.getName()}")
            sys.exit(1)
        counts[match[1]] += 1

    total = sum(counts.values())
    if total == 0:
        print("vt_share: no standard cells")
        sys.exit(1)
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"vt_share: SLVT {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


main()
