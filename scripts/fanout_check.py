# ============================================================================
# fanout_check.py
# Sinks driven by each estimate-path register
# ============================================================================

# Usage: openroad -python -exit scripts/fanout_check.py -- --database x.odb
# Sinks are the instance input pins and ports on the net of a register
# output. The specification judges the figure after routing.

import argparse
import os
import re
import sys

import odb

FANOUT_LIMIT = 24
REPORT_COUNT = 10
UNITS = ("u_re_input", "u_gold_gen", "u_pilot_ls", "u_dmrs_buffer",
         "u_pilot_window", "u_wiener_interp", "u_rotator")
REGISTER = re.compile(r"^(S?DFF|SDF[HL]|DHL|DLL)")


def fail(message):
    print(f"fanout_check: {message}")
    print("FANOUT FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, arguments.database)
    except Exception as error:
        fail(f"cannot read {arguments.database}: {error}")
    if database.getChip() is None:
        fail(f"no design in {arguments.database}")
    block = database.getChip().getBlock()

    # Register outputs by unit
    drivers = []
    registers = dict.fromkeys(UNITS, 0)
    for instance in block.getInsts():
        name = instance.getName()
        unit = name.split("/", 1)[0]
        if unit not in registers or not REGISTER.match(instance.getMaster().getName()):
            continue
        registers[unit] += 1
        for iterm in instance.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            sinks = len(net.getBTerms())
            sinks += sum(1 for load in net.getITerms() if load.isInputSignal())
            pin = iterm.getMTerm().getName()
            drivers.append((sinks, f"{name}/{pin}", instance.getMaster().getName()))

    for unit, count in registers.items():
        print(f"{unit:16s} {count:5d} registers")
        if count == 0:
            fail(f"no register found in {unit}")

    # Worst drivers
    drivers.sort(key=lambda driver: -driver[0])
    print(f"worst {REPORT_COUNT}:")
    for sinks, pin, master in drivers[:REPORT_COUNT]:
        print(f"  {sinks:4d}  {pin}  ({master})")

    over = sum(1 for driver in drivers if driver[0] > FANOUT_LIMIT)
    verdict = "PASS" if over == 0 else "FAIL"
    print(f"fanout_check: worst {drivers[0][0]} sinks over {len(drivers)} register outputs, "
          f"{over} above {FANOUT_LIMIT}")
    print(f"FANOUT {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


main()
