# =============================================================================
# select_spares.py
# Spare cells for a mapped patch, and the edit list
# =============================================================================

import argparse
import json
import os
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_(.+)_(\d+)$")


def box_distance(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1]))


# -----------------------------------------------------------------------------
# Base database
# -----------------------------------------------------------------------------

class Base:
    def __init__(self, path):
        with open(path) as handle:
            dump = json.load(handle)
        self.cells = dump["cells"]
        self.ports = dump["ports"]
        self.drivers = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            for pin, (net, direction) in cell["pins"].items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for name, port in self.ports.items():
            if port["net"] is not None and port["direction"] == "INPUT":
                self.drivers[port["net"]] = (None, name)

    def place_of_net_driver(self, net):
        cell, pin = self.drivers.get(net, (None, None))
        if cell is not None:
            return self.cells[cell]["x"], self.cells[cell]["y"]
        if pin is not None:
            return self.ports[pin]["x"], self.ports[pin]["y"]
        return None

    def place(self, cell):
        return self.cells[cell]["x"], self.cells[cell]["y"]

    def free_spares(self):
        """Spare cells whose outputs are open and whose inputs sit on tie nets."""
        spares = []
        for name, cell in self.cells.items():
            match = SPARE.match(name)
            if not match or "tie" in match.group(2):
                continue
            free = True
            for pin, (net, direction) in cell["pins"].items():
                if direction == "OUTPUT" and net is not None:
                    free = False
                if direction == "INPUT":
                    driver = self.drivers.get(net)
                    if driver is None or driver[0] is None or not SPARE.match(driver[0]) \
                            or "tie" not in SPARE.match(driver[0]).group(2):
                        free = False
            if free:
                spares.append(name)
        return spares

    def clock_leaves(self, gate):
        """Nets below a clock gate's output, through the tree's buffers, that reach flops."""
        start = self.cells[gate]["pins"]["GCLK"][0]
        leaves = []
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            flops = []
            for cell, pin in self.sinks.get(net, []):
                if pin == "CLK":
                    flops.append(cell)
                    continue
                outputs = [out_net for out_pin, (out_net, direction) in self.cells[cell]["pins"].items()
                           if direction == "OUTPUT" and out_net is not None]
                inputs = [in_pin for in_pin, (_, direction) in self.cells[cell]["pins"].items()
                          if direction == "INPUT"]
                if len(inputs) == 1 and len(outputs) == 1:
                    stack.append(outputs[0])
            if flops:
                x = sum(self.cells[flop]["x"] for flop in flops) / len(flops)
                y = sum(self.cells[flop]["y"] for flop in flops) / len(flops)
                leaves.append({"net": net, "sinks": len(flops), "x": x, "y": y})
        return leaves


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

class PatchCell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins            # pin: (net, direction)
        self.x = self.y = None
        self.spare = None


def read_mapped(path):
    """Cells of the mapped patch, with one name for each net, and what each output carries."""
    with open(path) as handle:
        module = json.load(handle)["modules"]["eco_patch"]
    canonical = {}
    for direction in ("input", "output"):
        for name, data in module["ports"].items():
            bit = data["bits"][0]
            if data["direction"] == direction and isinstance(bit, int):
                canonical.setdefault(bit, name)

    def net(bit):
        return canonical.get(bit, f"internal_{bit}") if isinstance(bit, int) else f"const_{bit}"

    cells = []
    for index, (name, data) in enumerate(sorted(module["cells"].items())):
        pins = {pin: (net(bits[0]), data["port_directions"][pin])
                for pin, bits in data["connections"].items()}
        cells.append(PatchCell(f"gate_{index}", data["type"], pins))
    outputs = {name: net(data["bits"][0]) for name, data in module["ports"].items()
               if data["direction"] == "output"}
    return cells, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="JSON dump of the routed base")
    parser.add_argument("--difference", required=True)
    parser.add_argument("--mapped", required=True, help="JSON of the patch mapped onto spare types")
    parser.add_argument("--reach", type=float, required=True, help="um from a spare to its target")
    parser.add_argument("--prefix", required=True, help="prefix of new net names")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = Base(arguments.base)
    with open(arguments.difference) as handle:
        difference = json.load(handle)
    cells, outputs = read_mapped(arguments.mapped)

    # Patch nets: module ports become base nets, inside nets new ones
    frontier = difference["frontier"]
    states = difference["states"]
    registers = difference["registers"]

    # An inverter of a frontier net whose complement the base already has
    # is left out, and its loads read that net.
    renamed = {}
    kept = []
    for cell in cells:
        pins = list(cell.pins.values())
        inputs = [net for net, direction in pins if direction == "input"]
        output = [net for net, direction in pins if direction == "output"]
        if len(inputs) == 1 and inputs[0].startswith("in_") and cell.master.startswith("INV") \
                and frontier[int(inputs[0][3:])]["complements"]:
            renamed[output[0]] = ("complement", int(inputs[0][3:]))
            continue
        kept.append(cell)
    cells = kept

    # Spare flops of the new registers
    for index, register in enumerate(registers):
        state = f"state_{states.index(index)}" if index in states else None
        pins = {"D": (outputs[f"out_{register['output']}"], "input"),
                "CLK": (f"clock_{index}", "input"),
                register["spare_output"]: (state or f"unread_{index}", "output")}
        if register["state_parity"]:
            raise RuntimeError("a spare flop whose output is the inverted state is not handled")
        cells.append(PatchCell(f"register_{index}", register["spare"], pins))

    # Gated clock of each new register
    gates = {}
    for name in base.cells:
        gates[re.sub(r"\\(.)", r"\1", name).replace("/", ".")] = name
    clock_leaves = {}
    for index, register in enumerate(registers):
        clock = register["clock"]
        if not clock.startswith("gate:") or clock.endswith("~"):
            raise RuntimeError(f"register {register['name']} is clocked by {clock}, not by a clock gate")
        gate = gates.get(clock[5:])
        if gate is None:
            raise RuntimeError(f"clock gate {clock[5:]} is not in the base")
        leaves = base.clock_leaves(gate)
        if not leaves:
            raise RuntimeError(f"clock gate {gate} reaches no flop in the base")
        clock_leaves[f"clock_{index}"] = leaves

    # Fixed points of each patch net
    targets = {}
    for index, target in enumerate(difference["targets"]):
        targets[f"out_{index}"] = target
    fixed = {}

    def add_fixed(net, place, weight=1):
        if place is not None:
            fixed.setdefault(net, []).append((place, weight))

    for index, item in enumerate(frontier):
        for member in item["members"][:8]:
            add_fixed(f"in_{index}", base.place_of_net_driver(member), 1 / min(len(item["members"]), 8))
    for net, target in targets.items():
        if "cell" in target:
            add_fixed(outputs[net], base.place(target["cell"]))
    for net, leaves in clock_leaves.items():
        for leaf in leaves:
            add_fixed(net, (leaf["x"], leaf["y"]), 0.2 / len(leaves))
    for net, (kind, index) in renamed.items():
        for member in frontier[index]["complements"][:8]:
            add_fixed(net, base.place_of_net_driver(member), 1 / min(len(frontier[index]["complements"]), 8))

    # Places by repeated averaging over each cell's nets
    points = [place for places in fixed.values() for place, _ in places]
    if not points:
        raise RuntimeError("the patch touches no placed base object")
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for cell in cells:
        cell.x, cell.y = centre
    for _ in range(30):
        for cell in cells:
            total_x = total_y = total_weight = 0.0
            for pin, (net, _) in cell.pins.items():
                for place, weight in fixed.get(net, []):
                    total_x += weight * place[0]
                    total_y += weight * place[1]
                    total_weight += weight
                for other in cells:
                    if other is not cell and any(other_net == net for other_net, _ in other.pins.values()):
                        total_x += other.x
                        total_y += other.y
                        total_weight += 1
            if total_weight:
                cell.x, cell.y = total_x / total_weight, total_y / total_weight

    # Free spares within reach, and the count the change needs
    free = {}
    for name in base.free_spares():
        free.setdefault(base.cells[name]["master"], []).append(name)
    needed = {}
    reachable = {}
    for cell in cells:
        needed[cell.master] = needed.get(cell.master, 0) + 1
        for name in free.get(cell.master, []):
            if box_distance((cell.x, cell.y), base.place(name)) <= arguments.reach:
                reachable.setdefault(cell.master, set()).add(name)
    short = False
    print(f"select_spares: the change needs {len(cells)} spare cells within {arguments.reach} um")
    for master in sorted(needed):
        count = len(reachable.get(master, ()))
        print(f"select_spares: {master:24s} needed {needed[master]:3d}, free within reach {count:3d}, "
              f"free in all {len(free.get(master, [])):4d}")
        short |= count < needed[master]
    if short:
        print("select_spares: too few free spares within reach; nothing is changed")
        sys.exit(1)

    # Nearest free spare for each cell, the scarcest kinds first
    taken = set()
    order = sorted(cells, key=lambda cell: (len(reachable.get(cell.master, ())), cell.name))
    for cell in order:
        choices = sorted((box_distance((cell.x, cell.y), base.place(name)), name)
                         for name in reachable.get(cell.master, ()) if name not in taken)
        if not choices:
            print(f"select_spares: no free {cell.master} within reach of {cell.name}; nothing is changed")
            sys.exit(1)
        cell.spare = choices[0][1]
        taken.add(cell.spare)
        cell.x, cell.y = base.place(cell.spare)

    # Base net of each frontier input and clock: the member nearest its spares
    def nearest(candidates, net):
        readers = [(cell.x, cell.y) for cell in cells
                   if any(other == net for other, _ in cell.pins.values())]
        if not readers:
            return candidates[0]
        best = None
        for candidate in candidates:
            place = base.place_of_net_driver(candidate)
            if place is None:
                continue
            cost = sum(box_distance(place, reader) for reader in readers)
            if best is None or cost < best[0]:
                best = (cost, candidate)
        return best[1] if best else candidates[0]

    net_of = {}
    for index, item in enumerate(frontier):
        net_of[f"in_{index}"] = nearest(item["members"], f"in_{index}")
    for net, (kind, index) in renamed.items():
        net_of[net] = nearest(frontier[index]["complements"], net)
    for net, leaves in clock_leaves.items():
        cell = next(cell for cell in cells if any(other == net for other, _ in cell.pins.values()))
        leaf = min(leaves, key=lambda leaf: box_distance((leaf["x"], leaf["y"]), (cell.x, cell.y)))
        net_of[net] = leaf["net"]

    # New nets for the patch's inside nets and outputs
    created = []
    for cell in cells:
        for pin, (net, direction) in cell.pins.items():
            if direction == "output" and net not in net_of:
                net_of[net] = f"{arguments.prefix}_{len(created)}"
                created.append(net_of[net])
    for name, source in outputs.items():
        if source.startswith("const_"):
            raise RuntimeError(f"patch output {name} is a constant, which needs a tie")
        if source not in net_of:
            raise RuntimeError(f"patch output {name} ({source}) has no net")
        net_of[name] = net_of[source]
    for cell in cells:
        for pin, (net, direction) in cell.pins.items():
            if net not in net_of:
                raise RuntimeError(f"patch net {net} of {cell.name} has no base net")

    # Edit list
    lines = [f"# Generated by flow/eco_metal/select_spares.py for {arguments.prefix}"]
    for swap in difference["tie_swaps"]:
        if swap["to_net"] not in base.drivers:
            lines.append(f"net {swap['to_net']}")
            lines.append(f"connect {swap['to']} {swap['to_pin']} {swap['to_net']}")
        for load, pin in swap["loads"]:
            lines.append(f"connect {load} {pin} {swap['to_net']}")
    for net in created:
        lines.append(f"net {net}")
    for cell in cells:
        for pin, (net, direction) in sorted(cell.pins.items()):
            lines.append(f"connect {cell.spare} {pin} {net_of[net]}")
    for net, target in targets.items():
        if "cell" not in target:
            raise RuntimeError(f"a changed port ({target['port']}) is not handled")
        lines.append(f"connect {target['cell']} {target['pin']} {net_of[net]}")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Record of the choice
    report = {
        "spares": [{"spare": cell.spare, "master": cell.master, "for": cell.name,
                    "x": cell.x, "y": cell.y} for cell in cells],
        "nets": net_of, "created": created, "needed": needed,
        "clock_nets": sorted({net_of[net] for net in clock_leaves}),
        "targets": difference["targets"], "inverters_saved": len(renamed),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)

    # Names for the cost report: loaded clock nets and the change's endpoints
    folder = os.path.dirname(os.path.abspath(arguments.edits))
    with open(os.path.join(folder, "clock_nets.txt"), "w") as handle:
        for net, leaves in clock_leaves.items():
            handle.write(" ".join([net_of[net]] + [leaf["net"] for leaf in leaves]) + "\n")
    pins = [f"{target['cell']}/{target['pin']}" for target in difference["targets"] if "cell" in target]
    pins += [f"{cell.spare}/D" for cell in cells if cell.name.startswith("register_")]
    with open(os.path.join(folder, "pins.txt"), "w") as handle:
        handle.write("".join(f"{pin}\n" for pin in pins))
    for cell in cells:
        print(f"select_spares: {cell.name:14s} {cell.master:22s} on {cell.spare} at ({cell.x:.2f}, {cell.y:.2f})")
    print(f"select_spares: {len(cells)} spares, {len(created)} new nets, "
          f"{len(renamed)} inverters saved by complementary base nets")


if __name__ == "__main__":
    main()
