# ============================================================================
# check_revision_ties.py
# Both tie cells of every metal revision bit
# ============================================================================

# Usage: openroad -python -exit scripts/check_revision_ties.py -- --database x.odb
# Each bit of the REVISION register's METAL field is read from one of two
# tie cells, a tie-high and a tie-low, placed side by side so that a metal
# change alone moves the bit. Fails unless every bit has both cells, fixed
# and dont_touch in one row with no gap between them, and exactly one of
# them driving the bit's read logic.

import argparse
import os
import re
import sys

import odb

METAL_BITS = 4
BIT = re.compile(r"g_bit\\?\[(\d+)\\?\]")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def loads(instance):
    count = 0
    for iterm in instance.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            count += sum(1 for other in iterm.getNet().getITerms() if other.isInputSignal())
            count += sum(1 for bterm in iterm.getNet().getBTerms() if bterm.getIoType() == "OUTPUT")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
    if not os.path.isfile(arguments.database):
        sys.exit(f"FAIL missing {arguments.database}")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Tie cells under the revision wrapper, by bit
    bits = {}
    for instance in block.getInsts():
        name = instance.getName()
        match = re.match(r"^TIE(HI|LO)", instance.getMaster().getName())
        if "u_metal_revision" not in name or match is None:
            continue
        bit = BIT.search(name)
        if bit is None:
            fail(f"{name} names no bit")
            continue
        level = match.group(1)
        pair = bits.setdefault(int(bit.group(1)), {})
        if level in pair:
            fail(f"bit {bit.group(1)} has two tie-{level.lower()} cells")
        pair[level] = instance

    if sorted(bits) != list(range(METAL_BITS)):
        fail(f"revision bits found {sorted(bits)}, expected 0 to {METAL_BITS - 1}")

    revision = 0
    for bit in sorted(bits):
        pair = bits[bit]
        missing = [level for level in ("HI", "LO") if level not in pair]
        if missing:
            fail(f"bit {bit} has no tie-{'high' if missing[0] == 'HI' else 'low'} cell")
            continue
        high, low = pair["HI"], pair["LO"]

        for cell in (high, low):
            if cell.getPlacementStatus() not in ("FIRM", "LOCKED"):
                fail(f"{cell.getName()} is {cell.getPlacementStatus()}, not fixed")
            if not cell.isDoNotTouch():
                fail(f"{cell.getName()} is not dont_touch")
            for iterm in cell.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                    fail(f"{cell.getName()}/{iterm.getMTerm().getName()} has no supply")

        # Side by side: one row, and the boxes touch
        high_box, low_box = high.getBBox(), low.getBBox()
        same_row = high_box.yMin() == low_box.yMin() and high_box.yMax() == low_box.yMax()
        touching = high_box.xMax() == low_box.xMin() or low_box.xMax() == high_box.xMin()
        if not (same_row and touching):
            fail(f"bit {bit}: ties at ({high_box.xMin() / micron:.3f}, {high_box.yMin() / micron:.3f})"
                 f" and ({low_box.xMin() / micron:.3f}, {low_box.yMin() / micron:.3f}) are not side by side")

        # Exactly one drives the read logic
        high_loads, low_loads = loads(high), loads(low)
        if (high_loads > 0) == (low_loads > 0):
            fail(f"bit {bit}: tie-high drives {high_loads} pins and tie-low {low_loads}; exactly one must drive")
            continue
        value = 1 if high_loads else 0
        revision |= value << bit
        print(f"bit {bit}: {high.getName()} and {low.getName()} at"
              f" ({high_box.xMin() / micron:.3f}, {high_box.yMin() / micron:.3f}),"
              f" tie-{'high' if value else 'low'} drives {high_loads + low_loads} pins, value {value}")

    if failures:
        print(f"check_revision_ties: {len(failures)} failures")
        sys.exit(1)
    print(f"check_revision_ties: metal revision {revision}, PASS")


main()
