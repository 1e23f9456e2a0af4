#!/usr/bin/env python3
# =============================================================================
# view_gds.py
# Cells and outline of the hand-off GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="cells and outline of a merged GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose die area the GDS must hold")
    parser.add_argument("--macros", nargs="+", required=True, help="masters that the kit ships without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file, errors="replace") as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(number) / 1000.0 for number in re.findall(r"-?\d+", line)]
                break
        else:
            print("view-gds: FAIL %s has no die area" % args.def_file)
            return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print("view-gds: FAIL no cell %s in %s" % (args.top, args.gds))
        return 1
    box = top.dbbox()
    problems = []
    if box.left > die[0] + 1e-3 or box.bottom > die[1] + 1e-3 or box.right < die[2] - 1e-3 \
            or box.top < die[3] - 1e-3:
        problems.append("the top cell's extent %s does not cover the die %s" % (box, die))

    # Cells with no shapes of their own or below them
    empty = sorted(cell.name for cell in layout.each_cell() if cell.dbbox().empty())
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    for macro in args.macros:
        if macro not in placed:
            problems.append("no instance of %s" % macro)
    unexpected = [name for name in empty if name not in args.macros]
    if unexpected:
        problems.append("cells without layout beyond the SRAMs: %s" % ", ".join(unexpected[:5]))

    lines = [
        "# Merged GDS %s, checked by scripts/view_gds.py against %s" % (args.gds, args.def_file),
        "top cell        %s" % args.top,
        "extent          %.3f %.3f %.3f %.3f um" % (box.left, box.bottom, box.right, box.top),
        "die             %.3f %.3f %.3f %.3f um" % tuple(die),
        "cells           %d" % layout.cells(),
    ]
    for macro in args.macros:
        lines.append("SRAM cell       %-20s %d instances, %s" % (
            macro, placed.get(macro, 0), "empty: the kit has no layout for it" if macro in empty
            else "with layout"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if problems:
        print("view-gds: FAIL %s" % "; ".join(problems))
        return 1
    print("view-gds: PASS %s, %d cells, SRAM cells without layout: %s" % (
        args.top, layout.cells(), ", ".join(name for name in args.macros if name in empty) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
