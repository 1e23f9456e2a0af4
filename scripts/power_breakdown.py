#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Standard-cell power by group, unit, class and flavor
# =============================================================================

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import (CheckError, cell_libraries, open_text, physical_only_cells, read_liberty,
                           read_netlist, repeater_kind, run_logged)
from check_power import LOADS, MACROS, MINIMUM_ANNOTATED_PCT, SCOPE, parse_power

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
LOAD_NAMES = [name for name, _ in LOADS]
FLAVORS = [("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SLVT", "_ASAP7_75t_SL")]
SS_TEMPERATURE = 100.0
SS_VOLTAGE = 0.63

# The timer sums power in single precision. On release 1.2 its total less the
# SRAMs stood 14 parts in a million of the total off the sum of its groups.
ROUNDING = 1e-4

GROUPS = [("clock", "Clock", "clock network"),
          ("registers", "Sequential", "registers"),
          ("combinational", "Combinational", "combinational")]

# Cells outside the units, by instance name
NAME_CLASSES = [
    ("clock tree", r"clk(buf|inv)_", "clock tree buffers (clkbuf_*)"),
    ("clock gates", r"clockgate\$?_", "inferred clock gates (clockgate$_*)"),
    ("hold", r"hold\d+$", "hold buffers (hold*)"),
    ("repair", r"(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$",
     "repair buffers (rebuffer*, load_slew*)"),
    ("ports", r"(input|output)\d+$", "port buffers (input*, output*)"),
    ("remap", r"remap\d+$", "remapped logic (remap*)"),
    ("eco", r"eco\d+_", "ECO cells (eco*_*)"),
    ("spare", r"spare_", "spare cells (spare_*)"),
    ("unnamed", r"_\d+_$", "logic without a unit name (_N_)"),
    ("other", r"", "other top-level cells"),
]

CELL_CLASSES = [
    ("clock tree", "clock tree buffers and inverters"),
    ("clock gates", "clock gates (ICG)"),
    ("flops", "flops and latches"),
    ("combinational", "combinational logic"),
    ("buffers", "buffers and inverters off the clock tree"),
    ("ties", "tie cells"),
    ("spares", "spare cells"),
    ("clock logic", "other cells on the clock network"),
]


# =============================================================================
# Inputs
# =============================================================================

def library_conditions(paths):
    """nom_temperature and nom_voltage of each Liberty file."""
    conditions = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("Liberty file %s is missing" % path)
        with open_text(path) as handle:
            head = handle.read(20000)
        temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.]+)", head)
        voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.]+)", head)
        if not temperature or not voltage:
            raise CheckError("no nom_temperature or nom_voltage in %s" % path)
        conditions[path] = (float(temperature.group(1)), float(voltage.group(1)))
    return conditions


def flavor_of(master):
    for flavor, suffix in FLAVORS:
        if master.endswith(suffix):
            return flavor
    raise CheckError("cell %s is of no known threshold flavor" % master)


def drive_of(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.search(r"x(p?\d+(?:p\d+)?)[A-Za-z]*$", base)
    return "x" + match.group(1) if match else "other"


def drive_order(drive):
    digits = drive[1:]
    if not re.match(r"p?\d", digits):
        return 1e9
    return float("0." + digits[1:]) if digits.startswith("p") else float(digits.replace("p", "."))


def unit_of(instance):
    parts = re.split(r"[./]", instance, maxsplit=1)
    return parts[0] if len(parts) > 1 else None


def name_class(instance):
    for key, pattern, _ in NAME_CLASSES:
        if re.match(pattern, instance):
            return key
    return "other"


def cell_class(instance, cell, clocked):
    if re.match(r"spare_", instance):
        return "spares"
    if not cell.inputs() and all(function.strip() in ("0", "1") for function in cell.functions.values()):
        return "ties"
    if cell.clock_gate:
        return "clock gates"
    if cell.flop or cell.latch:
        return "flops"
    if repeater_kind(cell):
        return "clock tree" if clocked else "buffers"
    return "clock logic" if clocked else "combinational"


def netlist_cells(path, liberty):
    """Standard cells of the netlist as name -> master, and the count of each physical-only kind."""
    netlist = read_netlist(path)
    physical = set(physical_only_cells(liberty))
    cells = {}
    kinds = {}
    for instance, (master, _) in netlist.instances.items():
        if master in MACROS:
            continue
        if master in physical:
            kind = re.match(r"[A-Z]+", master).group(0)
            kinds[kind] = kinds.get(kind, 0) + 1
        elif master in liberty:
            cells[instance] = master
        else:
            raise CheckError("%s of %s is neither a cell, an SRAM nor a tap, filler or decap"
                             % (master, instance))
    return cells, kinds


TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def vcd_span(path):
    """First and last time of a VCD in ns; a file cut short ends without a time mark."""
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        tail = handle.read().decode("ascii", "replace")
    last = re.search(r"\n#(\d+)\n$", tail)
    if not last:
        raise CheckError("%s does not end with a time mark, so it was cut short" % path)
    header = []
    first = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("#"):
                first = int(line[1:])
                break
            header.append(line)
    header = " ".join(header)
    scale = re.search(r"\$timescale\s+(1|10|100)\s*(fs|ps|ns|us|ms|s)\s+\$end", header)
    if first is None or "$enddefinitions" not in header or not scale:
        raise CheckError("%s has no header, time scale or value changes" % path)
    unit = int(scale.group(1)) * TIME_UNITS[scale.group(2)]
    return first * unit, int(last.group(1)) * unit


def check_window(name, path):
    """The VCD's span against the window that check_power's dump log beside it names."""
    first, last = vcd_span(path)
    log_path = os.path.join(os.path.dirname(path), "%s_dump.log" % os.path.splitext(os.path.basename(path))[0])
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as handle:
            window = re.search(r"^POWER DUMP ([\d.]+) to ([\d.]+) ns", handle.read(), re.M)
        if not window:
            raise CheckError("no dump window in %s" % log_path)
        if abs(first - float(window.group(1))) > 0.05 or abs(last - float(window.group(2))) > 0.05:
            raise CheckError("%s spans %.3f to %.3f ns, its run dumped %s to %s ns"
                             % (path, first, last, window.group(1), window.group(2)))
    return first, last


# =============================================================================
# Timer sessions
# =============================================================================

def run_session(args, corner, vcds):
    os.environ.update({"BREAKDOWN_CORNER": corner, "BREAKDOWN_DEF": args.def_file,
                       "BREAKDOWN_SPEF": args.spef if corner == "TT" else "",
                       "BREAKDOWN_SCOPE": args.scope, "BREAKDOWN_MACROS": " ".join(MACROS),
                       "BREAKDOWN_VCDS": " ".join("%s=%s" % pair for pair in vcds)})
    log_path = os.path.join(args.work, "power_%s.log" % corner)
    if args.reuse:
        if not os.path.exists(log_path):
            raise CheckError("no earlier %s log %s" % (corner, log_path))
        with open(log_path, errors="replace") as handle:
            print("  %s log of an earlier run reused: %s" % (corner, log_path))
            return handle.read()
    started = time.time()
    status, log = run_logged(args.timer, log_path, args.timeout, script=SCRIPT)
    if status != 0 or "POWER FAIL" in log:
        failure = re.search(r"^POWER FAIL (.*)$", log, re.M)
        raise CheckError("%s session: %s (exit %s, see %s)"
                         % (corner, failure.group(1) if failure else "no result", status, log_path))
    print("  %s session %.0f s, log %s" % (corner, time.time() - started, log_path))
    return log


NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
INSTANCE_ROW = re.compile(r"\s*" + (NUMBER + r"\s+") * 4 + r"(\S+)\s*")
HEADER_ROWS = [re.compile(r"\s*Internal\s+Switching\s+Leakage\s+Total\s*"),
               re.compile(r"\s*Power\s+Power\s+Power\s+Power\s+\(Watts\)\s*"),
               re.compile(r"-+")]


def instance_rows(log, section, load, corner):
    """Internal, switching, leakage and total power in W of each instance of a section."""
    block = re.search(r"^BREAKDOWN %s %s (\d+)\n(.*?)^BREAKDOWN %s END %s$"
                      % (section, load, section, load), log, re.M | re.S)
    if not block:
        raise CheckError("no %s section of %s in the %s log" % (section.lower(), load, corner))
    rows = {}
    headers = 0
    for line in block.group(2).splitlines():
        if any(header.fullmatch(line) for header in HEADER_ROWS):
            headers += 1
            continue
        row = INSTANCE_ROW.fullmatch(line)
        if not row:
            raise CheckError("unparsed row in the %s power of %s at %s: '%s'"
                             % (section.lower(), load, corner, line[:100]))
        name = row.group(5).replace("\\", "")
        if name in rows:
            raise CheckError("%s twice in the power of %s at %s" % (name, load, corner))
        rows[name] = [float(row.group(index)) for index in range(1, 5)]
    if headers != 3:
        raise CheckError("no header of the %s power of %s at %s" % (section.lower(), load, corner))
    if len(rows) != int(block.group(1)):
        raise CheckError("%d %s rows of %s at %s, for %s instances"
                         % (len(rows), section.lower(), load, corner, block.group(1)))
    return rows


def session_cells(log, corner):
    """Masters and clock-network flags of the session's standard cells."""
    count = re.search(r"^BREAKDOWN CELLS (\d+) physical (\d+) macros (\d+)$", log, re.M)
    block = re.search(r"^BREAKDOWN CELLS \d+.*?\n(.*?)^BREAKDOWN CELLS END$", log, re.M | re.S)
    if not count or not block:
        raise CheckError("no cell list in the %s log" % corner)
    cells = {}
    for line in block.group(1).splitlines():
        row = re.fullmatch(r"BREAKDOWN CELL (\S+) (\S+) ([01])", line)
        if not row:
            if line.startswith("BREAKDOWN"):
                raise CheckError("unparsed cell line in the %s log: '%s'" % (corner, line[:100]))
            continue
        cells[row.group(1).replace("\\", "")] = (row.group(2), row.group(3) == "1")
    if len(cells) != int(count.group(1)):
        raise CheckError("%d cells listed in the %s log, for %s" % (len(cells), corner, count.group(1)))
    return cells, int(count.group(2)), int(count.group(3))


def sum_rows(rows, names=None):
    total = [0.0] * 4
    for name in rows if names is None else names:
        for index, value in enumerate(rows[name]):
            total[index] += value
    return total


def close(first, second, scale):
    return abs(first - second) <= ROUNDING * abs(scale) + 1e-12


# =============================================================================
# Hand-off reports
# =============================================================================

def reference_cells(folder, load):
    """Standard-cell total in W of check_power's report of a load."""
    path = os.path.join(folder, "clarinet_srs_power_%s.rpt" % load)
    if not os.path.exists(path):
        raise CheckError("hand-off report %s is missing" % path)
    with open(path) as handle:
        row = re.search(r"^standard cells\s+" + r"\S+\s+" * 3 + NUMBER + r"\s*$", handle.read(), re.M)
    if not row:
        raise CheckError("no standard-cell row in %s" % path)
    return float(row.group(1)) * 1e-3


# =============================================================================
# Analysis
# =============================================================================

def analyse(args):
    vcds = dict(args.vcds)
    for path in [args.netlist, args.def_file, args.spef] + [vcds.get(name, "") for name in LOAD_NAMES]:
        if not path or not os.path.exists(path):
            raise CheckError("input %s is missing" % (path or "VCD of %s" % ", ".join(
                name for name in LOAD_NAMES if name not in vcds)))
        if os.path.getsize(path) == 0:
            raise CheckError("input %s is empty" % path)

    spans = dict((name, check_window(name, vcds[name])) for name in LOAD_NAMES)

    # Liberty conditions
    tt_conditions = library_conditions(cell_libraries("TT"))
    ss_conditions = library_conditions(cell_libraries("SS"))
    wrong = [os.path.basename(path) for path, (temperature, voltage) in ss_conditions.items()
             if temperature != SS_TEMPERATURE or voltage != SS_VOLTAGE]
    if wrong:
        raise CheckError("SS libraries not at %g V, %g C: %s" % (SS_VOLTAGE, SS_TEMPERATURE, ", ".join(wrong)))
    liberty = read_liberty(cell_libraries("TT"))
    cells, physical = netlist_cells(args.netlist, liberty)

    # Timer sessions
    ordered = [(name, vcds[name]) for name in LOAD_NAMES]
    tt_log = run_session(args, "TT", ordered)
    ss_log = run_session(args, "SS", [("full", vcds["full"])])

    # Cells agree between netlist and layout
    tt_cells, tt_physical, macro_count = session_cells(tt_log, "TT")
    ss_cells, _, _ = session_cells(ss_log, "SS")
    if set(tt_cells) != set(cells):
        only_layout = sorted(set(tt_cells) - set(cells))
        only_netlist = sorted(set(cells) - set(tt_cells))
        raise CheckError("netlist and DEF differ in standard cells: %d only in the DEF (%s), %d only in the "
                         "netlist (%s)" % (len(only_layout), " ".join(only_layout[:3]),
                                           len(only_netlist), " ".join(only_netlist[:3])))
    changed = [name for name in cells if tt_cells[name][0] != cells[name]]
    if changed:
        raise CheckError("%d cells of another master in the DEF than in the netlist (%s)"
                         % (len(changed), " ".join(changed[:3])))
    if set(ss_cells) != set(tt_cells):
        raise CheckError("the SS session saw other cells than the TT session")
    if tt_physical != sum(physical.values()):
        raise CheckError("%d taps, fillers and decaps in the DEF, %d in the netlist"
                         % (tt_physical, sum(physical.values())))

    # Design reports of each load
    results = parse_power(tt_log)
    if set(results) != set(LOAD_NAMES):
        raise CheckError("power of %s missing in the TT log"
                         % ", ".join(sorted(set(LOAD_NAMES) - set(results))))
    ss_results = parse_power(ss_log)
    if set(ss_results) != {"full"}:
        raise CheckError("power of the full load missing in the SS log")

    figures = {"loads": {}, "macros": {}}
    rows = {}
    for name in LOAD_NAMES + ["SS"]:
        result = ss_results["full"] if name == "SS" else results[name]
        load = "full" if name == "SS" else name
        corner = "SS" if name == "SS" else "TT"
        if result["annotated_pct"] < MINIMUM_ANNOTATED_PCT:
            raise CheckError("activity of %s at %s on %.1f%% of pins only"
                             % (load, corner, result["annotated_pct"]))
        groups = dict((group, [float(value) for value in values]) for group, values in result["groups"].items())
        figure = {"annotated_pct": result["annotated_pct"], "cells_w": result["cells_w"]}
        for key, group, _ in GROUPS:
            figure[key + "_internal_w"] = groups[group][0]
            figure[key + "_switching_w"] = groups[group][1]
            figure[key + "_total_w"] = groups[group][3]
        figure["leakage_w"] = sum(groups[group][2] for _, group, _ in GROUPS)
        figure["total_w"] = sum(figure[key + part] for key, _, _ in GROUPS
                                for part in ("_internal_w", "_switching_w")) + figure["leakage_w"]
        figure["macro_w"] = groups["Macro"][3]

        # Consistency of the group sum, the instance rows and check_power's figure
        rows[name] = instance_rows(ss_log if name == "SS" else tt_log, "INSTANCES", load, corner)
        if set(rows[name]) != set(cells):
            raise CheckError("instance rows of %s at %s are not the netlist's standard cells" % (load, corner))
        figure["instances_w"] = sum_rows(rows[name])
        if not close(figure["total_w"], result["cells_w"], groups["Total"][3]):
            raise CheckError("groups of %s at %s sum to %.6f mW, check_power's cells figure is %.6f mW"
                             % (load, corner, 1e3 * figure["total_w"], 1e3 * result["cells_w"]))
        if name == "SS":
            if not close(figure["instances_w"][2], figure["leakage_w"], groups["Total"][2]):
                raise CheckError("SS instance leakage sums to %.3f uW, the groups' to %.3f uW"
                                 % (1e6 * figure["instances_w"][2], 1e6 * figure["leakage_w"]))
            figures["ss"] = figure
            continue
        for index, part in enumerate(("internal", "switching", "leakage", "total")):
            expected = sum(groups[group][index] for _, group, _ in GROUPS)
            if not close(figure["instances_w"][index], expected, groups["Total"][index]):
                raise CheckError("%s power of the instances of %s sums to %.6f mW, the groups' to %.6f mW"
                                 % (part, load, 1e3 * figure["instances_w"][index], 1e3 * expected))
        if args.reference:
            figure["reference_w"] = reference_cells(args.reference, name)
            # The report gives four decimals in mW of the same group sum
            if abs(figure["total_w"] - figure["reference_w"]) > 0.6e-7:
                raise CheckError("standard cells of %s %.4f mW, hand-off report %.4f mW"
                                 % (name, 1e3 * figure["total_w"], 1e3 * figure["reference_w"]))

        # Timer groups rebuilt from the instances' classes
        rebuilt = {"Clock": 0.0, "Sequential": 0.0, "Combinational": 0.0}
        for instance, values in rows[name].items():
            cell = liberty[cells[instance]]
            group = "Clock" if tt_cells[instance][1] else \
                "Sequential" if cell.flop or cell.latch or cell.clock_gate else "Combinational"
            rebuilt[group] += values[3]
        figure["rebuilt_w"] = rebuilt
        for group in rebuilt:
            if not close(rebuilt[group], groups[group][3], groups["Total"][3]):
                raise CheckError("%s group of %s is %.6f mW, its instances by clock flag and Liberty %.6f mW"
                                 % (group, name, 1e3 * groups[group][3], 1e3 * rebuilt[group]))
        figures["loads"][name] = figure

    macro_rows = instance_rows(tt_log, "MACROS", "full", "TT")
    if len(macro_rows) != macro_count:
        raise CheckError("%d SRAM rows for %d SRAMs" % (len(macro_rows), macro_count))
    figures["macros"] = dict((name, values[3]) for name, values in macro_rows.items())

    # Units and name classes at full load
    full = rows["full"]
    units = {}
    for instance in cells:
        unit = unit_of(instance) or "class:" + name_class(instance)
        entry = units.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += full[instance][index]
    figures["units"] = units

    # Cell classes at full load
    classes = dict((key, [0, 0.0, 0.0, 0.0, 0.0]) for key, _ in CELL_CLASSES)
    for instance, master in cells.items():
        entry = classes[cell_class(instance, liberty[master], tt_cells[instance][1])]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += full[instance][index]
    figures["classes"] = classes

    # Flavors and drives
    flavors = dict((flavor, [0, 0.0, 0.0]) for flavor, _ in FLAVORS)
    drives = {}
    for instance, master in cells.items():
        flavor = flavor_of(master)
        flavors[flavor][0] += 1
        flavors[flavor][1] += full[instance][2]
        flavors[flavor][2] += rows["SS"][instance][2]
        counts = drives.setdefault(drive_of(master), dict((name, 0) for name, _ in FLAVORS))
        counts[flavor] += 1
    figures["flavors"] = flavors
    figures["drives"] = drives
    figures["physical"] = physical
    figures["spans_ns"] = spans
    figures["cells"] = len(cells)
    figures["conditions"] = {
        "TT": sorted(set(tt_conditions.values())), "SS": sorted(set(ss_conditions.values())),
        "SS files": len(ss_conditions)}
    return figures


# =============================================================================
# Report
# =============================================================================

def share(value, total):
    return 100.0 * value / total if total else 0.0


def write_report(args, figures):
    loads = figures["loads"]
    full_total = loads["full"]["total_w"]
    ss_temperature, ss_voltage = figures["conditions"]["SS"][0]
    tt_temperature, tt_voltage = figures["conditions"]["TT"][0]
    lines = [
        "# Standard-cell power of clarinet_srs at TT (%.2f V, %g C) and leakage at SS (%.2f V, %g C)."
        % (tt_voltage, tt_temperature, ss_voltage, ss_temperature),
        "# Written by scripts/power_breakdown.py%s." % (" for " + args.origin if args.origin else ""),
        "# Netlist %s, layout %s, SPEF %s." % (args.netlist, args.def_file, args.spef),
        "# Activity: %s (scope %s)." % (", ".join("%s %s (%.1f to %.1f ns)" % ((name, path) + figures["spans_ns"][name])
                                                  for name, path in args.vcds), args.scope),
        "# TT: the TT libraries of all flavors and the SRAMs' Liberty, with parasitics from the SPEF, as check_power",
        "# loads them. SS: the SS libraries of all flavors, no parasitics, and the full load's activity, because the",
        "# cells' leakage depends on their state.",
        "# Power in mW, leakage in uW. The SRAMs are left out of every total and listed at the end.",
        "",
    ]

    # Groups of each load
    lines += ["1. Power by group at TT", "",
              "%-24s %10s %10s %10s %10s %10s %10s" % ("group", "idle", "%", "quarter", "%", "full", "%")]
    labels = []
    for key, _, label in GROUPS:
        labels += [("%s internal" % label, key + "_internal_w"), ("%s switching" % label, key + "_switching_w")]
    labels.append(("leakage, all cells", "leakage_w"))
    for label, key in labels + [("standard cells", "total_w")]:
        if key == "total_w":
            lines.append("-" * 90)
        lines.append("%-24s" % label + "".join(
            " %10.4f %9.1f%%" % (1e3 * loads[name][key], share(loads[name][key], loads[name]["total_w"]))
            for name in LOAD_NAMES))
    lines += ["",
              "%-24s" % "check_power's figure" + "".join(" %10.4f %10s" % (1e3 * loads[name]["cells_w"], "")
                                                       for name in LOAD_NAMES),
              "%-24s" % "sum of instance rows" + "".join(" %10.4f %10s" % (1e3 * loads[name]["instances_w"][3], "")
                                                       for name in LOAD_NAMES)]
    if args.reference:
        lines.append("%-24s" % "hand-off report" + "".join(" %10.4f %10s" % (1e3 * loads[name]["reference_w"], "")
                                                         for name in LOAD_NAMES))
    lines.append("%-24s" % "pins annotated" + "".join(" %9.1f%% %10s" % (loads[name]["annotated_pct"], "")
                                                    for name in LOAD_NAMES))
    worst_timer = max(abs(loads[name]["cells_w"] - loads[name]["total_w"]) for name in LOAD_NAMES)
    worst_rows = max(abs(loads[name]["instances_w"][3] - loads[name]["total_w"]) for name in LOAD_NAMES)
    lines += ["", "check_power's figure (Total - Macro - Pad) is off the groups' sum by %.3f uW at most, and the "
              "instance rows by %.3f uW." % (1e6 * worst_timer, 1e6 * worst_rows),
              "The limit is %g%% of the timer's design total, which it sums in single precision."
              % (100 * ROUNDING)]
    lines += ["", "Groups with leakage at full load, from the timer and rebuilt from each instance's clock "
              "flag and Liberty:", ""]
    for key, group, label in GROUPS:
        lines.append("  %-16s %10.4f timer %10.4f rebuilt"
                     % (label, 1e3 * loads["full"][key + "_total_w"], 1e3 * loads["full"]["rebuilt_w"][group]))

    # Units
    lines += ["", "", "2. Full load by unit", "",
              "%-44s %7s %10s %10s %10s %10s %7s" % ("unit or class", "cells", "internal", "switching",
                                                     "leak (uW)", "total", "share")]
    units = figures["units"]
    named = sorted((unit for unit in units if not unit.startswith("class:")), key=lambda unit: -units[unit][4])
    classes = ["class:" + key for key, _, _ in NAME_CLASSES if "class:" + key in units]
    titles = dict(("class:" + key, title) for key, _, title in NAME_CLASSES)
    for unit in named + classes:
        count, internal, switching, leakage, total = units[unit]
        if classes and unit == classes[0]:
            lines.append("cells without a unit:")
        lines.append("%-44s %7d %10.4f %10.4f %10.2f %10.4f %6.1f%%"
                     % ("  " + titles[unit] if unit in titles else unit, count, 1e3 * internal,
                        1e3 * switching, 1e6 * leakage, 1e3 * total, share(total, full_total)))
    lines.append("-" * 106)
    lines.append(total_row("standard cells", list(units.values()), full_total))

    # Cell classes
    lines += ["", "", "3. Full load by cell class", "",
              "%-44s %7s %10s %10s %10s %10s %7s" % ("class", "cells", "internal", "switching",
                                                     "leak (uW)", "total", "share")]
    for key, title in CELL_CLASSES:
        count, internal, switching, leakage, total = figures["classes"][key]
        lines.append("%-44s %7d %10.4f %10.4f %10.2f %10.4f %6.1f%%"
                     % (title, count, 1e3 * internal, 1e3 * switching, 1e6 * leakage, 1e3 * total,
                        share(total, full_total)))
    lines.append("-" * 106)
    lines.append(total_row("standard cells", list(figures["classes"].values()), full_total))

    # Flavors
    flavors = figures["flavors"]
    tt_leakage = sum(values[1] for values in flavors.values())
    ss_leakage = sum(values[2] for values in flavors.values())
    lines += ["", "", "4. Leakage by threshold flavor", "",
              "Both corners take the cell states of the full load. The SS libraries (%d files) give "
              "nom_voltage %g and nom_temperature %g." % (figures["conditions"]["SS files"], ss_voltage,
                                                          ss_temperature), "",
              "%-8s %7s %7s %12s %7s %12s %7s %8s" % ("flavor", "cells", "share", "TT (uW)", "share",
                                                     "SS (uW)", "share", "SS/TT")]
    for flavor, _ in FLAVORS:
        count, tt, ss = flavors[flavor]
        lines.append("%-8s %7d %6.1f%% %12.2f %6.1f%% %12.2f %6.1f%% %8.2f"
                     % (flavor, count, share(count, figures["cells"]), 1e6 * tt, share(tt, tt_leakage),
                        1e6 * ss, share(ss, ss_leakage), ss / tt if tt else 0.0))
    lines.append("-" * 78)
    lines.append("%-8s %7d %6.1f%% %12.2f %6.1f%% %12.2f %6.1f%% %8.2f"
                 % ("all", figures["cells"], 100.0, 1e6 * tt_leakage, 100.0, 1e6 * ss_leakage, 100.0,
                    ss_leakage / tt_leakage if tt_leakage else 0.0))

    # Drives
    drives = figures["drives"]
    lines += ["", "", "5. Cells by drive strength and flavor", "",
              "%-8s" % "drive" + "".join(" %7s" % flavor for flavor, _ in FLAVORS) + " %7s" % "all"]
    for drive in sorted(drives, key=drive_order):
        counts = drives[drive]
        lines.append("%-8s" % drive + "".join(" %7d" % counts[flavor] for flavor, _ in FLAVORS)
                     + " %7d" % sum(counts.values()))
    lines.append("-" * 40)
    lines.append("%-8s" % "all" + "".join(" %7d" % flavors[flavor][0] for flavor, _ in FLAVORS)
                 + " %7d" % figures["cells"])

    # Left out
    physical = figures["physical"]
    lines += ["", "", "6. Cells left out", "",
              "Taps, fillers and decaps have no Liberty view, so they carry no power here: %s."
              % ", ".join("%d %s" % (physical[kind], kind) for kind in sorted(physical)), "",
              "SRAM power at full load and TT, for reference (their one Liberty view, taken as typical):", "",
              "%-52s %10s" % ("SRAM instance", "total")]
    for name in sorted(figures["macros"]):
        lines.append("%-52s %10.4f" % (name, 1e3 * figures["macros"][name]))
    lines.append("%-52s" % "SRAMs by load" + "  ".join(" %s %.4f" % (name, 1e3 * loads[name]["macro_w"])
                                                       for name in LOAD_NAMES))
    return lines


def total_row(label, entries, full_total):
    sums = [sum(entry[index] for entry in entries) for index in range(5)]
    return "%-44s %7d %10.4f %10.4f %10.2f %10.4f %6.1f%%" % (
        label, sums[0], 1e3 * sums[1], 1e3 * sums[2], 1e6 * sums[3], 1e3 * sums[4], share(sums[4], full_total))


# =============================================================================
# Before and after
# =============================================================================

def compared_figures(figures):
    """Label and value of each figure that a before/after table lists, power in W."""
    values = []
    for name in LOAD_NAMES:
        load = figures["loads"][name]
        for key, _, label in GROUPS:
            values.append(("%s %s" % (name, label), load[key + "_internal_w"] + load[key + "_switching_w"]))
        values.append(("%s leakage" % name, load["leakage_w"]))
        values.append(("%s standard cells" % name, load["total_w"]))
    for key, title in CELL_CLASSES:
        values.append(("full %s" % title, figures["classes"][key][4]))
    for flavor, _ in FLAVORS:
        values.append(("leakage TT %s" % flavor, figures["flavors"][flavor][1]))
    values.append(("leakage TT all", sum(entry[1] for entry in figures["flavors"].values())))
    for flavor, _ in FLAVORS:
        values.append(("leakage SS %s" % flavor, figures["flavors"][flavor][2]))
    values.append(("leakage SS all", sum(entry[2] for entry in figures["flavors"].values())))
    return values


def compare(path, figures):
    with open(path) as handle:
        before = json.load(handle)
    try:
        old = dict(compared_figures(before))
    except (KeyError, TypeError, IndexError) as error:
        raise CheckError("%s holds no breakdown figures (%s)" % (path, error))
    lines = ["", "", "7. Before and after", "",
             "Before: %s" % (before.get("origin") or path), "",
             "%-52s %10s %10s %10s %8s" % ("figure (mW)", "before", "after", "change", "%")]
    for label, value in compared_figures(figures):
        lines.append("%-52s %10.4f %10.4f %+10.4f %+7.1f%%" % (
            label, 1e3 * old[label], 1e3 * value, 1e3 * (value - old[label]),
            share(value - old[label], old[label])))
    lines.append("")
    lines.append("%-52s %10s %10s %10s %8s" % ("cells", "before", "after", "change", "%"))
    for flavor, _ in FLAVORS:
        first, second = before["flavors"][flavor][0], figures["flavors"][flavor][0]
        lines.append("%-52s %10d %10d %+10d %+7.1f%%" % (flavor, first, second, second - first,
                                                         share(second - first, first)))
    return lines


# =============================================================================
# Command line
# =============================================================================

def load_pair(text):
    name, _, path = text.partition("=")
    if name not in LOAD_NAMES or not path:
        raise argparse.ArgumentTypeError("expected %s=PATH" % "|".join(LOAD_NAMES))
    return name, path


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by group, unit, class and flavor")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--vcds", type=load_pair, nargs="+", required=True, help="idle=, quarter= and full=PATH")
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--timer", default="openroad -no_init -exit -threads 4 {script}",
                        help="OpenROAD command that runs a Tcl file")
    parser.add_argument("--work", default="build/checks/power_breakdown")
    parser.add_argument("--out", default="build/checks/power_breakdown/power_breakdown.rpt")
    parser.add_argument("--json", default="")
    parser.add_argument("--origin", default="", help="layout and commit, for the report's header")
    parser.add_argument("--reference", default="",
                        help="folder of check_power's hand-off reports that the totals must match")
    parser.add_argument("--compare", default="", help="figures of an earlier run, for a before/after table")
    parser.add_argument("--max-full-mw", type=float, default=None,
                        help="limit on standard-cell power at full load and TT")
    parser.add_argument("--max-leakage-uw", type=float, default=None,
                        help="limit on standard-cell leakage at SS")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="judge the timer logs of an earlier run again")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    started = time.time()
    try:
        if args.compare and not os.path.exists(args.compare):
            raise CheckError("figures %s to compare with are missing" % args.compare)
        figures = analyse(args)
        figures["origin"] = args.origin
        lines = write_report(args, figures)
        if args.compare:
            lines += compare(args.compare, figures)
    except CheckError as error:
        print("power-breakdown: FAIL %s" % error)
        return 1

    for path in (args.out, args.json):
        if path and os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
    full = figures["loads"]["full"]
    full_mw = 1e3 * full["total_w"]
    leakage_ss_uw = 1e6 * sum(entry[2] for entry in figures["flavors"].values())
    over = []
    if args.max_full_mw is not None and full_mw > args.max_full_mw:
        over.append("full load %.4f mW over its limit of %g mW" % (full_mw, args.max_full_mw))
    if args.max_leakage_uw is not None and leakage_ss_uw > args.max_leakage_uw:
        over.append("leakage at SS %.2f uW over its limit of %g uW" % (leakage_ss_uw, args.max_leakage_uw))
    limits = ""
    if args.max_full_mw is not None or args.max_leakage_uw is not None:
        limits = " (limits %s mW and %s uW)" % (
            "none" if args.max_full_mw is None else "%g" % args.max_full_mw,
            "none" if args.max_leakage_uw is None else "%g" % args.max_leakage_uw)
    print("power-breakdown: %s full load %.4f mW of standard cells at TT (check_power %.4f mW), "
          "leakage %.2f uW at TT and %.2f uW at SS%s; report %s (%.0f s)"
          % ("FAIL" if over else "PASS", full_mw, 1e3 * full["cells_w"],
             1e6 * sum(entry[1] for entry in figures["flavors"].values()),
             leakage_ss_uw, limits, args.out, time.time() - started))
    for problem in over:
        print("power-breakdown: %s" % problem)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
