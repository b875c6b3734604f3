#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# Die windows checked by sign-off DRC runs
# ==============================================================================

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM      = 10.0
BOUNDARY_LAYER = 235

# A window file holds every shape within 0.6 um of its window, and some
# files also hold one tap cell from farther away (32 shapes). A window's
# reach therefore holds the file when at most 1% of its shapes, or of its
# markers, lie beyond it.
REACH_UM = 0.6
STRAY    = 0.01


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


# Report of one run

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        drc = report["checks"]["drc"]
        figures = drc["figures"]
        violations = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no drc check with its figures ({error})")
    sample = None
    for note in drc.get("notes", []):
        match = re.fullmatch(r"the deck ran on (\d+) of the die's (\d+) windows.*", note)
        if match:
            sample = (int(match.group(1)), int(match.group(2)))
    if sample is None:
        fail(f"{path} does not say how many windows the deck ran on")
    return drc["status"], violations, stock, sample


# Markers of one window file

def read_markers(path, top, dbu):
    if not path.is_file():
        fail(f"{path} is missing")
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    boxes = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id()).name()
        if cell != top:
            fail(f"{path} has a {rule} marker in cell {cell}, not in {top}")
        box = None
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_path():
                box = value.path().bbox()
            if box is not None:
                break
        if box is None:
            fail(f"{path} has a {rule} marker with no shape")
        boxes.append(box.to_itype(dbu))
    return boxes


# Windows whose reach holds a set of boxes

def span(low, high, size, count, reach):
    first = -((reach - low) * count // size) - 1
    last = (high + reach) * count // size
    return max(first, 0), min(last, count - 1)


def holders(boxes, die, columns, rows, reach):
    tally = [[0] * (rows + 1) for _ in range(columns + 1)]
    for box in boxes:
        first_column, last_column = span(box.left - die.left, box.right - die.left,
                                         die.width(), columns, reach)
        first_row, last_row = span(box.bottom - die.bottom, box.top - die.bottom,
                                   die.height(), rows, reach)
        if first_column > last_column or first_row > last_row:
            continue
        tally[first_column][first_row] += 1
        tally[last_column + 1][first_row] -= 1
        tally[first_column][last_row + 1] -= 1
        tally[last_column + 1][last_row + 1] += 1

    # Running sums give the boxes in reach of each window
    for column in range(columns + 1):
        for row in range(1, rows + 1):
            tally[column][row] += tally[column][row - 1]
    for column in range(1, columns + 1):
        for row in range(rows + 1):
            tally[column][row] += tally[column - 1][row]
    least = len(boxes) * (1 - STRAY)
    return [(column, row) for column in range(columns) for row in range(rows)
            if tally[column][row] >= least]


def named(windows):
    return ", ".join(f"({column}, {row})" for column, row in windows[:4]) + \
        (" ..." if len(windows) > 4 else "")


# Place of one window

def locate(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    tops = layout.top_cells()
    top = tops[0] if len(tops) == 1 else None
    if top is None:
        fail(f"{path} has no single top cell")

    # Die outline and shapes
    outline = None
    shapes = []
    for index in layout.layer_indexes():
        found = top.begin_shapes_rec(index)
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            outline = db.Region(found)
            continue
        while not found.at_end():
            shapes.append(found.shape().bbox().transformed(found.trans()))
            found.next()
    if outline is None or outline.is_empty():
        fail(f"{path} has no die boundary on layer {BOUNDARY_LAYER}")
    die = outline.bbox()
    markers = read_markers(path.with_suffix(".lyrdb"), top.name, layout.dbu)
    if not shapes:
        return None, "no shapes besides the die boundary"

    # Grid of windows
    columns = math.ceil(die.width() * layout.dbu / WINDOW_UM)
    rows = math.ceil(die.height() * layout.dbu / WINDOW_UM)
    reach = round(REACH_UM / layout.dbu)
    by_shapes = holders(shapes, die, columns, rows, reach)
    by_markers = holders(markers, die, columns, rows, reach)

    # Shapes place the file, and markers confirm it or break a tie. Markers
    # that fit no window do not count against the shapes, because a marker
    # can lie on the far part of a long shape.
    if not by_shapes:
        return None, f"no window's reach holds {1 - STRAY:.0%} of its {len(shapes)} shapes"
    if len(by_shapes) == 1:
        if len(by_markers) == 1 and by_markers != by_shapes:
            return None, (f"its shapes give window {named(by_shapes)}, "
                          f"its {len(markers)} markers {named(by_markers)}")
        place = by_shapes[0]
        evidence = "shapes, markers" if by_markers == by_shapes else "shapes"
    else:
        common = [window for window in by_shapes if window in by_markers]
        if len(common) != 1:
            return None, (f"its shapes fit {len(by_shapes)} windows ({named(by_shapes)}), "
                          f"{len(common)} of them with its {len(markers)} markers")
        place = common[0]
        evidence = "markers"

    # Window in um
    column, row = place
    area = db.Box(die.left + column * die.width() // columns,
                  die.bottom + row * die.height() // rows,
                  die.left + (column + 1) * die.width() // columns,
                  die.bottom + (row + 1) * die.height() // rows)
    inside_die = not (outline & db.Region(area)).is_empty()
    return (column, row, area.to_dtype(layout.dbu), inside_die, columns * rows, evidence), ""


# Windows of each folder

parser = argparse.ArgumentParser(description="List the die windows that sign-off DRC runs checked.")
parser.add_argument("folders", nargs="+", help="output folders of signoff run --only drc")
arguments = parser.parse_args()

union = set()
outside = set()
unplaced = 0
grid = None
for name in arguments.folders:
    folder = pathlib.Path(name)
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    status, violations, stock, (drawn, total) = read_report(folder)
    paths = sorted((folder / "drc").glob("window*.gds"),
                   key=lambda path: int(re.search(r"window(\d+)", path.name).group(1)))
    if len(paths) != drawn:
        fail(f"{folder} holds {len(paths)} window files against {drawn} in its report")

    print(f"{folder}: drc {status}, drc_violations {violations}, drc_stock_markers {stock}")
    cells = {}
    missing = []
    for path in paths:
        place, reason = locate(path)
        if place is None:
            missing.append(f"  {path.name:<14} not placed: {reason}")
            continue
        column, row, area, inside_die, count, evidence = place
        if count != total:
            fail(f"{path} gives a grid of {count} windows against {total} in the report")
        if not inside_die:
            outside.add((column, row))
        cells.setdefault((column, row), []).append(
            f"  {path.name:<14} column {column:2d}  row {row:2d}"
            f"  x {area.left:8.3f} {area.right:8.3f}  y {area.bottom:8.3f} {area.top:8.3f}"
            f"  {evidence:<15}{'' if inside_die else '  outside the die'}".rstrip())

    # One place claimed twice
    for cell, lines in list(cells.items()):
        if len(lines) > 1:
            missing += [line + "  not placed: shares its window" for line in lines]
            del cells[cell]
    for lines in cells.values():
        print(lines[0])
    for line in missing:
        print(line)
    unplaced += len(missing)
    placed = set(cells)
    print(f"  {len(placed)} of {total} windows, {len(placed - outside)} of them in the die, "
          f"{len(missing)} not placed")
    union |= placed
    grid = total

if len(arguments.folders) > 1:
    print(f"union: {len(union)} of {grid} windows, {len(union - outside)} of them in the die")
if unplaced:
    fail(f"{unplaced} window files could not be placed")
