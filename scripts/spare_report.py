# ============================================================================
# spare_report.py
# Spare cells of a database, and their reach
# ============================================================================

# Usage: openroad -python -exit scripts/spare_report.py -- --database x.odb
#            --config flow/config.mk [--csv spares.csv] [--distances d.csv]
# Fails when a register lies farther than SPARE_REACH from every free spare
# of some kind, when a free spare is not held by its own cluster's tie cells,
# or when a spare lies in the notch, a macro keep-out or the trunk's band.

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy
import odb

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+(?:_low)?)_(\d+)$")
FUNCTIONS = {
    "inv":     "inverter",
    "nand2":   "two-input NAND",
    "nor2":    "two-input NOR",
    "aoi21":   "AND-OR-invert, two and one inputs",
    "oai21":   "OR-AND-invert, two and one inputs",
    "xor2":    "two-input XOR",
    "buf":     "buffer",
    "dff":     "D flip-flop, rising edge, inverted output, no scan",
    "tie_low": "tie-low cell holding the cluster's free inputs",
}
REGISTER = re.compile(r"^(SDF|DFF)")

# Keep-outs, as flow/spare_cells.tcl keeps them: the macro halo of the
# outline, and a band either side of the dsp_clk trunk from the clock pin to
# the centre of the L's area, (5 W / 12, 5 H / 12)
KEEP_OUT = 1.08
TRUNK_HALF_WIDTH = 2.16

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def flow_setting(config, name):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"FLOW_HOME={flow_home}", f"DESIGN_CONFIG={os.path.abspath(config)}",
               f"print-{name}"]
    printed = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    match = re.search(rf"^{name}: (\S+)$", printed, re.MULTILINE)
    if match is None:
        sys.exit(f"FAIL flow setting {name} not found")
    return match.group(1)


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def segment_distance(x, y, start, end):
    (x1, y1), (x2, y2) = start, end
    length = (x2 - x1) ** 2 + (y2 - y1) ** 2
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x1) * (x2 - x1) + (y - y1) * (y2 - y1)) / length))
    return ((x - x1 - t * (x2 - x1)) ** 2 + (y - y1 - t * (y2 - y1)) ** 2) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--csv", help="list of spares for the block owner")
    parser.add_argument("--distances", help="distance from each register to each kind")
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    for path in (arguments.database, arguments.config):
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing {path}")
    reach = float(flow_setting(arguments.config, "SPARE_REACH"))

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def centre(instance):
        box = instance.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)

    # ------------------------------------------------------------------------
    # Spares and their state
    # ------------------------------------------------------------------------

    spares = []
    registers = []
    macros = []
    for instance in block.getInsts():
        match = SPARE.match(instance.getName())
        if match:
            spares.append((instance, int(match.group(1)), match.group(2)))
        elif instance.getMaster().isBlock():
            macros.append(instance)
        elif REGISTER.match(instance.getMaster().getName()):
            registers.append(instance)
    if not spares:
        sys.exit("FAIL no spare cells in the database")
    if not registers:
        sys.exit("FAIL no registers in the database")

    def signal_terms(instance):
        return [t for t in instance.getITerms() if t.getSigType() not in ("POWER", "GROUND")]

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    rows = []
    free = defaultdict(list)
    per_cluster = defaultdict(Counter)
    used_count = 0
    for instance, cluster, kind in spares:
        name = instance.getName()
        if kind not in FUNCTIONS:
            fail(f"{name}: unknown kind {kind}")
            continue
        if instance.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"{name} is {instance.getPlacementStatus()}, not fixed")
        if not instance.isDoNotTouch():
            fail(f"{name} is not dont_touch")
        for iterm in instance.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                fail(f"{name}/{iterm.getMTerm().getName()} has no supply")

        # A spare is free while every input hangs on a tie cell of its own
        # cluster and its output drives nothing
        used = False
        for iterm in signal_terms(instance):
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                if kind != "tie_low" and net is not None and any(t.isInputSignal() for t in net.getITerms()):
                    used = True
                continue
            if net is None:
                fail(f"{name}/{pin} is open")
                continue
            source = driver(net)
            tie = SPARE.match(source.getName()) if source is not None else None
            if tie is None or tie.group(2) != "tie_low":
                used = True
            elif int(tie.group(1)) != cluster:
                fail(f"{name}/{pin} is held by {source.getName()}, a tie of another cluster")
        if any(t.getSigType() in ("POWER", "GROUND") and t.getNet() is not None
               and t.getNet().getSigType() not in ("POWER", "GROUND") for t in instance.getITerms()):
            fail(f"{name} has a supply pin on a signal net")
        used_count += used and kind != "tie_low"

        x, y = centre(instance)
        per_cluster[cluster][kind] += 1
        if not used and kind != "tie_low":
            free[kind].append((x, y))
        rows.append((name, f"c{cluster:02d}", kind, FUNCTIONS[kind], instance.getMaster().getName(),
                     f"{x:.3f}", f"{y:.3f}", str(instance.getOrient()), "used" if used else "free"))

    # ------------------------------------------------------------------------
    # Keep-outs: the notch, the macros' halos and the trunk's band
    # ------------------------------------------------------------------------

    core = [(p.getX() / micron, p.getY() / micron) for p in block.getCoreAreaPolygon().getPoints()]
    die = block.getDieArea()
    trunk_end = (5.0 * die.dx() / 12 / micron, 5.0 * die.dy() / 12 / micron)
    clock = block.findBTerm("dsp_clk")
    if clock is None or not list(clock.getBPins()):
        sys.exit("FAIL no dsp_clk pin")
    pin = list(clock.getBPins())[0].getBBox()
    trunk_start = ((pin.xMin() + pin.xMax()) / 2 / micron, (pin.yMin() + pin.yMax()) / 2 / micron)
    guards = []
    for macro in macros:
        box = macro.getBBox()
        guards.append((macro.getName(), box.xMin() / micron - KEEP_OUT, box.yMin() / micron - KEEP_OUT,
                       box.xMax() / micron + KEEP_OUT, box.yMax() / micron + KEEP_OUT))
    for instance, _, _ in spares:
        box = instance.getBBox()
        x_low, y_low = box.xMin() / micron, box.yMin() / micron
        x_high, y_high = box.xMax() / micron, box.yMax() / micron
        corners = [(x_low, y_low), (x_high, y_low), (x_high, y_high), (x_low, y_high)]
        if not all(inside(core, (x_low + x_high) / 2, y) for y in (y_low + 1e-3, y_high - 1e-3)):
            fail(f"{instance.getName()} lies outside the core of the L")
        for name, g_x_low, g_y_low, g_x_high, g_y_high in guards:
            if x_low < g_x_high and g_x_low < x_high and y_low < g_y_high and g_y_low < y_high:
                fail(f"{instance.getName()} lies in the keep-out of {name}")
        if min(segment_distance(x, y, trunk_start, trunk_end) for x, y in corners) < TRUNK_HALF_WIDTH:
            fail(f"{instance.getName()} lies within {TRUNK_HALF_WIDTH} um of the dsp_clk trunk")

    # ------------------------------------------------------------------------
    # Counts
    # ------------------------------------------------------------------------

    kinds = [k for k in FUNCTIONS if any(k in counts for counts in per_cluster.values())]
    cell_count = sum(1 for i in block.getInsts()
                     if not i.getMaster().isBlock()
                     and not i.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")))
    print(f"spares: {len(spares)} cells in {len(per_cluster)} clusters, "
          f"{100.0 * len(spares) / cell_count:.2f}% of {cell_count} standard cells "
          f"without fill, decap and taps; {used_count} used")
    # Clusters of equal contents share a line
    groups = defaultdict(list)
    for cluster in sorted(per_cluster):
        groups[tuple(per_cluster[cluster][k] for k in kinds)].append(f"c{cluster:02d}")
    print("clusters " + " ".join(f"{k:>7s}" for k in kinds))
    for counts, names in groups.items():
        print(f"{len(names):8d} " + " ".join(f"{count:7d}" for count in counts) + "  " + " ".join(names))
    totals = Counter()
    for counts in per_cluster.values():
        totals.update(counts)
    print("   total " + " ".join(f"{totals[k]:7d}" for k in kinds))
    masters = Counter(instance.getMaster().getName() for instance, _, _ in spares)
    print("masters " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))

    # ------------------------------------------------------------------------
    # Reach: Manhattan distance, centre to centre, from each register to the
    # nearest free spare of each kind
    # ------------------------------------------------------------------------

    register_points = numpy.array([centre(r) for r in registers])
    distances = {}
    for kind in kinds:
        if kind == "tie_low":
            continue
        if not free[kind]:
            fail(f"no free spare of kind {kind}")
            continue
        points = numpy.array(free[kind])
        spans = numpy.abs(register_points[:, None, :] - points[None, :, :]).sum(axis=2)
        distances[kind] = spans.min(axis=1)

    # The reach is a property of the base. Once a metal-only ECO has used
    # spares, the reach of those left is reported without being judged.
    judged = used_count == 0
    print(f"reach: {len(registers)} registers, limit {reach:.1f} um"
          + ("" if judged else f", not judged with {used_count} spares used"))
    print("kind        p50     p90     p99     max   beyond")
    for kind, values in distances.items():
        beyond = int((values > reach).sum())
        p50, p90, p99 = numpy.percentile(values, [50, 90, 99])
        print(f"{kind:8s} {p50:7.2f} {p90:7.2f} {p99:7.2f} {values.max():7.2f} {beyond:8d}")
        if beyond and judged:
            worst = int(values.argmax())
            fail(f"{beyond} registers farther than {reach} um from a free {kind}, "
                 f"such as {registers[worst].getName()} at {values[worst]:.2f} um")

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    command = f"scripts/spare_report.py --database {os.path.relpath(arguments.database)}"
    if arguments.csv:
        with open(arguments.csv, "w") as out:
            out.write(f"# Generated by {command}; do not edit.\n")
            out.write("name,cluster,kind,function,master,x_um,y_um,orientation,state\n")
            for row in sorted(rows):
                out.write(",".join(f'"{v}"' if "," in v else v for v in row) + "\n")
    if arguments.distances:
        with open(arguments.distances, "w") as out:
            out.write(f"# Generated by {command}; do not edit.\n")
            out.write("register,x_um,y_um," + ",".join(f"{k}_um" for k in distances) + "\n")
            for index, register in enumerate(registers):
                x, y = register_points[index]
                out.write(f"{register.getName()},{x:.3f},{y:.3f},"
                          + ",".join(f"{distances[k][index]:.2f}" for k in distances) + "\n")

    if failures:
        print(f"spare_report: {len(failures)} failures")
        sys.exit(1)
    print("spare_report: PASS")


main()
