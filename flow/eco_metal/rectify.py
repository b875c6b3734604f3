# =============================================================================
# rectify.py
# A changed function rebuilt from few base nets
# =============================================================================

import os
import subprocess

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

MAX_SUPPORT    = 12     # base nets and new states that one function may read
CONE_DEPTH     = 8      # levels of the old function's cone offered as inputs
MAX_CELLS      = 20000  # cells of all cones in one SAT problem
SAT_SECONDS    = 30


class Formula:
    """Clauses over both sides' nets, in one or two copies of the sources."""

    def __init__(self, difference):
        self.difference = difference
        self.count = 0
        self.clauses = []
        self.literals = {}          # (copy, side, net): literal
        self.sources = {}           # (copy, key): variable

    def variable(self):
        self.count += 1
        return self.count

    def constant(self, value):
        literal = self.variable()
        self.clauses.append([literal if value else -literal])
        return literal

    def encode(self, copy, model, root):
        """Literal of a net, with its cone down to the sources."""
        side = model.netlist.side
        key = (copy, side, root)
        if key in self.literals:
            return self.literals[key]
        cells, leaves = self.difference.cone(
            model, root, lambda net: (copy, side, net) in self.literals, limit=MAX_CELLS)
        if cells is None:
            raise OverflowError("cone too large")
        for net in leaves:
            if (copy, side, net) in self.literals:
                continue
            if net < 0:
                literal = self.constant(1 if net == -2 else 0)
            else:
                source = model.source.get(net)
                if source is None:
                    literal = self.constant(0)
                elif source[2] is not None:
                    literal = self.constant(source[2])
                else:
                    name, parity = source[0], source[1]
                    if (copy, name) not in self.sources:
                        self.sources[(copy, name)] = self.variable()
                    literal = self.sources[(copy, name)]
                    literal = -literal if parity else literal
            self.literals[(copy, side, net)] = literal
        for cell in cells:
            for pin, net in cell.outputs.items():
                if net is None or net < 0 or (copy, side, net) in self.literals:
                    continue
                _, tree, inputs = model.compiled(cell, pin)
                input_literals = [self.literals[(copy, side, cell.inputs.get(name))]
                                  if cell.inputs.get(name) is not None else self.constant(0)
                                  for name in inputs]
                output = self.variable()
                for combination in range(1 << len(inputs)):
                    values = {name: (combination >> index) & 1 for index, name in enumerate(inputs)}
                    result = liberty_value(tree, values)
                    clause = [-literal if values[name] else literal
                              for name, literal in zip(inputs, input_literals)]
                    clause.append(output if result else -output)
                    self.clauses.append(clause)
                self.literals[(copy, side, net)] = output
        return self.literals[key]

    def solve(self, folder, extra):
        path = os.path.join(folder, "rectify.cnf")
        clauses = self.clauses + extra
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(["yices-sat", "--model", path], capture_output=True, text=True,
                                    timeout=SAT_SECONDS)
        except subprocess.TimeoutExpired:
            return None, None
        lines = result.stdout.split("\n")
        if lines[0].strip() == "unsat":
            return False, None
        if lines[0].strip() != "sat":
            raise RuntimeError(f"SAT solver gave no answer: {result.stdout} {result.stderr}")
        model = set()
        for line in lines[1:]:
            for item in line.split():
                value = int(item)
                if value > 0:
                    model.add(value)
        return True, model


# -----------------------------------------------------------------------------
# Two-level cover with the combinations that never occur as don't cares
# -----------------------------------------------------------------------------

def cover(table, count):
    """Cubes (tuples of 0, 1 or None per input) that hold every combination of
    value 1 and none of value 0; a combination absent from the table is free."""
    ones = [combination for combination, value in table.items() if value == 1]
    zeros = [combination for combination, value in table.items() if value == 0]

    def clear(cube):
        return not any(all(bit is None or bit == zero[index] for index, bit in enumerate(cube))
                       for zero in zeros)

    # Each 1 grows into a cube by dropping inputs while it stays clear of the
    # 0s; several drop orders are tried and the smallest cube is kept.
    orders = [list(range(count)), list(reversed(range(count)))]
    orders += [sorted(range(count), key=lambda index, shift=shift: (index + shift) % count)
               for shift in range(1, count)]
    cubes = []
    for one in ones:
        best = None
        for order in orders:
            cube = list(one)
            for index in order:
                bit = cube[index]
                cube[index] = None
                if not clear(cube):
                    cube[index] = bit
            size = sum(bit is not None for bit in cube)
            if best is None or size < best[0]:
                best = (size, tuple(cube))
        if best[1] not in cubes:
            cubes.append(best[1])

    # Fewest cubes that still hold every 1
    chosen = []
    left = set(ones)
    while left:
        cube = max(cubes, key=lambda cube: (sum(1 for one in left if all(
            bit is None or bit == one[index] for index, bit in enumerate(cube))),
            -sum(bit is not None for bit in cube)))
        covered = {one for one in left if all(bit is None or bit == one[index] for index, bit in enumerate(cube))}
        if not covered:
            raise RuntimeError("cover: a 1 that no cube holds")
        chosen.append(cube)
        left -= covered
    return chosen


def liberty_value(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - liberty_value(tree[1], values)
    left = liberty_value(tree[1], values)
    right = liberty_value(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def true(model, literal):
    return (literal in model) if literal > 0 else (-literal not in model)


def equal(a, b):
    return [[-a, b], [a, -b]]


def differ(a, b):
    return [[a, b], [-a, -b]]


# -----------------------------------------------------------------------------
# Inputs offered to a function
# -----------------------------------------------------------------------------

def offered_inputs(difference, patch, new_net, old_net):
    """Base nets a rebuilt function may read: the old function, its cone's
    nets near it, and a base net of each class in the new function's cone."""
    base = difference.base
    offered = []
    seen = set()

    def offer(net, origin):
        if net is None or net < 0 or net in seen or net in base.held or net in base.clock_nets:
            return
        seen.add(net)
        offered.append((net, origin))

    if old_net is not None:
        level = [old_net]
        for depth in range(CONE_DEPTH):
            following = []
            for net in level:
                offer(net, f"old cone, depth {depth}")
                driver = base.netlist.driver[net] if net >= 0 else None
                if driver is None or net in base.source:
                    continue
                following.extend(n for n in driver[0].inputs.values() if n is not None)
            level = following

    # Classes met in the new function's cone, as the structural patch does
    classes = difference.classes
    stack = [new_net]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net < 0:
            continue
        visited.add(net)
        root, _ = classes.find(difference.node(difference.new, net)[0])
        if classes.has_base[root]:
            member = patch.base_member(root)
            if member is not None:
                offer(member[0], "proved equal to a new net")
            continue
        source = difference.new.source.get(net)
        driver = difference.new.netlist.driver[net]
        if source is not None or driver is None:
            continue
        stack.extend(n for n in driver[0].inputs.values() if n is not None)
    return offered


# -----------------------------------------------------------------------------
# Support and truth table
# -----------------------------------------------------------------------------

def rectify(difference, patch, new_net, parity, old_net, states, folder, log):
    """A truth table of the target (new_net inverted by parity) over few base
    nets and new states, or None when none is found within MAX_SUPPORT."""
    offered = offered_inputs(difference, patch, new_net, old_net)
    formula = Formula(difference)
    try:
        targets = []
        for copy in (0, 1):
            target = formula.encode(copy, difference.new, new_net)
            targets.append(-target if parity else target)
        literals = {}
        for net, _ in offered:
            literals[net] = [formula.encode(copy, difference.base, net) for copy in (0, 1)]
        state_literals = {}
        for key in states:
            for copy in (0, 1):
                if (copy, key) not in formula.sources:
                    formula.sources[(copy, key)] = formula.variable()
            state_literals[key] = [formula.sources[(copy, key)] for copy in (0, 1)]
    except OverflowError:
        log(f"rectify: cones too large for {difference.new.netlist.net_names[new_net]}")
        return None

    # Greedy support: each counterexample pair asks for an input that tells it apart
    support = []
    if old_net is not None:
        support.append(("base", old_net))
    support += [("state", key) for key in states]
    examples = []
    while True:
        extra = differ(targets[0], targets[1])
        for kind, item in support:
            pair = literals[item] if kind == "base" else state_literals[item]
            extra += equal(pair[0], pair[1])
        answer, model = formula.solve(folder, extra)
        if answer is None:
            log("rectify: SAT solver ran out of time")
            return None
        if not answer:
            break
        examples.append(model)
        if len(support) >= MAX_SUPPORT:
            log(f"rectify: no support of {MAX_SUPPORT} inputs")
            return None
        best = None
        for index, (net, origin) in enumerate(offered):
            if ("base", net) in support:
                continue
            told = sum(1 for example in examples
                       if true(example, literals[net][0]) != true(example, literals[net][1]))
            if not (true(model, literals[net][0]) != true(model, literals[net][1])):
                continue
            if best is None or told > best[0]:
                best = (told, index, net)
        if best is None:
            log("rectify: no offered input tells a counterexample apart")
            return None
        support.append(("base", best[2]))
        log(f"rectify: input {difference.base.netlist.net_names[best[2]]} ({offered[best[1]][1]}) "
            f"tells {best[0]} of {len(examples)} counterexamples apart")

    # Truth table over the support: every combination that occurs, found
    # one by one, each barred from the next call
    support_literals = [literals[item][0] if kind == "base" else state_literals[item][0]
                        for kind, item in support]
    table = {}
    blocked = []
    while True:
        answer, model = formula.solve(folder, blocked)
        if answer is None:
            log("rectify: SAT solver ran out of time")
            return None
        if not answer:
            break
        combination = tuple(int(true(model, literal)) for literal in support_literals)
        table[combination] = int(true(model, targets[0]))
        blocked.append([-literal if bit else literal for literal, bit in zip(support_literals, combination)])
        if len(table) > (1 << len(support)):
            raise RuntimeError("rectify: a combination came back after it was barred")
    names = [difference.base.netlist.net_names[item] if kind == "base" else item
             for kind, item in support]
    log(f"rectify: {difference.new.netlist.net_names[new_net]} from {len(support)} inputs: {', '.join(names)}")
    return support, table
