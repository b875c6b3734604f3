# =============================================================================
# dump_database.py
# Cells, pins, nets and places of a routed database
# =============================================================================

import argparse
import json
import sys

import odb

SUPPLY = {"POWER", "GROUND"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Cells with signal pins
    cells = {}
    for instance in block.getInsts():
        pins = {}
        for iterm in instance.getITerms():
            if iterm.getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = [net.getName() if net is not None else None,
                                                iterm.getIoType()]
        if not pins:
            continue
        box = instance.getBBox()
        cells[instance.getName()] = {
            "master": instance.getMaster().getName(),
            "status": instance.getPlacementStatus(),
            "dont_touch": bool(instance.isDoNotTouch()),
            "x": (box.xMin() + box.xMax()) / 2 / units,
            "y": (box.yMin() + box.yMax()) / 2 / units,
            "pins": pins,
        }

    # Ports
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        net = bterm.getNet()
        box = bterm.getBBox()
        ports[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "net": net.getName() if net is not None else None,
            "x": (box.xMin() + box.xMax()) / 2 / units,
            "y": (box.yMin() + box.yMax()) / 2 / units,
        }

    # Clock nets and special nets
    nets = {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        nets[net.getName()] = {"type": net.getSigType(), "special": bool(net.isSpecial())}

    with open(arguments.output, "w") as handle:
        json.dump({"cells": cells, "ports": ports, "nets": nets}, handle)
    print(f"dump_database: {len(cells)} cells, {len(ports)} ports, {len(nets)} nets")


if __name__ == "__main__":
    main()
