#!/usr/bin/env python3
# =============================================================================
# eco_window_drc.py
# Kit DRC deck on chosen windows, release 1.1 against 1.0
# =============================================================================

# Sign-off's DRC draws its windows towards the densest, and some windows that
# the ECO touched, beside the SRAMs and at the die's edges, were drawn by no
# seed. This runs the flow's own deck on such windows of both GDS files, each
# clipped to the window and a margin, and fails where release 1.1 has a
# marker of a rule inside the window that release 1.0 does not have there.

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import Grid, read_def

MARGIN_UM = 2.0


def clip(gds, box, target):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    clipped = layout.clip(top.cell_index(), kdb.DBox(*box))
    options = kdb.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(target, options)


def markers(report, box):
    """Markers of each rule whose middle lies inside the box (um)."""
    counts = collections.Counter()
    tree = ElementTree.parse(report)
    for item in tree.getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
        if len(numbers) < 2:
            raise ValueError("%s: a marker of %s has no place" % (report, rule))
        xs = numbers[0::2]
        ys = numbers[1::2]
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            counts[rule] += 1
    return counts


def run_window(args, grid, window, release, gds):
    column, row = window
    core = (column * grid.width, row * grid.height, (column + 1) * grid.width, (row + 1) * grid.height)
    outer = (core[0] - MARGIN_UM, core[1] - MARGIN_UM, core[2] + MARGIN_UM, core[3] + MARGIN_UM)
    stem = os.path.abspath(os.path.join(args.work, "%s_%d_%d" % (release, column, row)))
    clip(gds, outer, stem + ".gds")
    with open(stem + ".log", "w") as log:
        status = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", "in_gds=" + stem + ".gds",
                                 "-rd", "report_file=" + stem + ".lyrdb"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(stem + ".lyrdb"):
        raise RuntimeError("deck on %s ended with exit %d, see %s.log" % (stem, status, stem))
    return markers(stem + ".lyrdb", core)


def main():
    parser = argparse.ArgumentParser(description="kit DRC deck on chosen windows of two releases")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--window", action="append", required=True, help="column,row of sign-off's grid")
    parser.add_argument("--work", default="build/eco_window_drc")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    units, die, _, _ = read_def(args.def_file)
    grid = Grid(units, die)
    windows = [tuple(int(part) for part in text.split(",")) for text in args.window]

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for window in windows:
            for release, gds in (("start", args.start_gds), ("final", args.final_gds)):
                jobs[(window, release)] = pool.submit(run_window, args, grid, window, release, gds)
    try:
        results = {key: job.result() for key, job in jobs.items()}
    except (RuntimeError, ValueError, OSError) as error:
        print("eco-window-drc: FAIL %s" % error)
        return 1

    new = 0
    for window in windows:
        start = results[(window, "start")]
        final = results[(window, "final")]
        added = {rule: final[rule] - start[rule] for rule in final if final[rule] > start[rule]}
        print("eco-window-drc: window %d, %d: %d markers in release 1.0, %d in release 1.1%s"
              % (window[0], window[1], sum(start.values()), sum(final.values()),
                 "; more in " + ", ".join("%s (+%d)" % item for item in sorted(added.items())) if added else ""))
        new += sum(added.values())
    if new:
        print("eco-window-drc: FAIL %d markers in %d windows that release 1.0 does not have" % (new, len(windows)))
        return 1
    print("eco-window-drc: PASS no rule has more markers in release 1.1 than in release 1.0 in %d windows"
          % len(windows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
