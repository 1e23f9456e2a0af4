#!/usr/bin/env python3
# =============================================================================
# check_fourstate.py
# Control outputs known after reset, on netlists
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import CheckError, fresh_models, run_logged

MACRO_MODELS = ["tb/macros/%s.v" % macro for macro in os.environ["MACRO_CELLS"].split()]
BENCH = "tests/fourstate_tb.sv"
SUMMARY = re.compile(r"checked (\d+) clk cycles, (\d+) unknown; (\d+) ring_clk cycles, (\d+) unknown")


def simulate(label, netlist, args, models):
    list_path = os.path.join(args.work, label + ".f")
    with open(list_path, "w") as handle:
        handle.write("\n".join([models] + MACRO_MODELS + args.model + [netlist, BENCH]) + "\n")
    log_path = os.path.join(args.work, label + ".log")
    status, log = run_logged(args.simulator, log_path, args.timeout,
                             files=list_path, top="fourstate_tb", log=log_path)

    summary = SUMMARY.search(log)
    if summary is None:
        return False, "no result line in %s (exit %s)" % (log_path, status)
    clk_cycles, clk_unknown, ring_cycles, ring_unknown = [int(value) for value in summary.groups()]
    figure = "%d of %d clk and %d of %d ring_clk cycles with an unknown control output" % (
        clk_unknown, clk_cycles, ring_unknown, ring_cycles)
    passed = (status == 0 and "FOURSTATE PASS" in log and "FOURSTATE FAIL" not in log
              and clk_cycles > 0 and ring_cycles > 0 and clk_unknown == 0 and ring_unknown == 0)
    if not passed:
        lines = [line for line in log.splitlines() if line.startswith("unknown at")][:3]
        figure += "; exit %s; %s" % (status, " | ".join(lines) or "see " + log_path)
    return passed, figure


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of netlists")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, run from the project root")
    parser.add_argument("--netlist", action="append", default=[],
                        help="LABEL=PATH, must exist")
    parser.add_argument("--optional", action="append", default=[],
                        help="LABEL=PATH, simulated when it exists")
    parser.add_argument("--model", action="append", default=[], help="more cell models")
    parser.add_argument("--work", default="build/checks/fourstate")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    runs = []
    for entry, required in [(item, True) for item in args.netlist] + \
                           [(item, False) for item in args.optional]:
        label, _, path = entry.partition("=")
        if not path:
            print("check-fourstate: FAIL argument '%s' is not LABEL=PATH" % entry)
            return 1
        if os.path.exists(path):
            runs.append((label, path))
        elif required:
            print("check-fourstate: FAIL %s netlist %s is missing" % (label, path))
            return 1
        else:
            print("check-fourstate: %s netlist %s not built yet, not simulated" % (label, path))
    if not runs:
        print("check-fourstate: FAIL no netlist to simulate")
        return 1

    try:
        models = fresh_models(os.path.join(args.work, "models"))
    except CheckError as error:
        print("check-fourstate: FAIL cell models: %s" % error)
        return 1

    failed = 0
    for label, path in runs:
        passed, figure = simulate(label, path, args, models)
        print("check-fourstate: %s %s (%s): %s" % ("PASS" if passed else "FAIL", label, path, figure))
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
