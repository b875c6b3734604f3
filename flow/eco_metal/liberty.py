# =============================================================================
# liberty.py
# Cell functions from Liberty, and a spare-only library
# =============================================================================

import gzip
import re

CELL_LINE   = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
PIN_LINE    = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
DIRECTION   = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
FUNCTION    = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;")
NEXT_STATE  = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"\s*;")
CLOCKED_ON  = re.compile(r"^\s*clocked_on\s*:\s*\"([^\"]*)\"\s*;")
SEQUENTIAL  = re.compile(r"^\s*(ff|latch|statetable)\s*\(")
GATING      = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
TEMPLATE    = re.compile(r"^\s*(lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def flavourless(name):
    """Cell name without its threshold flavour, so that every flavour shares one entry."""
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "_ASAP7_75t", name)


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin: function text, or None
        self.kind = "comb"         # comb, flop, gate (clock gate), latch, macro
        self.next_state = None
        self.clocked_on = None


def read_functions(paths):
    """Cells by flavourless name, with pin directions and functions."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cell_depth = depth
                elif cell is not None:
                    match = PIN_LINE.match(line)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif pin is not None:
                        match = DIRECTION.match(line)
                        if match:
                            if match.group(1) == "input":
                                cell.inputs.append(pin)
                            elif match.group(1) == "output":
                                cell.outputs.setdefault(pin, None)
                        match = FUNCTION.match(line)
                        if match:
                            cell.outputs[pin] = match.group(1)
                    if SEQUENTIAL.match(line):
                        kind = SEQUENTIAL.match(line).group(1)
                        cell.kind = {"ff": "flop", "latch": "latch", "statetable": "gate"}[kind]
                    if GATING.match(line):
                        cell.kind = "gate"
                    match = NEXT_STATE.match(line)
                    if match:
                        cell.next_state = match.group(1)
                    match = CLOCKED_ON.match(line)
                    if match:
                        cell.clocked_on = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells[flavourless(cell.name)] = cell
                    cell = None
    return cells


# -----------------------------------------------------------------------------
# Function expressions
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


class Expression:
    """A Liberty function as a tree: ("var", name), ("const", 0/1), ("not", e), (op, a, b)."""

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"function not understood: {text}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position] == " ":
                position += 1
                # A space between two operands is an AND.
                if position < len(text) and self.tokens and self.tokens[-1] not in "(!*&+|^" \
                        and TOKEN.match(text, position) and TOKEN.match(text, position).group(1) not in ")'*&+|^":
                    self.tokens.append("*")
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError(f"function not understood: {text}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_not()
        while self.peek() in ("*", "&"):
            self.take()
            tree = ("and", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_atom(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)


def python_code(tree):
    """Python text over integer bit vectors, with M as the all-ones mask."""
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def verilog_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_code(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_code(tree[1], names)} {operator} {verilog_code(tree[2], names)})"


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                variables(child, found)
    return found


# -----------------------------------------------------------------------------
# Spare-only library
# -----------------------------------------------------------------------------

def write_subset(paths, names, output):
    """A library holding only the named cells, with the templates they use."""
    header = None
    templates = {}
    groups = {}
    for path in paths:
        lines = []
        depth = 0
        inside = None
        template = None
        with open_text(path) as handle:
            for line in handle:
                opening = depth
                depth += line.count("{") - line.count("}")
                if inside is None and template is None and opening == 1:
                    match = CELL_LINE.match(line)
                    if match and match.group(1) in names:
                        inside = [line]
                        if depth <= 1:
                            groups[match.group(1)] = inside
                            inside = None
                        continue
                    match = TEMPLATE.match(line)
                    if match:
                        template = [match.group(2), [line]]
                        continue
                if inside is not None:
                    inside.append(line)
                    if depth <= 1:
                        groups[CELL_LINE.match(inside[0]).group(1)] = inside
                        inside = None
                elif template is not None:
                    template[1].append(line)
                    if depth <= 1:
                        templates.setdefault(template[0], template[1])
                        template = None
                elif header is None:
                    if CELL_LINE.match(line) and opening == 1:
                        header = lines
                    else:
                        lines.append(line)
        if header is None:
            header = lines
    missing = [name for name in names if name not in groups]
    if missing:
        raise RuntimeError(f"cells not found in the libraries: {missing}")
    with open(output, "w") as handle:
        opening = next(i for i, line in enumerate(header) if line.lstrip().startswith("library"))
        handle.write("library (spare_cells) {\n")
        for lines in templates.values():
            handle.writelines(lines)
        handle.writelines(header[opening + 1:])
        for name in names:
            handle.writelines(groups[name])
        handle.write("}\n")


# -----------------------------------------------------------------------------
# Command line: the spare-only library
# -----------------------------------------------------------------------------

def main():
    import argparse
    import glob
    import json
    import os
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="JSON dump of the base, whose spare cells give the types")
    parser.add_argument("--library-dir", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", required=True, help="file that gets the spare flop's master")
    arguments = parser.parse_args()

    # Spare types of the base: every spare but the ties
    with open(arguments.dump) as handle:
        cells = json.load(handle)["cells"]
    masters = set()
    flops = set()
    for name, cell in cells.items():
        match = re.match(r"^spare_c\d+_(.+)_\d+$", name)
        if not match or "tie" in match.group(1):
            continue
        if match.group(1) == "dff":
            flops.add(cell["master"])
        else:
            masters.add(cell["master"])
    if not masters or len(flops) != 1:
        raise SystemExit(f"liberty: the base has {len(masters)} spare gate types and "
                         f"{len(flops)} spare flop types, not some and one")

    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    paths = []
    for cell in sorted(masters):
        flavour = flavours[cell.rsplit("_", 1)[1]]
        for path in sorted(glob.glob(os.path.join(arguments.library_dir,
                                                  f"asap7sc7p5t_*_{flavour}_{arguments.corner}_nldm_*.lib*"))):
            if path not in paths:
                paths.append(path)
    write_subset(paths, sorted(masters), arguments.output)
    with open(arguments.flop, "w") as handle:
        handle.write(next(iter(flops)) + "\n")
    print(f"liberty: {len(masters)} spare gate types in {arguments.output}, spare flop {next(iter(flops))}")


if __name__ == "__main__":
    main()
