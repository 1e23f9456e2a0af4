#!/usr/bin/env python3
# =============================================================================
# drc_window_draws.py
# Which DRC windows sign-off draws for each seed, without checking them
# =============================================================================

# Sign-off's DRC checks a seeded share of the die's windows. To find a seed
# that draws a given window, this starts sign-off's DRC for each seed, waits
# until the run has written its window files, stops the run and reads which
# windows it drew (the window reader of eco_windows.py). The stopped runs
# check nothing: a seed that draws the window is then run in full on its own.
# Fails if a run ends or times out before it has written its windows, or if
# a window file cannot be read.

import argparse
import glob
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import Grid, checked_windows, read_def


def seeds(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def draw(args, seed, grid):
    out = os.path.join(args.work, "seed_%d" % seed)
    shutil.rmtree(out, ignore_errors=True)
    command = ["signoff", "run", args.config, "-j", str(args.threads), "--only", "drc",
               "--seed", str(seed), "--out", os.path.abspath(out)]
    log = open(out + ".log", "w")
    run = subprocess.Popen(command, cwd=args.tree, stdout=log, stderr=subprocess.STDOUT,
                           start_new_session=True)
    began = time.time()
    count, steady = -1, 0
    try:
        while True:
            time.sleep(5)
            found = len(glob.glob(os.path.join(out, "drc", "window*.gds")))
            steady = steady + 1 if found == count and found >= args.windows else 0
            count = found
            if steady >= 2:
                break
            if run.poll() is not None:
                raise RuntimeError("seed %d: the run ended (exit %d) with %d window files, see %s.log"
                                   % (seed, run.returncode, found, out))
            if time.time() - began > args.timeout:
                raise RuntimeError("seed %d: %d window files after %d s" % (seed, found, args.timeout))
    finally:
        if run.poll() is None:
            os.killpg(run.pid, signal.SIGTERM)
            run.wait()
        log.close()
    windows = checked_windows(out, grid)
    shutil.rmtree(out, ignore_errors=True)
    return windows


def main():
    parser = argparse.ArgumentParser(description="DRC windows that sign-off draws for each seed")
    parser.add_argument("--tree", required=True, help="checkout in which sign-off runs")
    parser.add_argument("--config", required=True, help="sign-off configuration, from the tree")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the window grid")
    parser.add_argument("--window", required=True, help="wanted window as column,row")
    parser.add_argument("--seeds", required=True, help="first-last")
    parser.add_argument("--windows", type=int, default=77, help="window files that a run writes")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds until the windows are written")
    parser.add_argument("--work", default="build/drc_window_draws")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    wanted = tuple(int(value) for value in args.window.split(","))

    units, die, _, _ = read_def(args.def_file)
    grid = Grid(units, die)
    hits = []
    try:
        for seed in seeds(args.seeds):
            windows = draw(args, seed, grid)
            drawn = wanted in windows
            print("drc-window-draws: seed %d drew %d windows%s" % (seed, len(windows),
                  ", window %d,%d among them" % wanted if drawn else ""), flush=True)
            if drawn:
                hits.append(seed)
    except (RuntimeError, ValueError, OSError) as error:
        print("drc-window-draws: FAIL %s" % error)
        return 1
    if hits:
        print("drc-window-draws: window %d,%d drawn by seeds %s" % (wanted + (" ".join(map(str, hits)),)))
    else:
        print("drc-window-draws: window %d,%d drawn by none of seeds %s" % (wanted + (args.seeds,)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
