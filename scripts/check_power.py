#!/usr/bin/env python3
# =============================================================================
# check_power.py
# Idle and quarter-load power against full load
# =============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import CheckError, fresh_models, limit_from_environment, run_logged

IDLE_MAX_PCT = 15.0
QUARTER_MAX_PCT = 40.0
MINIMUM_ANNOTATED_PCT = 95.0

LOADS = [("idle", "test=idle"), ("quarter", "test=quarter"), ("full", "test=workload")]
MACRO_MODELS = ["tb/macros/%s.v" % macro for macro in os.environ["MACRO_CELLS"].split()]
MACROS = [os.path.splitext(os.path.basename(model))[0] for model in MACRO_MODELS]
WRAPPER = "tests/power_tb.sv"
SCOPE = "power_tb/bench/dut"


# =============================================================================
# Activity
# =============================================================================

def bench_settings(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("files"):
        raise CheckError("%s names no bench" % design_path)
    plusargs = {}
    for entry in bench.get("plusargs", []):
        words = entry.split()
        for name, test in LOADS:
            if words and words[0] == "+" + test:
                plusargs[name] = words
    missing = [test for name, test in LOADS if name not in plusargs]
    if missing:
        raise CheckError("the bench has no run %s" % ", ".join(missing))
    period = design["clocks"][0]["period_ns"]
    return bench["files"], plusargs, period


def simulate(name, words, args, list_path, log_path):
    with open(list_path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    return run_logged(args.simulator, log_path, args.timeout, files=list_path, top="power_tb")


def activity(name, plusargs, sources, period, args):
    """Runs the bench once for its window, then again with the window dumped."""
    base = sources + ["+period_ns=%g" % period] + plusargs
    status, log = simulate(name, base, args, os.path.join(args.work, name + ".f"),
                           os.path.join(args.work, name + ".log"))
    start = re.search(r"^FIGURE power_from_ns (\d+)", log, re.M)
    end = re.search(r"^FIGURE power_to_ns (\d+)", log, re.M)
    if status != 0 or not re.search(r"^BENCH PASS", log, re.M) or re.search(r"BENCH FAIL", log):
        raise CheckError("run %s does not pass on the netlist (exit %s, see %s)"
                         % (name, status, os.path.join(args.work, name + ".log")))
    if not start or not end:
        raise CheckError("run %s printed no power window" % name)
    from_ns, to_ns = int(start.group(1)), int(end.group(1))

    dump = os.path.join(args.work, name + ".vcd")
    words = base + ["+dump_file=" + dump, "+dump_from_ns=%d" % from_ns, "+dump_to_ns=%d" % to_ns]
    status, log = simulate(name, words, args, os.path.join(args.work, name + "_dump.f"),
                           os.path.join(args.work, name + "_dump.log"))
    if status != 0 or "POWER DUMP %d.0 to %d.0 ns" % (from_ns, to_ns) not in log \
            or not os.path.exists(dump):
        raise CheckError("run %s wrote no activity (exit %s)" % (name, status))
    return dump, from_ns, to_ns


# =============================================================================
# Power
# =============================================================================

def parse_power(log):
    results = {}
    for block in re.finditer(r"^POWER LOAD (\w+)\n(.*?)^POWER END \1 pins (\d+)", log, re.M | re.S):
        name, text = block.group(1), block.group(2)
        macro_text = ""
        split = re.search(r"^POWER MACROS %s (\d+)\n" % name, text, re.M)
        if split:
            text, macro_text = text[:split.start()], text[split.start():]
        groups = {}
        rows = {}
        for row in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                               r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
            groups[row.group(1)] = float(row.group(5))
            rows[row.group(1)] = row.groups()[1:5]
        annotation = dict((word, int(count)) for word, count in
                          re.findall(r"^(vcd|unannotated|constant|clock|input|user|saif)\s+(\d+)\s*$",
                                     text, re.M))
        if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            raise CheckError("power report of %s not parsed" % name)
        if "vcd" not in annotation or "unannotated" not in annotation:
            raise CheckError("activity annotation of %s not parsed" % name)
        counted = sum(annotation.values())
        results[name] = {
            "cells_w": groups["Total"] - groups["Macro"] - groups["Pad"],
            "clock_w": groups["Clock"],
            "annotated_pct": 100.0 * annotation["vcd"] / counted if counted else 0.0,
            "groups": rows,
            "macro_text": macro_text,
        }
    return results


def main():
    parser = argparse.ArgumentParser(description="power ratios from simulated activity")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, run from the project root")
    parser.add_argument("--timer", required=True, help="OpenROAD command that runs a Tcl file")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    parser.add_argument("--spef", default="")
    parser.add_argument("--parasitics", default="extracted", choices=["extracted", "placement"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--keep", action="store_true", help="keep the activity files")
    parser.add_argument("--reuse", action="store_true",
                        help="judge the power log of an earlier run again, for trials of the limits")
    parser.add_argument("--reports", default="",
                        help="also write a report of each load, with each SRAM's power, into this folder")
    parser.add_argument("--origin", default="", help="layout and commit, for the reports' headers")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        idle_max = limit_from_environment("CHECK_POWER_IDLE_MAX_PCT", IDLE_MAX_PCT, upper=True)
        quarter_max = limit_from_environment("CHECK_POWER_QUARTER_MAX_PCT", QUARTER_MAX_PCT, upper=True)
        for path in (args.netlist, args.def_file, args.design):
            if not os.path.exists(path):
                raise CheckError("%s is missing" % path)
        log_path = os.path.join(args.work, "power.log")
        if args.reuse:
            if not os.path.exists(log_path):
                raise CheckError("no earlier power log %s" % log_path)
            with open(log_path) as handle:
                log = handle.read()
            results = parse_power(log)
            print("  power log of an earlier run reused: %s" % log_path)
        else:
            log, results = analyse(args)
        if set(results) != {name for name, _ in LOADS}:
            raise CheckError("power of %s missing in %s"
                             % (", ".join(sorted({name for name, _ in LOADS} - set(results))), log_path))
    except CheckError as error:
        print("check-power: FAIL %s" % error)
        return 1
    finally:
        if not args.keep:
            for name, _ in LOADS:
                dump = os.path.join(args.work, name + ".vcd")
                if os.path.exists(dump):
                    os.remove(dump)
    status = judge(args, log, results, idle_max, quarter_max)
    if args.reports:
        try:
            write_reports(args, results, idle_max, quarter_max)
        except CheckError as error:
            print("check-power: FAIL %s" % error)
            return 1
    return status


def analyse(args):
    bench_files, plusargs, period = bench_settings(args.design)
    models = fresh_models(os.path.join(args.work, "models"))
    sources = [models] + MACRO_MODELS + [args.netlist] + bench_files + [WRAPPER]

    # Activity of each load
    dumps = []
    for name, _ in LOADS:
        dump, from_ns, to_ns = activity(name, plusargs[name], sources, period, args)
        dumps.append("%s=%s" % (name, dump))
        print("  %-8s window %d to %d ns (%d cycles)"
              % (name, from_ns, to_ns, round((to_ns - from_ns) / period)))

    # Power of each load in one timer session
    os.environ.update({"CHECK_DEF": args.def_file, "CHECK_SPEF": args.spef,
                       "CHECK_PARASITICS": args.parasitics, "CHECK_SCOPE": SCOPE,
                       "CHECK_WORK": args.work,
                       "CHECK_VCDS": " ".join(dumps),
                       "CHECK_POWER_MACROS": " ".join(MACROS) if args.reports else ""})
    log_path = os.path.join(args.work, "power.log")
    status, log = run_logged(args.timer, log_path, args.timeout, script="scripts/check_power.tcl")
    if status != 0 or "POWER FAIL" in log:
        failure = re.search(r"^POWER FAIL (.*)$", log, re.M)
        raise CheckError("power analysis: %s (exit %s, see %s)"
                         % (failure.group(1) if failure else "no result", status, log_path))
    return log, parse_power(log)


def judge(args, log, results, idle_max, quarter_max):
    source = re.search(r"^POWER PARASITICS (.*)$", log, re.M)
    print("  standard-cell power at TT, %s" % (source.group(1) if source else "unknown parasitics"))
    print("  %-8s %12s %12s %10s" % ("load", "cells (mW)", "clock (mW)", "annotated"))
    for name, _ in LOADS:
        result = results[name]
        print("  %-8s %12.3f %12.3f %9.1f%%" % (name, 1e3 * result["cells_w"],
                                                1e3 * result["clock_w"], result["annotated_pct"]))

    full = results["full"]["cells_w"]
    if full <= 0:
        print("check-power: FAIL full-load power is %g W" % full)
        return 1
    idle_pct = 100.0 * results["idle"]["cells_w"] / full
    quarter_pct = 100.0 * results["quarter"]["cells_w"] / full
    figure = "idle %.1f%% of full (limit %g%%), quarter %.1f%% of full (limit %g%%)" % (
        idle_pct, idle_max, quarter_pct, quarter_max)
    problems = []
    if idle_pct > idle_max:
        problems.append("idle over its limit")
    if quarter_pct > quarter_max:
        problems.append("quarter load over its limit")
    for name, _ in LOADS:
        if results[name]["annotated_pct"] < MINIMUM_ANNOTATED_PCT:
            problems.append("%s activity on %.1f%% of pins" % (name, results[name]["annotated_pct"]))
    if args.parasitics != "extracted" and not args.spef:
        problems.append("not a sign-off figure without extracted parasitics")
    if problems:
        print("check-power: FAIL %s; %s" % (figure, "; ".join(problems)))
        return 1
    print("check-power: PASS %s" % figure)
    return 0


# =============================================================================
# Hand-off reports
# =============================================================================

def run_window(args, name):
    """The window and command line of a load's activity run, from its logs."""
    with open(os.path.join(args.work, name + ".log"), errors="replace") as handle:
        log = handle.read()
    start = re.search(r"^FIGURE power_from_ns (\d+)", log, re.M)
    end = re.search(r"^FIGURE power_to_ns (\d+)", log, re.M)
    with open(os.path.join(args.work, name + "_dump.log"), errors="replace") as handle:
        command = handle.readline().lstrip("# ").strip()
    if not start or not end or not command:
        raise CheckError("no window or command line of the run %s in %s" % (name, args.work))
    return int(start.group(1)), int(end.group(1)), command


def report_values(name, result):
    """Each group's and each SRAM's internal, switching, leakage and total power in W."""
    try:
        groups = dict((group, [float(value) for value in values])
                      for group, values in result["groups"].items())
        macros = [(row.group(5).replace("\\", ""), [float(row.group(index)) for index in range(1, 5)])
                  for row in re.finditer(r"^\s*" + r"(\S+)\s+" * 4 + r"(\S+)\s*$",
                                         result["macro_text"], re.M)
                  if re.match(r"^[-+]?\d", row.group(1))]
    except ValueError as error:
        raise CheckError("power report of %s not parsed: %s" % (name, error))
    count = re.match(r"POWER MACROS \w+ (\d+)\n", result["macro_text"])
    if not count:
        raise CheckError("no SRAM power of %s in the power log" % name)
    if not macros or len(macros) != int(count.group(1)):
        raise CheckError("%d SRAM rows of %s in the power log, for %s instances"
                         % (len(macros), name, count.group(1)))
    return groups, macros


def write_reports(args, results, idle_max, quarter_max):
    _, plusargs, period = bench_settings(args.design)
    source = "SPEF %s" % args.spef if args.spef else "parasitics %s from %s" % (args.parasitics,
                                                                                  args.def_file)
    full = results["full"]["cells_w"]
    limits = {"idle": idle_max, "quarter": quarter_max}
    os.makedirs(args.reports, exist_ok=True)
    for name, _ in LOADS:
        result = results[name]
        groups, macros = report_values(name, result)
        from_ns, to_ns, command = run_window(args, name)
        cells = [sum(groups[group][index] for group in ("Sequential", "Combinational", "Clock"))
                 for index in range(4)]
        lines = [
            "# Power of the load %s at TT (0.70 V, 25 C), in mW." % name,
            "# Written by scripts/check_power.py from the netlist %s%s." % (
                args.netlist, ", " + args.origin if args.origin else ""),
            "# Activity: the bench's run %s, %d to %d ns, %d cycles of clk at %g ns."
            % (" ".join(plusargs[name]), from_ns, to_ns, round((to_ns - from_ns) / period), period),
            "# Simulation: %s" % command,
            "# Parasitics: %s; %.1f%% of pins annotated from the dump." % (source,
                                                                          result["annotated_pct"]),
            "# The SRAMs' power is that of their one Liberty view, taken as typical (an estimate).",
            "",
            "%-28s %12s %12s %12s %12s" % ("group", "internal", "switching", "leakage", "total"),
        ]
        for label, values in (("sequential", groups["Sequential"]),
                              ("combinational", groups["Combinational"]),
                              ("clock", groups["Clock"]),
                              ("standard cells", cells),
                              ("SRAMs", groups["Macro"]),
                              ("total", groups["Total"])):
            lines.append("%-28s %12.4f %12.4f %12.4f %12.4f" % ((label,) + tuple(1e3 * value for value in values)))
        lines += ["", "%-52s %12s" % ("SRAM instance", "total")]
        for instance, values in sorted(macros):
            lines.append("%-52s %12.4f" % (instance, 1e3 * values[3]))
        if name in limits:
            lines += ["", "standard-cell power %.1f%% of full load (limit %g%%)"
                      % (100.0 * result["cells_w"] / full, limits[name])]
        path = os.path.join(args.reports, "clarinet_srs_power_%s.rpt" % name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("  reports written to %s" % args.reports)


if __name__ == "__main__":
    sys.exit(main())
