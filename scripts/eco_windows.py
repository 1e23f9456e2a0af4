#!/usr/bin/env python3
# =============================================================================
# eco_windows.py
# DRC windows that an ECO touched, and the runs that checked them
# =============================================================================

import argparse
import glob
import math
import os
import re
import sys

# Sign-off's DRC divides the die into equal windows of at most 10 um a side,
# and checks a share of them, each with a margin around it.
WINDOW_UM = 10.0


def read_def(path):
    """Units, die size, components and the routing text of every net."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = " ".join(entry.split())
    return units, die, components, nets


class Grid:
    def __init__(self, units, die):
        width = (die[2] - die[0]) / units
        height = (die[3] - die[1]) / units
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.width = width / self.columns
        self.height = height / self.rows

    def window(self, x_um, y_um):
        column = min(max(int(x_um // self.width), 0), self.columns - 1)
        row = min(max(int(y_um // self.height), 0), self.rows - 1)
        return column, row


def wire_windows(routing, units, grid):
    """Windows crossed by the wires and vias of one net's routing text."""
    windows = set()
    for segment in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        points = []
        last_x = last_y = None
        for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last_x if x_text == "*" else int(x_text)
            y = last_y if y_text == "*" else int(y_text)
            points.append((x, y))
            last_x, last_y = x, y
        for index, (x, y) in enumerate(points):
            x0, y0 = points[index - 1] if index else (x, y)
            low = grid.window(min(x, x0) / units, min(y, y0) / units)
            high = grid.window(max(x, x0) / units, max(y, y0) / units)
            for column in range(low[0], high[0] + 1):
                for row in range(low[1], high[1] + 1):
                    windows.add((column, row))
    return windows


def touched_windows(start, final):
    units, die, start_cells, start_nets = read_def(start)
    _, _, final_cells, final_nets = read_def(final)
    grid = Grid(units, die)

    cells = {}
    for name, (master, x, y) in final_cells.items():
        if name not in start_cells and not master.startswith(("FILLER", "DECAP")):
            cells.setdefault(grid.window(x / units, y / units), []).append(name)

    nets = {}
    for name, routing in final_nets.items():
        if start_nets.get(name) != routing:
            for window in wire_windows(routing, units, grid):
                nets.setdefault(window, []).append(name)
    return grid, cells, nets


# Layers of wires and vias above M1. Sign-off writes each window's file with
# every shape that touches the window and a margin, whole, and the nearest tap
# cell, which draws nothing above M1.
WIRE_LAYERS = (20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)
MARGIN_UM = 0.6


def window_of(path, grid):
    """The one window whose box with the margin touches every wire and via of
    a window file."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    lefts, rights, bottoms, tops = [], [], [], []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer not in WIRE_LAYERS or info.datatype != 0:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            lefts.append(box.left)
            rights.append(box.right)
            bottoms.append(box.bottom)
            tops.append(box.top)
            shapes.next()
    if not lefts:
        raise ValueError("%s holds no wire or via" % path)
    # a window touches every shape if its box with the margin reaches the
    # rightmost left edge and the leftmost right edge, and so in y
    tolerance = 0.001
    fits = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
            if column * grid.width - MARGIN_UM <= min(rights) + tolerance
            and (column + 1) * grid.width + MARGIN_UM >= max(lefts) - tolerance
            and row * grid.height - MARGIN_UM <= min(tops) + tolerance
            and (row + 1) * grid.height + MARGIN_UM >= max(bottoms) - tolerance]
    if len(fits) != 1:
        raise ValueError("%s: %d windows touch all of its %d wires and vias" % (path, len(fits), len(lefts)))
    return fits[0]


def checked_windows(run, grid):
    """Windows that one sign-off DRC run checked."""
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        raise ValueError("%s holds no DRC window" % run)
    found = set(window_of(path, grid) for path in paths)
    if len(found) != len(paths):
        raise ValueError("%s: %d window files give %d windows" % (run, len(paths), len(found)))
    return found


def selftest(run, grid, work):
    """A window file with one more M5 shape far from its window must fail."""
    import klayout.db as kdb

    path = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))[0]
    column, row = window_of(path, grid)
    layout = kdb.Layout()
    layout.read(path)
    far_x = (column + 5 if column + 5 < grid.columns else column - 5) * grid.width
    layout.top_cell().shapes(layout.layer(50, 0)).insert(
        kdb.DBox(far_x, row * grid.height, far_x + 0.5, row * grid.height + 0.024))
    os.makedirs(work, exist_ok=True)
    bad = os.path.join(work, "window_far_shape.gds")
    layout.write(bad)
    try:
        window_of(bad, grid)
    except ValueError as error:
        print("eco-windows: selftest PASS a window file with an M5 shape 5 windows away fails: %s" % error)
        return 0
    print("eco-windows: selftest FAIL a window file with an M5 shape 5 windows away was read as a window")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--runs", nargs="*", default=[], help="sign-off output folders of DRC runs")
    parser.add_argument("--selftest", help="work folder: check that a bad window file of the first run fails")
    args = parser.parse_args()
    if args.selftest:
        units, die, _, _ = read_def(args.final)
        return selftest(args.runs[0], Grid(units, die), args.selftest)

    grid, cells, nets = touched_windows(args.start, args.final)
    touched = set(cells) | set(nets)
    print("eco-windows: %d of %d windows (%.3f x %.3f um) hold new cells, %d rerouted nets, %d either"
          % (len(cells), grid.columns * grid.rows, grid.width, grid.height, len(nets), len(touched)))

    checked = set()
    for run in args.runs:
        found = checked_windows(run, grid)
        print("eco-windows: %s checked %d windows, %d of them touched" % (run, len(found), len(found & touched)))
        checked |= found

    missing = sorted(touched - checked)
    for window in missing:
        print("eco-windows: window %d, %d (x %.1f to %.1f um, y %.1f to %.1f um) unchecked: %d new cells, %d nets"
              % (window[0], window[1], window[0] * grid.width, (window[0] + 1) * grid.width,
                 window[1] * grid.height, (window[1] + 1) * grid.height,
                 len(cells.get(window, [])), len(nets.get(window, []))))
    if missing:
        print("eco-windows: FAIL %d of %d touched windows unchecked" % (len(missing), len(touched)))
        return 1
    print("eco-windows: PASS all %d touched windows checked" % len(touched))
    return 0


if __name__ == "__main__":
    sys.exit(main())
