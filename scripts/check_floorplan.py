# =============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

import odb

# -----------------------------------------------------------------------------
# Targets, in um unless stated
# -----------------------------------------------------------------------------

# Utilization of the L core by cells, taps and macros. The outline is sized
# at 54% for the scan netlist; the band allows for the port and repair buffers
# that placement adds and the synthesis buffers that it removes.
UTILIZATION      = 54.0
UTILIZATION_BAND = 4.0

# The lower half and the upper-left quarter near the same density: cells over
# the core that macros leave free, in points
DENSITY_BAND = 10.0

# Macros: the quarter of the bounding box that holds each, and its
# orientation (R0 puts the pins on the west edge, MY on the east edge)
MACROS = {
    "u_dmrs_ram0":  ("lower_right", "R0"),
    "u_dmrs_ram1":  ("lower_right", "R0"),
    "u_kernel_ram": ("lower_right", "R0"),
    "u_trs_ram0":   ("upper_left", "MY"),
    "u_trs_ram1":   ("upper_left", "R0"),
}
PIN_ROOM = 5.0          # free core beside each macro's pin edge

# Pins
RE_REACH       = 42.0           # from the inner corner, along both notch edges
ESTIMATE_REACH = 0.25           # of W, either side of W/2 on the bottom edge
LEFT_BAND      = (0.35, 0.75)   # of H
DSP_CLK_AT     = (0.42, 0.02)   # of H, and the tolerance
LEFT_PORTS = re.compile(r"^(apb_\w+|irq|dsp_clk|apb_clk|dsp_rst_n|apb_rst_n|scan_\w+)(\[\d+\])?$")

# Scan
CHAIN_COUNT = 8
SPARE_FLOP = re.compile(r"^spare_c\d+_dff_\d+$")

# Routing
TOP_SIGNAL_LAYER = "M7"
SETTINGS         = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--final", action="store_true",
                        help="a routed database: report utilization without judging it")
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    for path in (arguments.database, arguments.config, arguments.outline):
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing {path}")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def um(value):
        return value / micron

    def box_um(box):
        return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))

    die = block.getDieArea()
    width, height = um(die.xMax()), um(die.yMax())
    half_width, half_height = width / 2, height / 2
    core_points = [(um(p.getX()), um(p.getY()))
                   for p in block.getCoreAreaPolygon().getPoints()]
    core_area = polygon_area(core_points)
    print(f"die {width:.3f} x {height:.3f} um, core {core_area:.0f} um2")

    # -------------------------------------------------------------------------
    # Utilization
    # -------------------------------------------------------------------------

    instances = list(block.getInsts())
    for instance in instances:
        if not instance.isPlaced():
            fail(f"{instance.getName()} is not placed")
    # Fill and decap cells fill the rows after routing and use no area
    logic = [i for i in instances
             if not i.getMaster().getName().startswith(("FILLER", "DECAP"))]
    used = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
               for i in logic)
    utilization = 100 * used / core_area
    print(f"utilization {utilization:.1f}%")

    # The specification's 54% is the starting utilization: the tree, repair
    # and hold buffers add to it after placement.
    if arguments.final:
        print("utilization not judged: the target is the starting utilization")
    elif abs(utilization - UTILIZATION) > UTILIZATION_BAND:
        fail(f"utilization {utilization:.1f}% outside {UTILIZATION} +- {UTILIZATION_BAND}%")

    # Density of the lower half and of the upper-left quarter
    core_low_y = min(y for _, y in core_points)
    core_top_y = max(y for _, y in core_points)
    core_left_x = min(x for x, _ in core_points)
    core_right_x = max(x for x, _ in core_points)
    notch_x = min(x for x, y in core_points if y == core_top_y and x > core_left_x)
    parts = {
        "lower half": (core_left_x, core_low_y, core_right_x, half_height),
        "upper-left quarter": (core_left_x, half_height, notch_x, core_top_y),
    }
    density = {}
    for part, (x_low, y_low, x_high, y_high) in parts.items():
        free = (x_high - x_low) * (y_high - y_low)
        taken = 0.0
        for instance in logic:
            box = box_um(instance.getBBox())
            area = (box[2] - box[0]) * (box[3] - box[1])
            centre_y = (box[1] + box[3]) / 2
            if not y_low <= centre_y < y_high:
                continue
            if instance.getMaster().isBlock():
                free -= area
            else:
                taken += area
        density[part] = 100 * taken / free
        print(f"density of the {part}: {density[part]:.1f}%")
    spread = abs(density["lower half"] - density["upper-left quarter"])
    if spread > DENSITY_BAND:
        fail(f"densities differ by {spread:.1f} points, more than {DENSITY_BAND}")

    # -------------------------------------------------------------------------
    # Macros
    # -------------------------------------------------------------------------

    settings = {}
    with open(arguments.outline) as outline:
        for line in outline:
            match = re.match(r"export (\w+)\s*=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    keep_out_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    keep_out_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    if keep_out_x <= 0 or keep_out_y <= 0:
        fail("no macro keep-out in the flow settings")

    quarters = {
        "lower_right": (half_width, 0, width, half_height),
        "upper_left": (0, half_height, half_width, height),
    }
    macros = {i.getName().split("/")[0]: i for i in instances if i.getMaster().isBlock()}
    if set(macros) != set(MACROS):
        fail(f"macros {sorted(macros)}, expected {sorted(MACROS)}")
    rows = [box_um(row.getBBox()) for row in block.getRows()]
    cells = [(i.getName(), box_um(i.getBBox())) for i in instances
             if not i.getMaster().isBlock()]
    macro_boxes = {name: box_um(i.getBBox()) for name, i in macros.items()}

    for name, instance in sorted(macros.items()):
        if name not in MACROS:
            continue
        quarter, orientation = MACROS[name]
        box = macro_boxes[name]
        x_low, y_low, x_high, y_high = quarters[quarter]
        if not (x_low <= box[0] and box[2] <= x_high and y_low <= box[1] and box[3] <= y_high):
            fail(f"{name} at {box} is outside the {quarter} quarter")
        if instance.getOrient() != orientation:
            fail(f"{name} is {instance.getOrient()}, expected {orientation}")
        if not instance.isFixed():
            fail(f"{name} is not fixed")

        # Keep-out: no row and no cell within it
        guard = (box[0] - keep_out_x, box[1] - keep_out_y,
                 box[2] + keep_out_x, box[3] + keep_out_y)
        if any(overlaps(guard, row) for row in rows):
            fail(f"{name}: a row enters its keep-out")
        intruders = [cell for cell, cell_box in cells if overlaps(guard, cell_box)]
        if intruders:
            fail(f"{name}: {len(intruders)} cells in its keep-out, such as {intruders[0]}")

        # Room at the pins, inside the core
        if orientation == "MY":
            room = (box[2], box[1], box[2] + PIN_ROOM, box[3])
        else:
            room = (box[0] - PIN_ROOM, box[1], box[0], box[3])
        others = [other for other, other_box in macro_boxes.items()
                  if other != name and overlaps(room, other_box)]
        centre_y = (room[1] + room[3]) / 2
        if others or not all(inside(core_points, x, centre_y) for x in (room[0], room[2])):
            fail(f"{name}: no room at its pins")

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    estimate_low = half_width - ESTIMATE_REACH * width
    estimate_high = half_width + ESTIMATE_REACH * width
    notch_edges = set()
    signal_pin_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                x_low, y_low, x_high, y_high = box_um(box)
                x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
                if supply:
                    if layer != "M9":
                        fail(f"supply pin {name} on {layer}, not M9")
                    continue
                signal_pin_layers.add(layer)
                if name.startswith("s_axis_re_"):
                    if abs(x_high - half_width) < 1e-3 and half_height <= y <= half_height + RE_REACH:
                        notch_edges.add("vertical")
                    elif abs(y_high - half_height) < 1e-3 and half_width <= x <= half_width + RE_REACH:
                        notch_edges.add("horizontal")
                    else:
                        fail(f"{name} at ({x:.2f}, {y:.2f}) is not on a notch edge near the corner")
                elif name.startswith("m_axis_est_"):
                    if not (y_low < 1e-3 and estimate_low <= x <= estimate_high):
                        fail(f"{name} at ({x:.2f}, {y:.2f}) is not on the bottom edge near W/2")
                elif LEFT_PORTS.match(name):
                    low, high = LEFT_BAND
                    if not (x_low < 1e-3 and low * height <= y <= high * height):
                        fail(f"{name} at ({x:.2f}, {y:.2f}) is not on the left edge"
                             f" between {low} H and {high} H")
                    at, reach = DSP_CLK_AT
                    if name == "dsp_clk" and abs(y - at * height) > reach * height:
                        fail(f"dsp_clk at y {y:.2f} is not near {at} H")
                else:
                    fail(f"{name} has no side")
    if notch_edges != {"vertical", "horizontal"}:
        fail(f"RE pins use the notch edges {sorted(notch_edges)}, not both")

    # -------------------------------------------------------------------------
    # Scan chains
    # -------------------------------------------------------------------------

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def passes(instance):
        return re.match(r"^(BUF|INV|HB\d)", instance.getMaster().getName()) is not None

    def clock_port(instance):
        net = instance.findITerm("CLK").getNet()
        while net is not None:
            ports = list(net.getBTerms())
            if ports:
                return ports[0].getName()
            source = driver(net)
            if source is None:
                return None
            cell = source.getInst()
            if cell.getMaster().getName().startswith("ICG"):
                net = cell.findITerm("CLK").getNet()
            elif passes(cell):
                net = cell.findITerm("A").getNet()
            else:
                return None
        return None

    def source_flop(net):
        while net is not None:
            source = driver(net)
            if source is None:
                return None
            cell = source.getInst()
            if not passes(cell):
                return cell if cell.findITerm("CLK") is not None else None
            net = cell.findITerm("A").getNet()
        return None

    # Scan inputs reached from a net through buffers and inverters
    def next_stage(net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                cell = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(("flop", cell))
                elif passes(cell):
                    output = next(t for t in cell.getITerms() if t.isOutputSignal())
                    if output.getNet() is not None:
                        pending.append(output.getNet())
        return found

    scan_flops = {i.getName() for i in instances
                  if i.getMaster().getName().startswith("SDF")}
    chained = set()
    lengths = {}
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is missing or open")
            continue
        net = port.getNet()
        members = []
        clocks = set()
        end = None
        while True:
            stages = [s for s in next_stage(net) if s[0] == "port" or s[1].getName() not in chained]
            flops = [s for s in stages if s[0] == "flop"]
            outputs = [s for s in stages if s[0] == "port" and s[1].startswith("scan_out")]
            if len(flops) == 1 and not outputs:
                flop = flops[0][1]
                chained.add(flop.getName())
                members.append(flop)
                clocks.add(clock_port(flop))
                net = flop.findITerm("QN").getNet()
                if net is None:
                    break
            else:
                end = outputs[0][1] if len(outputs) == 1 and not flops else None
                break
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} does not end on scan_out[{chain}] after {len(members)} flops")
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {chain} has clocks {sorted(str(c) for c in clocks)}")
        if members:
            last = members[-1]
            source = source_flop(last.findITerm("D").getNet())
            if source is not None and clock_port(source) != clock_port(last):
                fail(f"chain {chain} ends on {last.getName()}, a synchronizer's first stage")
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        lengths.setdefault(clock, []).append(len(members))
        print(f"chain {chain}: {clock}, {len(members)} flops")

    for clock, counts in lengths.items():
        if max(counts) - min(counts) > 1:
            fail(f"{clock} chains are unbalanced: {counts}")
    unchained = scan_flops - chained
    if unchained:
        fail(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")

    # Flops outside the chains: the spare flops, plain flops whose clock and
    # data are tied low until a metal-only ECO uses one, and the flops with an
    # asynchronous clear or set, which no ASAP7 scan flop has. Any other flop
    # outside the chains fails.
    spare_flops = []
    clear_flops = []
    for instance in instances:
        master = instance.getMaster()
        name = instance.getName()
        if master.isBlock() or not master.isSequential() or name in scan_flops \
                or master.getName().startswith("ICG"):
            continue
        inputs = {t.getName() for t in master.getMTerms()
                  if t.getIoType() == "INPUT" and t.getSigType() not in ("POWER", "GROUND")}
        if SPARE_FLOP.match(name):
            spare_flops.append(name)
        elif inputs - {"CLK", "D"}:
            clear_flops.append(name)
        else:
            fail(f"{name} ({master.getName()}) is a flop outside the chains")
    flop_count = len(scan_flops) + len(spare_flops) + len(clear_flops)
    unscanned = len(spare_flops) + len(clear_flops)
    print(f"outside the chains: {len(spare_flops)} spare flops, {len(clear_flops)} flops with"
          f" an asynchronous clear or set")
    if clear_flops:
        print("  with a clear or set: " + ", ".join(sorted(clear_flops)))
    if spare_flops:
        print("  spare: " + ", ".join(sorted(spare_flops)))
    if flop_count:
        print(f"coverage cost: {unscanned} of {flop_count} flops unscanned"
              f" ({100.0 * unscanned / flop_count:.2f}%), of which {len(spare_flops)} are spare")

    # -------------------------------------------------------------------------
    # Routing layers
    # -------------------------------------------------------------------------

    technology = database.getTech()
    top_level = technology.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    config = os.path.abspath(arguments.config)
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"FLOW_HOME={flow_home}", f"DESIGN_CONFIG={config}"] \
        + [f"print-{name}" for name in SETTINGS]
    printed = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    for name in SETTINGS:
        match = re.search(rf"^{name}: (\S+)$", printed, re.MULTILINE)
        if match is None:
            fail(f"flow setting {name} not found")
            continue
        layer = technology.findLayer(match.group(1))
        if layer is None or layer.getRoutingLevel() > top_level:
            fail(f"{name} is {match.group(1)}, above {TOP_SIGNAL_LAYER}")
        print(f"{name} {match.group(1)}")
    for layer in signal_pin_layers:
        if technology.findLayer(layer).getRoutingLevel() > top_level:
            fail(f"signal pins on {layer}, above {TOP_SIGNAL_LAYER}")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
