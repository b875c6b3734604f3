# =============================================================================
# difference.py
# Logic difference between the routed base and the new netlist
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import rectify  # noqa: E402

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

WIDTH          = 1024   # random patterns per simulation
MAX_VARIABLES  = 16     # cut points of an exhaustive local proof
MAX_CONE_CELLS = 400    # cells of one side of a local proof
TRIES          = 4      # candidates tried for one net
MAX_SAT_CELLS  = 30000  # cells of one side of a proof by the SAT solver
SAT_SOLVER     = ["yices-sat"]
SAT_SECONDS    = 20     # time limit of one SAT proof

# Kept tie cells of the metal revision, matched by instance name
REVISION_TIE = re.compile(r"u_metal_revision\.")

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def normal_name(name):
    """Hierarchical name with dots and without escapes."""
    return re.sub(r"\\(.)", r"\1", name).replace("/", ".")


def register_name(name):
    return REGISTER_SUFFIX.sub("", normal_name(name))


def random_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    value = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(digest, "big")
        digest = hashlib.sha256(digest).digest()
    return value & ((1 << WIDTH) - 1)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, master, kind, library):
        self.name = name
        self.master = master
        self.kind = kind            # comb, flop, gate, macro
        self.library = library      # liberty.Cell or None
        self.inputs = {}
        self.outputs = {}


class Netlist:
    """Cells and nets of one design; nets are integers, constants are -1 and -2."""

    CONST0 = -1
    CONST1 = -2

    def __init__(self, side):
        self.side = side
        self.net_names = []
        self.net_index = {}
        self.cells = []
        self.driver = []            # per net: (cell, pin) or None
        self.sinks = []             # per net: [(cell, pin)]
        self.ports = {}             # name: (direction, net)
        self.port_of_net = {}

    def net(self, name):
        if name is None:
            return None
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.sinks.append([])
        return index

    def add_cell(self, cell):
        self.cells.append(cell)
        for pin, net in cell.outputs.items():
            if net is not None and net >= 0:
                if self.driver[net] is not None:
                    raise RuntimeError(f"{self.side}: net {self.net_names[net]} has two drivers")
                self.driver[net] = (cell, pin)
        for pin, net in cell.inputs.items():
            if net is not None and net >= 0:
                self.sinks[net].append((cell, pin))


def cell_kind(library):
    if library is None:
        return "macro"
    return library.kind


def read_base(path, functions):
    with open(path) as handle:
        dump = json.load(handle)
    netlist = Netlist("base")
    netlist.places = {}
    netlist.dump = dump
    for name, data in dump["cells"].items():
        library = functions.get(liberty.flavourless(data["master"]))
        cell = Cell(name, data["master"], cell_kind(library), library)
        for pin, (net_name, direction) in data["pins"].items():
            net = netlist.net(net_name)
            if direction == "OUTPUT":
                cell.outputs[pin] = net
            else:
                cell.inputs[pin] = net
        netlist.add_cell(cell)
        netlist.places[name] = (data["x"], data["y"])
    for name, data in dump["ports"].items():
        net = netlist.net(data["net"])
        netlist.ports[name] = (data["direction"].lower(), net)
        netlist.port_of_net.setdefault(net, []).append(name)
    return netlist


def bit_names(name, data):
    bits = data["bits"]
    if len(bits) == 1 and "offset" not in data:
        return [(name, bits[0])]
    offset = data.get("offset", 0)
    names = []
    for index, bit in enumerate(bits):
        position = offset + (len(bits) - 1 - index if data.get("upto") else index)
        names.append((f"{name}[{position}]", bit))
    return names


def read_new(path, functions):
    with open(path) as handle:
        module = json.load(handle)["modules"]["chest"]
    netlist = Netlist("new")

    # One readable name for each bit
    names = {}
    for name, data in sorted(module["netnames"].items(),
                             key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit_name, bit in bit_names(name, data):
            if isinstance(bit, int):
                names.setdefault(bit, bit_name)

    def net(bit):
        if bit == "0" or bit == "x" or bit == "z":
            return Netlist.CONST0
        if bit == "1":
            return Netlist.CONST1
        return netlist.net(names.get(bit, f"bit{bit}"))

    for name, data in module["cells"].items():
        library = functions.get(liberty.flavourless(data["type"]))
        cell = Cell(name, data["type"], cell_kind(library), library)
        for port, bits in data["connections"].items():
            direction = data["port_directions"][port]
            pins = [(port, bits[0])] if len(bits) == 1 else \
                   [(f"{port}[{index}]", bit) for index, bit in enumerate(bits)]
            for pin, bit in pins:
                if direction == "output":
                    cell.outputs[pin] = net(bit)
                else:
                    cell.inputs[pin] = net(bit)
        netlist.add_cell(cell)
    for name, data in module["ports"].items():
        for bit_name, bit in bit_names(name, data):
            index = net(bit)
            netlist.ports[bit_name] = (data["direction"], index)
            netlist.port_of_net.setdefault(index, []).append(bit_name)
    return netlist


# -----------------------------------------------------------------------------
# Sources, functions and order
# -----------------------------------------------------------------------------

class Model:
    """A netlist as combinational logic between named sources and compare points."""

    def __init__(self, netlist, held, clock_ports):
        self.netlist = netlist
        self.source = {}            # net: (key, parity, constant or None)
        self.functions = {}         # master: {pin: (code, function, inputs)}
        self.points = {}            # key: (net, parity)
        self.clocks = {}            # key: clock source key
        self.order = []
        self.held = set()
        self.clock_nets = set()
        self.registers = {}         # key: cell
        self.gates = {}             # key: cell
        self.undriven = []

        for name, (direction, net) in netlist.ports.items():
            if direction == "input" and net is not None:
                if name in held:
                    self.source[net] = (f"const:{held[name]}", 0, held[name])
                    self.held.add(net)
                else:
                    self.source[net] = (f"port:{name}", 0, None)
            elif direction == "output" and net is not None:
                self.points[f"port:{name}"] = (net, 0)

        for cell in netlist.cells:
            # A cell that drives nothing, such as a spare, adds no logic
            if all(net is None or net < 0 or (not netlist.sinks[net] and net not in netlist.port_of_net)
                   for net in cell.outputs.values()):
                continue
            if cell.kind == "flop":
                self.add_flop(cell)
            elif cell.kind == "gate":
                key = f"gate:{normal_name(cell.name)}"
                self.gates[key] = cell
                for pin, net in cell.outputs.items():
                    if net is not None and net >= 0:
                        self.source[net] = (key, 0, None)
                if "ENA" in cell.inputs:
                    self.points[f"{key}:ENA"] = (cell.inputs["ENA"], 0)
            elif cell.kind == "macro":
                for pin, net in cell.outputs.items():
                    if net is not None and net >= 0:
                        self.source[net] = (f"macro:{normal_name(cell.name)}/{pin}", 0, None)
                for pin, net in cell.inputs.items():
                    self.points[f"macro:{normal_name(cell.name)}/{pin}"] = (net, 0)
            elif cell.kind == "comb" and not cell.library.inputs:
                # Revision ties are named sources, since a metal change moves
                # them. Every other tie is a constant.
                named = REVISION_TIE.search(normal_name(cell.name))
                for pin, net in cell.outputs.items():
                    if net is not None and net >= 0:
                        value = int(cell.library.outputs[pin].strip())
                        key = f"tie:{normal_name(cell.name)}" if named else f"const:{value}"
                        self.source[net] = (key, 0, value)
            elif cell.kind != "comb":
                raise RuntimeError(f"{netlist.side}: cell {cell.name} of kind {cell.kind} not handled")

        self.sort()
        self.mark_held(clock_ports)
        for key, cell in list(self.registers.items()) + list(self.gates.items()):
            self.clocks[key] = self.clock_source(cell.inputs.get("CLK"))

    def add_flop(self, cell):
        library = cell.library
        key = f"reg:{register_name(cell.name)}"
        if key in self.registers:
            raise RuntimeError(f"{self.netlist.side}: two registers named {key}")
        self.registers[key] = cell
        for pin, net in cell.outputs.items():
            if net is None or net < 0:
                continue
            function = library.outputs[pin]
            tree = liberty.Expression(function).tree
            parity = 1 if tree[0] == "not" else 0
            self.source[net] = (key, parity, None)
        # Next state as D or !D with the scan enable held
        parity, _ = flop_parities(library)
        self.points[key] = (cell.inputs["D"], parity)
        if "SE" in cell.inputs:
            self.points[f"{key}:SE"] = (cell.inputs["SE"], 0)

    def compiled(self, cell, pin):
        key = (cell.master, pin)
        if key not in self.functions:
            tree = liberty.Expression(cell.library.outputs[pin]).tree
            inputs = liberty.variables(tree)
            code = eval(f"lambda M, {', '.join(inputs) or '_'}: {liberty.python_code(tree)}") \
                if inputs else eval(f"lambda M: {liberty.python_code(tree)}")
            self.functions[key] = (code, tree, inputs)
        return self.functions[key]

    def sort(self):
        """Combinational cells in order from sources to compare points."""
        netlist = self.netlist
        waiting = {}
        ready = []
        for cell in netlist.cells:
            if cell.kind != "comb" or all(net in self.source for net in cell.outputs.values()
                                          if net is not None and net >= 0):
                continue
            count = 0
            for net in cell.inputs.values():
                if net is not None and net >= 0 and net not in self.source:
                    if netlist.driver[net] is None:
                        self.undriven.append(net)
                        self.source[net] = ("const:0", 0, 0)
                    elif netlist.driver[net][0].kind == "comb":
                        count += 1
            waiting[id(cell)] = count
            if count == 0:
                ready.append(cell)
        while ready:
            cell = ready.pop()
            self.order.append(cell)
            for net in cell.outputs.values():
                if net is None or net < 0:
                    continue
                for sink, _ in netlist.sinks[net]:
                    if id(sink) in waiting:
                        waiting[id(sink)] -= 1
                        if waiting[id(sink)] == 0:
                            ready.append(sink)
        if len(self.order) != len(waiting):
            raise RuntimeError(f"{netlist.side}: combinational loop among "
                               f"{len(waiting) - len(self.order)} cells")
        self.position = {id(cell): index for index, cell in enumerate(self.order)}

    def mark_held(self, clock_ports):
        """Nets that follow a held input or a clock, which are never reused."""
        netlist = self.netlist
        for name in clock_ports:
            if name in netlist.ports:
                self.clock_nets.add(netlist.ports[name][1])
        for cell in self.order:
            marks = [net for net in cell.inputs.values() if net is not None and net >= 0]
            if any(net in self.held for net in marks):
                self.held.update(net for net in cell.outputs.values() if net is not None and net >= 0)
            if any(net in self.clock_nets for net in marks):
                self.clock_nets.update(net for net in cell.outputs.values() if net is not None and net >= 0)
        for cell in self.gates.values():
            self.clock_nets.update(net for net in cell.outputs.values() if net is not None and net >= 0)

    def clock_source(self, net):
        """The clock gate or port behind a clock pin, through buffers and inverters."""
        netlist = self.netlist
        parity = 0
        while net is not None and net >= 0:
            source = self.source.get(net)
            if source is not None:
                return f"{source[0]}{'~' if parity ^ source[1] else ''}"
            cell, pin = netlist.driver[net]
            inputs = [n for n in cell.inputs.values() if n is not None]
            if cell.kind != "comb" or len(inputs) != 1:
                return f"cell:{normal_name(cell.name)}"
            tree = liberty.Expression(cell.library.outputs[pin]).tree
            parity ^= 1 if tree[0] == "not" else 0
            net = inputs[0]
        return "none"

    def simulate(self):
        mask = (1 << WIDTH) - 1
        values = {}
        for net, (key, parity, constant) in self.source.items():
            if constant is not None:
                values[net] = mask if constant else 0
            else:
                values[net] = random_value(key) ^ (mask if parity else 0)
        values[Netlist.CONST0] = 0
        values[Netlist.CONST1] = mask
        for cell in self.order:
            for pin, net in cell.outputs.items():
                if net is None or net < 0 or net in self.source:
                    continue
                code, _, inputs = self.compiled(cell, pin)
                values[net] = code(mask, *(values.get(cell.inputs.get(name), 0) for name in inputs))
        self.values = values


def flop_parities(library):
    """Parity of the next state to D with the scan enable low, and of each output to the state."""
    tree = liberty.Expression(library.next_state).tree
    table = evaluate_tree(tree, {"D": 0b10, "SE": 0, "SI": 0b01}, 0b11)
    if table not in (0b10, 0b01):
        raise RuntimeError(f"next state of {library.name} is not D with SE low")
    outputs = {}
    for pin, function in library.outputs.items():
        output = liberty.Expression(function).tree
        outputs[pin] = 1 if output[0] == "not" else 0
    return (0 if table == 0b10 else 1), outputs


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_tree(tree[1], values, mask)
    left = evaluate_tree(tree[1], values, mask)
    right = evaluate_tree(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# -----------------------------------------------------------------------------
# Classes of proved equal nets
# -----------------------------------------------------------------------------

class Classes:
    """Union-find over nets of both sides, with the parity of each net to its root."""

    def __init__(self, new_count, base_count):
        self.offset = new_count
        size = new_count + base_count + 1
        self.parent = list(range(size))
        self.parity = [0] * size
        self.has_new = [index < new_count for index in range(size)]
        self.has_base = [new_count <= index < size - 1 for index in range(size)]
        self.constant = size - 1
        self.has_new[self.constant] = True
        self.has_base[self.constant] = True
        self.joined = {}            # root: (new nets, base nets) of a class of several

    def node(self, side, net):
        if net == Netlist.CONST0:
            return self.constant, 0
        if net == Netlist.CONST1:
            return self.constant, 1
        return (net if side == "new" else self.offset + net), 0

    def own(self, node):
        if node < self.offset:
            return [node], []
        if node < self.constant:
            return [], [node - self.offset]
        return [], []

    def members(self, node, side):
        root, _ = self.find(node)
        members = self.joined.get(root) or self.own(root)
        return members[0] if side == "new" else members[1]

    def find(self, node):
        parity = 0
        path = []
        while self.parent[node] != node:
            path.append(node)
            parity ^= self.parity[node]
            node = self.parent[node]
        root = node
        running = parity
        for item in path:
            step = self.parity[item]
            self.parent[item] = root
            self.parity[item] = running
            running ^= step
        return root, parity

    def union(self, a, b, parity):
        root_a, parity_a = self.find(a)
        root_b, parity_b = self.find(b)
        if root_a == root_b:
            return (parity_a ^ parity_b) == parity
        if root_a == self.constant:
            root_a, root_b = root_b, root_a
            parity_a, parity_b = parity_b, parity_a
        new_a, base_a = self.joined.pop(root_a, None) or self.own(root_a)
        new_b, base_b = self.joined.get(root_b) or self.own(root_b)
        self.joined[root_b] = (new_b + new_a, base_b + base_a)
        self.parent[root_a] = root_b
        self.parity[root_a] = parity_a ^ parity_b ^ parity
        self.has_new[root_b] |= self.has_new[root_a]
        self.has_base[root_b] |= self.has_base[root_a]
        return True


def patterns(count):
    """Truth-table columns of count variables."""
    size = 1 << count
    result = []
    for index in range(count):
        half = 1 << index
        period = half << 1
        chunk = ((1 << half) - 1) << half
        result.append(chunk * (((1 << size) - 1) // ((1 << period) - 1)))
    return result, (1 << size) - 1


# -----------------------------------------------------------------------------
# Difference
# -----------------------------------------------------------------------------

class Difference:
    def __init__(self, base, new):
        self.base = base
        self.new = new
        self.classes = Classes(len(new.netlist.net_names), len(base.netlist.net_names))
        self.statistics = {"proved": 0, "refuted": 0, "undecided": 0, "tried": 0, "unmatched": 0}

    def node(self, model, net):
        return self.classes.node(model.netlist.side, net)

    # Sources of one key are the same function on both sides
    def join_sources(self):
        first = {}
        for model in (self.new, self.base):
            for net, (key, parity, constant) in model.source.items():
                node, node_parity = self.node(model, net)
                if constant is not None:
                    self.classes.union(node, self.classes.constant, parity ^ constant ^ node_parity)
                    continue
                if key in first:
                    other, other_parity = first[key]
                    self.classes.union(node, other, parity ^ other_parity)
                else:
                    first[key] = (node, parity)

    def join_buffers(self):
        """Buffers and inverters join their input's class without a proof."""
        for model in (self.new, self.base):
            for cell in model.order:
                inputs = [net for net in cell.inputs.values() if net is not None]
                if len(inputs) != 1 or len(cell.outputs) != 1:
                    continue
                pin, net = next(iter(cell.outputs.items()))
                if net is None or net < 0 or net in model.source:
                    continue
                tree = liberty.Expression(cell.library.outputs[pin]).tree
                if tree[0] == "var":
                    parity = 0
                elif tree[0] == "not" and tree[1][0] == "var":
                    parity = 1
                else:
                    continue
                input_node, input_parity = self.node(model, inputs[0])
                self.classes.union(self.node(model, net)[0], input_node, parity ^ input_parity)

    def cone(self, model, root, stop, limit=MAX_CONE_CELLS):
        """Cells between root and its cut, in order, with the cut nets."""
        netlist = model.netlist
        cells = {}
        leaves = set()
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net < 0 or (net != root and stop(net)) or net in model.source:
                leaves.add(net)
                continue
            driver = netlist.driver[net]
            if driver is None:
                leaves.add(net)
                continue
            cell = driver[0]
            if id(cell) not in cells:
                cells[id(cell)] = cell
                if len(cells) > limit:
                    return None, None
            for input_net in cell.inputs.values():
                if input_net is not None:
                    stack.append(input_net)
        ordered = sorted(cells.values(), key=lambda cell: model.position[id(cell)])
        return ordered, leaves

    def leaf_variable(self, model, net, variables):
        if net == Netlist.CONST0:
            return None, 0
        if net == Netlist.CONST1:
            return None, 1
        source = model.source.get(net)
        if source is not None and source[2] is not None and source[0].startswith("const"):
            return None, source[2]
        root, parity = self.classes.find(self.node(model, net)[0])
        if root == self.classes.constant:
            return None, parity
        if root not in variables:
            variables[root] = len(variables)
        return variables[root], parity

    def evaluate_cone(self, model, cells, leaves, variables, columns, mask):
        values = {}
        for net in leaves:
            index, parity = self.leaf_variable(model, net, variables)
            value = 0 if index is None else columns[index]
            values[net] = value ^ (mask if parity else 0)
        for cell in cells:
            for pin, net in cell.outputs.items():
                if net is None or net < 0 or net in values:
                    continue
                code, _, inputs = model.compiled(cell, pin)
                values[net] = code(mask, *(values.get(cell.inputs.get(name), 0) for name in inputs))
        return values

    def prove(self, new_net, base_net, parity):
        """Exhaustive proof between the nets' cuts at proved classes: True, False or None."""
        classes = self.classes

        def stop_new(net):
            return classes.has_base[classes.find(self.node(self.new, net)[0])[0]]

        def stop_base(net):
            return classes.has_new[classes.find(self.node(self.base, net)[0])[0]]

        new_cells, new_leaves = self.cone(self.new, new_net, stop_new)
        if new_cells is None:
            return None
        base_cells, base_leaves = self.cone(self.base, base_net, stop_base)
        if base_cells is None:
            return None
        variables = {}
        for model, leaves in ((self.new, new_leaves), (self.base, base_leaves)):
            for net in leaves:
                self.leaf_variable(model, net, variables)
        if len(variables) > MAX_VARIABLES:
            return None
        columns, mask = patterns(len(variables))
        new_values = self.evaluate_cone(self.new, new_cells, new_leaves, variables, columns, mask)
        base_values = self.evaluate_cone(self.base, base_cells, base_leaves, variables, columns, mask)
        return new_values[new_net] == base_values[base_net] ^ (mask if parity else 0)

    def sat_prove(self, new_net, base_net, parity, folder, cut=False):
        """Proof by a SAT solver, over both cones down to their sources (True or False), or
        down to proved classes (True or None), or None when the solver runs out of time."""
        literals = {}

        def literal(side, net):
            key = (side, net)
            if key not in literals:
                literals[key] = len(literals) + 1
            return literals[key]

        clauses = []
        cones = {}
        classes = self.classes

        def stop_new(net):
            return cut and classes.has_base[classes.find(self.node(self.new, net)[0])[0]]

        def stop_base(net):
            return cut and classes.has_new[classes.find(self.node(self.base, net)[0])[0]]

        for model, root, stop in ((self.new, new_net, stop_new), (self.base, base_net, stop_base)):
            cells, leaves = self.cone(model, root, stop, limit=MAX_SAT_CELLS)
            if cells is None:
                return None
            cones[model.netlist.side] = (cells, leaves)

        # Leaves: one variable for each class, constants fixed
        class_literal = {}
        for model in (self.new, self.base):
            side = model.netlist.side
            for net in cones[side][1]:
                variable = literal(side, net)
                source = model.source.get(net)
                if net < 0 or (source is not None and source[2] is not None):
                    value = (1 if net == Netlist.CONST1 else 0) if net < 0 else source[2]
                    clauses.append([variable if value else -variable])
                    continue
                root, root_parity = self.classes.find(self.node(model, net)[0])
                if root in class_literal:
                    other, other_parity = class_literal[root]
                    same = root_parity ^ other_parity
                    clauses.append([-variable, other if not same else -other])
                    clauses.append([variable, -other if not same else other])
                else:
                    class_literal[root] = (variable, root_parity)

        # Cells by their truth tables
        for model in (self.new, self.base):
            side = model.netlist.side
            for cell in cones[side][0]:
                for pin, net in cell.outputs.items():
                    if net is None or net < 0:
                        continue
                    _, tree, inputs = model.compiled(cell, pin)
                    input_literals = [literal(side, cell.inputs.get(name)) for name in inputs]
                    output = literal(side, net)
                    for combination in range(1 << len(inputs)):
                        values = {name: (combination >> index) & 1 for index, name in enumerate(inputs)}
                        result = evaluate_tree(tree, values, 1)
                        clause = [-lit if values[name] else lit
                                  for name, lit in zip(inputs, input_literals)]
                        clause.append(output if result else -output)
                        clauses.append(clause)

        # Nets of both cones already proved equal
        for net in [n for cell in cones["new"][0] for n in cell.outputs.values() if n is not None and n >= 0]:
            root, root_parity = self.classes.find(self.node(self.new, net)[0])
            for other in self.classes.members(root, "base")[:4]:
                if ("base", other) in literals:
                    other_root, other_parity = self.classes.find(self.node(self.base, other)[0])
                    same = root_parity ^ other_parity
                    a, b = literals[("new", net)], literals[("base", other)]
                    clauses.append([-a, b if not same else -b])
                    clauses.append([a, -b if not same else b])

        # Miter
        a, b = literal("new", new_net), literal("base", base_net)
        if parity:
            clauses += [[a, -b], [-a, b]]
        else:
            clauses += [[a, b], [-a, -b]]
        path = os.path.join(folder, "miter.cnf")
        with open(path, "w") as handle:
            handle.write(f"p cnf {len(literals)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(SAT_SOLVER + [path], capture_output=True, text=True,
                                    timeout=SAT_SECONDS)
        except subprocess.TimeoutExpired:
            self.statistics["sat_timeout"] = self.statistics.get("sat_timeout", 0) + 1
            return None
        answer = result.stdout.strip().split()[-1] if result.stdout.strip() else ""
        self.statistics["sat"] = self.statistics.get("sat", 0) + 1
        if answer == "unsat":
            return True
        if answer == "sat":
            return None if cut else False
        raise RuntimeError(f"SAT solver gave no answer: {result.stdout} {result.stderr}")

    def candidates(self, model, net, structural_only=False):
        """Nets of the other side with the same values, those of a like driver first."""
        other = self.base if model is self.new else self.new
        other_side = other.netlist.side
        value = model.values[net]
        mask = (1 << WIDTH) - 1

        # Cells of the other side that read a class that this driver reads
        structural = []
        driver = model.netlist.driver[net]
        if driver is not None:
            for input_net in driver[0].inputs.values():
                if input_net is None or input_net < 0:
                    continue
                node = self.node(model, input_net)[0]
                if len(self.classes.members(node, other_side)) == 0:
                    continue
                for member in self.classes.members(node, other_side)[:16]:
                    for cell, _ in other.netlist.sinks[member]:
                        for found in cell.outputs.values():
                            if found is None or found < 0 or found in other.held or found in other.clock_nets:
                                continue
                            found_value = other.values.get(found)
                            if found_value == value and (found, 0) not in structural:
                                structural.append((found, 0))
                            elif found_value == value ^ mask and (found, 1) not in structural:
                                structural.append((found, 1))
                break
        if structural or structural_only:
            return structural

        by_value = self.by_value[other_side]
        found = [(item, 0) for item in by_value.get(value, [])]
        found += [(item, 1) for item in by_value.get(value ^ mask, [])]
        if len(found) <= 1:
            return found

        # Nets whose driver reads the same classes come first
        def classes_of(side_model, item):
            item_driver = side_model.netlist.driver[item]
            if item_driver is None:
                return set()
            return {self.classes.find(self.node(side_model, n)[0])[0]
                    for n in item_driver[0].inputs.values() if n is not None}

        wanted = classes_of(model, net)
        name = normal_name(model.netlist.net_names[net])
        scored = []
        for item, parity in found[:64]:
            score = len(wanted & classes_of(other, item))
            if normal_name(other.netlist.net_names[item]) == name:
                score += 100
            scored.append((-score, item, parity))
        scored.sort()
        return [(item, parity) for _, item, parity in scored]

    def sweep(self, passes=4):
        """Prove nets of each side equal to nets of the other, alternately."""
        self.by_value = {}
        for model in (self.new, self.base):
            table = self.by_value.setdefault(model.netlist.side, {})
            for net, value in model.values.items():
                if net < 0 or net in model.held or net in model.clock_nets:
                    continue
                table.setdefault(value, []).append(net)
        for sweep_pass in range(passes):
            proved = 0
            for model in (self.new, self.base):
                proved += self.sweep_side(model)
            if proved == 0:
                break

    def sweep_side(self, model):
        classes = self.classes
        is_new = model is self.new
        proved = 0
        for cell in model.order:
            for pin, net in cell.outputs.items():
                if net is None or net < 0 or net in model.held or net in model.clock_nets:
                    continue
                node = self.node(model, net)[0]
                root = classes.find(node)[0]
                # A net already matched may still join a second class of the
                # same function, as a reset does that reaches each unit apart.
                matched = (classes.has_base if is_new else classes.has_new)[root]
                found = self.candidates(model, net, structural_only=matched)
                if matched:
                    other_model = self.base if is_new else self.new
                    roots = set()
                    distinct = []
                    for other_net, parity in found:
                        other_root = classes.find(self.node(other_model, other_net)[0])[0]
                        if other_root != root and other_root not in roots:
                            roots.add(other_root)
                            distinct.append((other_net, parity))
                    found = distinct
                elif not found:
                    self.statistics["unmatched"] += 1
                for other_net, parity in found[:TRIES]:
                    self.statistics["tried"] += 1
                    if is_new:
                        result = self.prove(net, other_net, parity)
                        other_node = self.node(self.base, other_net)[0]
                    else:
                        result = self.prove(other_net, net, parity)
                        other_node = self.node(self.new, other_net)[0]
                    if result:
                        classes.union(node, other_node, parity)
                        self.statistics["proved"] += 1
                        proved += 1
                        break
                    if result is None:
                        self.statistics["undecided"] += 1
                    else:
                        self.statistics["refuted"] += 1
        return proved

    def same(self, new_net, new_parity, base_net, base_parity, folder=None):
        """Whether two compare points are proved equal, with a direct proof if needed."""
        parity = new_parity ^ base_parity
        if new_net is None or base_net is None:
            return new_net is None and base_net is None
        new_node = self.node(self.new, new_net)
        base_node = self.node(self.base, base_net)
        root_new, parity_new = self.classes.find(new_node[0])
        root_base, parity_base = self.classes.find(base_node[0])
        parity_new ^= new_node[1]
        parity_base ^= base_node[1]
        if root_new == root_base:
            return (parity_new ^ parity_base) == parity
        if new_net < 0 or base_net < 0:
            return False
        if self.new.values.get(new_net) != self.base.values.get(base_net) ^ \
                (((1 << WIDTH) - 1) if parity else 0):
            return False
        result = self.prove(new_net, base_net, parity)
        if not result and folder is not None:
            result = self.sat_prove(new_net, base_net, parity, folder, cut=True)
        if not result and folder is not None:
            result = self.sat_prove(new_net, base_net, parity, folder)
        if result:
            self.classes.union(new_node[0], base_node[0], parity)
        return result


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

class Patch:
    """New logic between changed compare points and proved base nets."""

    def __init__(self, difference, folder):
        self.difference = difference
        self.folder = folder
        self.cells = {}             # id: cell of the new netlist
        self.frontier = {}          # class root: (base net, parity of the net to the root)
        self.registers = {}         # new register key: cell
        self.seen = set()

    def base_member(self, root):
        """A base net of the class to read, never a held or clock net."""
        difference = self.difference
        base = difference.base
        choices = []
        for net in difference.classes.members(root, "base"):
            if net in base.held or net in base.clock_nets:
                continue
            _, parity = difference.classes.find(difference.node(base, net)[0])
            driver = base.netlist.driver[net]
            # Nets of a cell's output are preferred to port nets, and the
            # polarity that most members share comes first.
            choices.append((0 if driver is not None else 1, parity, net))
        if not choices:
            return None
        parities = [choice[1] for choice in choices]
        common = max(set(parities), key=parities.count)
        choices.sort(key=lambda choice: (choice[0], choice[1] != common))
        return choices[0][2], choices[0][1]

    def try_match(self, net):
        """Proof by SAT for a net of the changed logic that has candidates."""
        difference = self.difference
        for base_net, parity in difference.candidates(difference.new, net)[:TRIES]:
            if difference.sat_prove(net, base_net, parity, self.folder):
                difference.classes.union(difference.node(difference.new, net)[0],
                                         difference.node(difference.base, base_net)[0], parity)
                return True
        return False

    def new_states(self, net):
        """New registers that a new net reads, in order of discovery."""
        model = self.difference.new
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net < 0:
                continue
            seen.add(net)
            source = model.source.get(net)
            if source is not None:
                if source[0].startswith("reg:") and source[0] not in self.difference.base.registers \
                        and source[0] not in found:
                    found.append(source[0])
                continue
            driver = model.netlist.driver[net]
            if driver is not None:
                stack.extend(n for n in driver[0].inputs.values() if n is not None)
        return found

    def base_text(self, net):
        """Verilog text of a base net, read through a module input."""
        difference = self.difference
        root, parity = difference.classes.find(difference.node(difference.base, net)[0])
        if root not in self.frontier:
            self.frontier[root] = (net, parity)
        index = list(self.frontier).index(root)
        _, member_parity = self.frontier[root]
        return f"~in_{index}" if parity ^ member_parity else f"in_{index}"

    def walk(self, net):
        difference = self.difference
        model = difference.new
        classes = difference.classes
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.seen or net < 0:
                continue
            self.seen.add(net)
            source = model.source.get(net)
            if source is not None and source[0].startswith("reg:") and source[0] not in difference.base.registers:
                self.registers[source[0]] = model.registers[source[0]]
                continue
            root, _ = classes.find(difference.node(model, net)[0])
            if not classes.has_base[root] and source is None and net not in model.held:
                self.try_match(net)
                root, _ = classes.find(difference.node(model, net)[0])
            if classes.has_base[root]:
                member = self.base_member(root)
                if member is not None:
                    self.frontier[root] = member
                    continue
            if source is not None:
                if source[2] is not None:
                    continue
                raise RuntimeError(f"new source {source[0]} has no base net")
            driver = model.netlist.driver[net]
            if driver is None:
                raise RuntimeError(f"new net {model.netlist.net_names[net]} is undriven")
            cell = driver[0]
            self.cells[id(cell)] = cell
            stack.extend(n for n in cell.inputs.values() if n is not None)

    def value_of(self, net, names):
        """Verilog text of a new net inside the patch module."""
        difference = self.difference
        model = difference.new
        if net == Netlist.CONST0:
            return "1'b0"
        if net == Netlist.CONST1:
            return "1'b1"
        if net in names:
            return names[net]
        source = model.source.get(net)
        if source is not None and source[0] in self.registers:
            index = list(self.registers).index(source[0])
            return f"~state_{index}" if source[1] else f"state_{index}"
        if source is not None and source[2] is not None and source[0].startswith("const"):
            return "1'b1" if source[2] else "1'b0"
        root, parity = difference.classes.find(difference.node(model, net)[0])
        if root in self.frontier:
            index = list(self.frontier).index(root)
            _, member_parity = self.frontier[root]
            # The port carries the member, which is the root inverted by its parity.
            return f"~in_{index}" if parity ^ member_parity else f"in_{index}"
        raise RuntimeError(f"patch net {model.netlist.net_names[net]} has no value")

    def write_verilog(self, path, functions):
        """The patch as a module: base nets and new states in, new next states out."""
        model = self.difference.new
        cells = sorted(self.cells.values(), key=lambda cell: model.position[id(cell)])
        names = {}
        for cell in cells:
            for pin, net in cell.outputs.items():
                if net is not None and net >= 0:
                    names[net] = f"n_{net}"
        body = []
        for cell in cells:
            for pin, net in cell.outputs.items():
                if net is None or net < 0 or net not in names:
                    continue
                _, tree, inputs = model.compiled(cell, pin)
                values = {name: self.value_of(cell.inputs.get(name), names) for name in inputs}
                body.append(f"  assign {names[net]} = {liberty.verilog_code(tree, values)};")
        states = list(self.registers)
        for index, (kind, item) in enumerate(functions):
            if kind == "cells":
                net, parity = item
                body.append(f"  assign out_{index} = {'~' if parity else ''}{self.value_of(net, names)};")
                continue

            # Truth table: cubes over the support, with the combinations that
            # never occur left free
            support, table = item
            texts = [self.base_text(entry) if entry_kind == "base" else f"state_{states.index(entry)}"
                     for entry_kind, entry in support]
            terms = []
            for cube in rectify.cover(table, len(support)):
                literals = [text if bit else f"~{text}" for text, bit in zip(texts, cube) if bit is not None]
                terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
            function = " | ".join(terms) if terms else "1'b0"
            body.append(f"  assign out_{index} = {function};")

        ports = [f"in_{index}" for index in range(len(self.frontier))]
        ports += [f"state_{index}" for index in range(len(states))]
        ports += [f"out_{index}" for index in range(len(functions))]
        lines = [f"module eco_patch ({', '.join(ports)});"]
        lines += [f"  input in_{index};" for index in range(len(self.frontier))]
        lines += [f"  input state_{index};" for index in range(len(states))]
        lines += [f"  output out_{index};" for index in range(len(functions))]
        lines += [f"  wire {net};" for net in names.values()]
        lines += body
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Revision ties
# -----------------------------------------------------------------------------

def swap_revision_ties(base, new):
    """Move the loads of each revision bit to the tie that the new netlist uses."""
    swaps = []
    base_cells = {normal_name(cell.name): cell for cell in base.cells
                  if REVISION_TIE.search(normal_name(cell.name)) and cell.kind == "comb"
                  and not cell.library.inputs}
    for cell in new.cells:
        name = normal_name(cell.name)
        if name not in base_cells or cell.library is None or cell.library.inputs:
            continue
        pin, net = next(iter(cell.outputs.items()))
        if net is None or net < 0 or not new.sinks[net]:
            continue
        target = base_cells[name]
        target_pin, target_net = next(iter(target.outputs.items()))
        if target_net is not None and base.sinks[target_net]:
            continue
        prefix = name.rsplit(".", 1)[0]
        partners = [other for other_name, other in base_cells.items()
                    if other_name.rsplit(".", 1)[0] == prefix and other is not target]
        if len(partners) != 1:
            raise RuntimeError(f"revision tie {name} has {len(partners)} partners in the base")
        partner = partners[0]
        partner_pin, partner_net = next(iter(partner.outputs.items()))
        if partner_net is None or not base.sinks[partner_net]:
            raise RuntimeError(f"neither tie of {prefix} drives a load in the base")
        if target_net is None:
            target_net = base.net(f"{target.name}/{target_pin}")
            target.outputs[target_pin] = target_net
            base.driver[target_net] = (target, target_pin)
        loads = list(base.sinks[partner_net])
        for sink, sink_pin in loads:
            sink.inputs[sink_pin] = target_net
            base.sinks[target_net].append((sink, sink_pin))
        base.sinks[partner_net] = []
        swaps.append({"from": partner.name, "from_pin": partner_pin,
                      "from_net": base.net_names[partner_net],
                      "to": target.name, "to_pin": target_pin,
                      "to_net": base.net_names[target_net],
                      "loads": [[sink.name, sink_pin] for sink, sink_pin in loads]})
    return swaps


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="JSON dump of the routed base")
    parser.add_argument("--new", required=True, help="flat JSON netlist of the new synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--clocks", nargs="*", default=["dsp_clk", "apb_clk"])
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout adds or rewires")
    parser.add_argument("--spare-flop", default="DFFHQNx1_ASAP7_75t_R", help="master of the spare flops")
    parser.add_argument("--spare-liberty", required=True, help="library of the spare gate types")
    parser.add_argument("--map-script", required=True, help="yosys script that maps the patch")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    start = time.time()
    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)
    inserted = [re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
                for pattern in arguments.inserted]

    def elapsed():
        return f"({time.time() - start:.0f} s)"

    # Both netlists as logic
    functions = liberty.read_functions(arguments.liberty)
    base_netlist = read_base(arguments.base, functions)
    new_netlist = read_new(arguments.new, functions)
    swaps = swap_revision_ties(base_netlist, new_netlist)
    for swap in swaps:
        print(f"difference: revision tie {swap['to']} takes the loads of {swap['from']}")
    base = Model(base_netlist, held, arguments.clocks)
    new = Model(new_netlist, held, arguments.clocks)
    print(f"difference: base {len(base.netlist.cells)} cells, {len(base.registers)} registers; "
          f"new {len(new.netlist.cells)} cells, {len(new.registers)} registers {elapsed()}")
    base.simulate()
    new.simulate()

    # Proved equal nets
    difference = Difference(base, new)
    difference.join_sources()
    difference.join_buffers()
    difference.sweep()
    print(f"difference: sweep {difference.statistics} {elapsed()}")

    # Compare points
    changed, added, removed, clock_changed, undecided = [], [], [], [], []
    for key in sorted(set(new.points) | set(base.points)):
        if key.endswith(":SE"):
            for model in (new, base):
                if key in model.points and model.points[key][0] not in model.held:
                    raise RuntimeError(f"{model.netlist.side}: scan enable {key} is not held low")
            continue
        if key.startswith("port:") and any(pattern.match(key[5:]) for pattern in inserted):
            continue
        if key not in base.points:
            added.append(key)
            continue
        if key not in new.points:
            removed.append(key)
            continue
        result = difference.same(*new.points[key], *base.points[key], folder=arguments.output)
        if result is None:
            undecided.append(key)
        elif not result:
            changed.append(key)
        if key in new.clocks and key in base.clocks and new.clocks[key] != base.clocks[key]:
            clock_changed.append(key)
    print(f"difference: {len(changed)} changed, {len(added)} added, {len(removed)} removed, "
          f"{len(clock_changed)} on another clock, {len(undecided)} equal in simulation but not "
          f"proved {elapsed()}")
    for key in undecided:
        print(f"difference: not proved, left as it is: {key}")
    unsupported = [key for key in added + removed if not key.startswith("reg:")] + clock_changed
    if unsupported:
        raise RuntimeError(f"changes that spare logic cannot make: {unsupported[:10]}")

    # Patch: changed points and new registers
    spare_flop = functions[liberty.flavourless(arguments.spare_flop)]
    spare_next_parity, spare_output_parity = flop_parities(spare_flop)
    if len(spare_output_parity) != 1:
        raise RuntimeError(f"spare flop {arguments.spare_flop} has {len(spare_output_parity)} outputs")
    spare_output, spare_state_parity = next(iter(spare_output_parity.items()))
    patch = Patch(difference, arguments.output)

    # Each output: the new function, its polarity at the base pin, and the
    # base net that held the old function
    outputs = []
    targets = []
    for key in changed:
        net, parity = new.points[key]
        base_net, base_parity = base.points[key]
        outputs.append((net, parity ^ base_parity, base_net))
        targets.append(target_of(base, key))
    registers = []
    pending = list(added)
    while pending:
        key = pending.pop()
        if any(register["key"] == key for register in registers):
            continue
        net, parity = new.points[key]
        # The spare's D takes the next state in the spare's own polarity.
        outputs.append((net, parity ^ spare_next_parity, None))
        cell = new.registers[key]
        registers.append({"key": key, "name": cell.name, "master": cell.master,
                          "clock": new.clocks[key], "spare": arguments.spare_flop,
                          "spare_output": spare_output, "state_parity": spare_state_parity,
                          "output": len(outputs) - 1})
        for other in patch.new_states(net):
            if other not in added:
                raise RuntimeError(f"patch reads register {other}, which is neither in the base nor new")
            if other not in pending and not any(register["key"] == other for register in registers):
                pending.append(other)
    for register in registers:
        patch.registers.setdefault(register["key"], new.registers[register["key"]])

    # A function rebuilt from few base nets where one is found, else the new
    # cells between the output and the nearest proved equal nets
    functions_of = []
    for net, parity, old_net in outputs:
        found = rectify.rectify(difference, patch, net, parity, old_net, patch.new_states(net),
                                arguments.output, print)
        if found is not None:
            functions_of.append(("table", found))
        else:
            patch.walk(net)
            functions_of.append(("cells", (net, parity)))

    os.makedirs(arguments.output, exist_ok=True)
    patch.write_verilog(os.path.join(arguments.output, "patch.v"), functions_of)
    states = list(patch.registers)

    # The patch on the spare types, proved equal to the new functions
    mapped = os.path.join(arguments.output, "mapped.json")
    environment = dict(os.environ, ECO_PATCH=os.path.join(arguments.output, "patch.v"),
                       ECO_SPARE_LIBERTY=arguments.spare_liberty, ECO_MAPPED=mapped)
    subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.output, "map.log"), "-c", arguments.map_script],
                   env=environment, check=True)
    verify_mapped(difference, functions, patch, outputs, states, mapped, arguments.output)
    print(f"difference: mapped patch proved equal to the new functions at all {len(outputs)} outputs {elapsed()}")
    frontier = []
    for root, (net, parity) in patch.frontier.items():
        members = {0: [], 1: []}
        for member in difference.classes.members(root, "base"):
            if member in base.held or member in base.clock_nets:
                continue
            member_parity = difference.classes.find(difference.node(base, member)[0])[1]
            members[member_parity ^ parity].append(base.netlist.net_names[member])
        frontier.append({"net": base.netlist.net_names[net], "members": members[0],
                         "complements": members[1]})
    result = {
        "changed": changed, "added": added, "removed": removed,
        "targets": targets, "registers": registers,
        "states": [next(index for index, register in enumerate(registers) if register["key"] == key)
                   for key in states],
        "frontier": frontier, "tie_swaps": swaps,
        "patch_cells": len(patch.cells), "statistics": difference.statistics,
        "functions": [kind for kind, _ in functions_of],
    }
    with open(os.path.join(arguments.output, "difference.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"difference: patch of {len(outputs)} outputs, {sum(kind == 'table' for kind, _ in functions_of)} "
          f"rebuilt from few base nets, {len(patch.cells)} new cells for the others; "
          f"{len(frontier)} base nets read, {len(registers)} new registers {elapsed()}")
    for key in changed + added + removed:
        label = "changed" if key in changed else "added" if key in added else "removed"
        print(f"difference: {label} {key}")


def verify_mapped(difference, functions, patch, outputs, states, mapped, folder):
    """Each output of the mapped patch, fed by its base nets and new states,
    against the new netlist's function, by SAT."""
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["eco_patch"]
    bits = {}
    formula = rectify.Formula(difference)
    roots = list(patch.frontier)
    for name, data in module["ports"].items():
        if data["direction"] != "input":
            continue
        index = int(name.split("_")[1])
        if name.startswith("in_"):
            net, _ = patch.frontier[roots[index]]
            bits[data["bits"][0]] = formula.encode(0, difference.base, net)
        else:
            key = states[index]
            if (0, key) not in formula.sources:
                formula.sources[(0, key)] = formula.variable()
            bits[data["bits"][0]] = formula.sources[(0, key)]

    def literal(bit):
        if bit in ("0", "1"):
            return formula.constant(int(bit))
        if bit not in bits:
            bits[bit] = formula.variable()
        return bits[bit]

    for name, data in module["cells"].items():
        library = functions[liberty.flavourless(data["type"])]
        for pin, function in library.outputs.items():
            tree = liberty.Expression(function).tree
            inputs = liberty.variables(tree)
            input_literals = [literal(data["connections"][input_pin][0]) for input_pin in inputs]
            output = literal(data["connections"][pin][0])
            for combination in range(1 << len(inputs)):
                values = {input_pin: (combination >> index) & 1 for index, input_pin in enumerate(inputs)}
                result = rectify.liberty_value(tree, values)
                clause = [-lit if values[input_pin] else lit for input_pin, lit in zip(inputs, input_literals)]
                clause.append(output if result else -output)
                formula.clauses.append(clause)
    for index, (net, parity, _) in enumerate(outputs):
        target = formula.encode(0, difference.new, net)
        target = -target if parity else target
        output = literal(module["ports"][f"out_{index}"]["bits"][0])
        answer, _ = formula.solve(folder, [[target, output], [-target, -output]])
        if answer is None or answer:
            raise RuntimeError(f"mapped patch output out_{index} is not proved equal to "
                               f"{difference.new.netlist.net_names[net]}")


def target_of(model, key):
    """The base pin that a changed compare point drives."""
    net, _ = model.points[key]
    if key.startswith("reg:"):
        cell = model.registers[key]
        return {"key": key, "cell": cell.name, "pin": "D", "net": model.netlist.net_names[net]}
    if key.startswith("gate:") and key.endswith(":ENA"):
        cell = model.gates[key[:-4]]
        return {"key": key, "cell": cell.name, "pin": "ENA", "net": model.netlist.net_names[net]}
    if key.startswith("macro:"):
        instance, pin = key[6:].rsplit("/", 1)
        cell = next(cell for cell in model.netlist.cells if normal_name(cell.name) == instance)
        return {"key": key, "cell": cell.name, "pin": pin, "net": model.netlist.net_names[net]}
    if key.startswith("port:"):
        driver = model.netlist.driver[net]
        return {"key": key, "port": key[5:], "net": model.netlist.net_names[net],
                "driver": [driver[0].name, driver[1]] if driver else None}
    raise RuntimeError(f"no base pin for {key}")


if __name__ == "__main__":
    main()
