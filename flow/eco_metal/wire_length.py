# =============================================================================
# wire_length.py
# Routed length of named nets
# =============================================================================

# Usage: openroad -python -exit wire_length.py -- --database x.odb
#        --nets nets.txt --output lengths.txt

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(arguments.output, "w") as handle:
        for name in names:
            net = block.findNet(name)
            if net is None:
                handle.write(f"length {name} absent\n")
                continue
            wire = net.getWire()
            length = wire.getLength() / units if wire is not None else 0.0
            handle.write(f"length {name} {length:.2f}\n")


if __name__ == "__main__":
    main()
