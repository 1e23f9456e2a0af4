#!/usr/bin/env python3
# =============================================================================
# view_tables.py
# Datasheet tables from the hand-off views
# =============================================================================

import argparse
import gzip
import hashlib
import os
import re
import sys
import tkinter
import tomllib

DESIGN = "clarinet_srs"
CORNERS = ["SS", "TT", "FF"]
CONDITIONS = {"SS": "0.63 V, 100 C", "TT": "0.70 V, 25 C", "FF": "0.77 V, 0 C"}
SUPPLY_LAYERS = {"M9"}
INTERFACES = [
    ("ingress", "clk", re.compile(r"s_axis_")),
    ("egress", "clk", re.compile(r"m_axis_")),
    ("ring", "ring_clk", re.compile(r"ring_(in|out)_")),
    ("scan, chains 0 to 6", "clk", re.compile(r"scan_(in|out)\[[0-6]\]")),
    ("scan, chain 7", "ring_clk", re.compile(r"scan_(in|out)\[7\]")),
]
MARKER = re.compile(r"^\.\. begin generated table: (\w+)\n(.*?)^\.\. end generated table\n", re.M | re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class TableError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise TableError("%s is missing" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def rst_table(header, rows, groups=None):
    """A simple table, with group titles spanning the header's columns where given."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    if groups:
        start = 0
        for title, span in groups:
            short = len(title) - (sum(widths[start:start + span]) + span - 1)
            if short > 0:
                widths[start + span - 1] += short
            start += span

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    if groups:
        titles, dashes, start = [], [], 0
        for title, span in groups:
            width = sum(widths[start:start + span]) + span - 1
            titles.append(title.ljust(width))
            dashes.append("-" * width)
            start += span
        # A blank first cell would make the title row a continuation line.
        lines += [(" ".join(titles) if titles[0].strip() else "\\" + " ".join(titles)[1:]).rstrip(),
                  " ".join(dashes)]
    lines += [line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def side_by_side(tables, labels, keys):
    """One table of several products: the first keys columns once, every other column once per product."""
    header = tables[0][0]
    for table in tables[1:]:
        if table[0] != header:
            raise TableError("the products' tables have different columns")
        if [row[:keys] for row in table[1]] != [row[:keys] for row in tables[0][1]]:
            raise TableError("the products differ in the rows of a shared table (%s)" % ", ".join(header[:keys]))
    rows = []
    for index, first in enumerate(tables[0][1]):
        row = list(first[:keys])
        for column in range(keys, len(header)):
            row += [table[1][index][column] for table in tables]
        rows.append(row)
    groups = [("", keys)] + [(title, len(tables)) for title in header[keys:]]
    return header[:keys] + list(labels) * (len(header) - keys), rows, groups


def microns(value):
    return "%.3f" % value if abs(value * 100 - round(value * 100)) > 1e-6 else "%.2f" % value


# =============================================================================
# Layout
# =============================================================================

def parse_def(path):
    """Die, rows, pins, and for each layer the wires and vias of signal and supply nets."""
    die = None
    rows = []
    pins = {}
    layers = {}
    section = None
    pin = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": "", "shapes": [], "at": None}
                    pins[words[1]] = pin
                    match = re.search(r"DIRECTION (\w+)", line)
                    pin["direction"] = match.group(1) if match else ""
                elif "LAYER" in words:
                    numbers = [int(value) for point in POINT.findall(line) for value in point]
                    pin["shapes"].append((words[words.index("LAYER") + 1], numbers))
                if "FIXED" in words or "PLACED" in words:
                    pin["at"] = [int(value) for value in POINT.findall(line)[0]]
            elif section in ("NETS", "SPECIALNETS"):
                match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\b(.*)", line)
                if match:
                    shape = re.search(r"SHAPE (\w+)", match.group(2))
                    kind = "wire" if len(POINT.findall(match.group(2))) >= 2 else "via"
                    key = (section, match.group(1), shape.group(1) if shape else "", kind)
                    layers[key] = layers.get(key, 0) + 1
    if die is None or not pins or not rows:
        raise TableError("%s has no die area, rows or pins" % path)
    return die, rows, pins, layers


def pin_rectangles(pin):
    """Absolute rectangles of a DEF pin in um, by layer; N orientation only."""
    rectangles = set()
    for layer, box in pin["shapes"]:
        x0, y0 = pin["at"][0] + box[0], pin["at"][1] + box[1]
        x1, y1 = pin["at"][0] + box[2], pin["at"][1] + box[3]
        rectangles.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rectangles


def parse_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        rectangles = set()
        layer = None
        for line in block.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (int(round(1000 * float(value))) for value in words[1:5])
                rectangles.add((layer, x0, y0, x1, y1))
        direction = re.search(r"DIRECTION\s+(\w+)", block.group(2))
        pins[block.group(1)] = {"direction": direction.group(1) if direction else "",
                                "rectangles": rectangles}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
    if not size or not pins or not blocked:
        raise TableError("the LEF has no size, pins or obstructions")
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def check_lef(lef, die, def_pins):
    """The abstract against the layout: size, every pin with its layer and shapes."""
    size, lef_pins, _ = lef
    width, height = (die[2] - die[0]) / 1000.0, (die[3] - die[1]) / 1000.0
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        raise TableError("the LEF's size %s x %s differs from the die %s x %s" % (size + (width, height)))
    if set(lef_pins) != set(def_pins):
        raise TableError("pins only in the LEF: %s; only in the DEF: %s" % (
            sorted(set(lef_pins) - set(def_pins))[:3], sorted(set(def_pins) - set(lef_pins))[:3]))
    for name, pin in def_pins.items():
        expected = pin_rectangles(pin)
        if not expected <= lef_pins[name]["rectangles"]:
            raise TableError("the LEF pin %s lacks shapes of the DEF, such as %s"
                             % (name, sorted(expected - lef_pins[name]["rectangles"])[:1]))
        if pin["direction"] == "INOUT" and {shape[0] for shape in expected} - SUPPLY_LAYERS:
            raise TableError("supply pin %s is not on %s only" % (name, ", ".join(sorted(SUPPLY_LAYERS))))


def lef_lines(text):
    return [line.rstrip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def compare_lefs(texts, lefs, labels):
    """Both products' abstracts: size, pins with direction and shapes, obstructions, then every line."""
    (size, pins, blocked), (other_size, other_pins, other_blocked) = lefs
    if size != other_size:
        raise TableError("the LEF of %s is %s x %s um, of %s %s x %s um"
                         % ((labels[0],) + size + (labels[1],) + other_size))
    if set(pins) != set(other_pins):
        raise TableError("pins only in the LEF of %s: %s; only in that of %s: %s" % (
            labels[0], sorted(set(pins) - set(other_pins))[:3], labels[1], sorted(set(other_pins) - set(pins))[:3]))
    for name in sorted(pins):
        for item in ("direction", "rectangles"):
            if pins[name][item] != other_pins[name][item]:
                raise TableError("LEF pin %s differs in %s, %s in %s against %s in %s" % (
                    name, item, sorted(pins[name][item]) if item == "rectangles" else pins[name][item], labels[0],
                    sorted(other_pins[name][item]) if item == "rectangles" else other_pins[name][item], labels[1]))
    if blocked != other_blocked:
        raise TableError("the LEF of %s obstructs %s, of %s %s" % (labels[0], blocked, labels[1], other_blocked))
    lines, other_lines = lef_lines(texts[0]), lef_lines(texts[1])
    for number, (line, other_line) in enumerate(zip(lines, other_lines)):
        if line != other_line:
            raise TableError("the LEFs differ at statement line %d: '%s' against '%s'"
                             % (number + 1, line.strip(), other_line.strip()))
    if len(lines) != len(other_lines):
        raise TableError("the LEFs have %d and %d statement lines" % (len(lines), len(other_lines)))


def compare_layouts(products, labels):
    """Die, rows and every pin with its shapes, as both final DEFs place them."""
    first, second = products
    if first["die"] != second["die"] or sorted(first["rows"]) != sorted(second["rows"]):
        raise TableError("the die areas or rows of %s and %s differ" % (labels[0], labels[1]))
    pins, other_pins = first["pins"], second["pins"]
    if set(pins) != set(other_pins):
        raise TableError("pins only in the DEF of %s: %s; only in that of %s: %s" % (
            labels[0], sorted(set(pins) - set(other_pins))[:3], labels[1], sorted(set(other_pins) - set(pins))[:3]))
    for name in sorted(pins):
        pin, other = pins[name], other_pins[name]
        if (pin["direction"], pin["at"], sorted(pin_rectangles(pin))) != \
                (other["direction"], other["at"], sorted(pin_rectangles(other))):
            raise TableError("DEF pin %s of %s is %s at %s, of %s %s at %s" % (
                name, labels[0], pin["direction"], pin["at"], labels[1], other["direction"], other["at"]))


def edge_of(pin, die):
    x, y = pin["at"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def outline_table(die, rows):
    width, height = (die[2] - die[0]) / 1000.0, (die[3] - die[1]) / 1000.0
    core_x0 = min(row[0] for row in rows) / 1000.0
    core_y0 = min(row[1] for row in rows) / 1000.0
    core_x1 = max(row[0] + row[2] for row in rows) / 1000.0
    core_y1 = max(row[1] for row in rows) / 1000.0 + 0.27
    return (
        ["Item", "Value"],
        [["die (LEF size)", "%s x %s um" % (microns(width), microns(height))],
         ["die area", "{:,.1f} um2".format(width * height)],
         ["aspect ratio", "%.2f : 1" % (width / height)],
         ["core, lower left", "%s, %s um" % (microns(core_x0), microns(core_y0))],
         ["core, upper right", "%s, %s um" % (microns(core_x1), microns(core_y1))],
         ["origin", "lower left corner of the die, orientation N"]])


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_table(die, pins):
    groups = {}
    for pin in pins.values():
        if pin["direction"] == "INOUT" or pin["at"] is None:
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(pin, die)
        along = pin["at"][1] if edge in ("west", "east") else pin["at"][0]
        size = (abs(box[2] - box[0]) / 1000.0, abs(box[3] - box[1]) / 1000.0)
        # Each chain's scan pins stand apart, so each gets its own row.
        key = pin["name"] if pin["name"].startswith("scan_") else bus_of(pin["name"])
        groups.setdefault((edge, key), []).append((along / 1000.0, layer, size, pin["direction"]))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, key), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(
            member[0] for member in item[1]))):
        positions = sorted(member[0] for member in members)
        layers = sorted({member[1] for member in members})
        sizes = sorted({member[2] for member in members})
        directions = sorted({member[3].lower() for member in members})
        span = microns(positions[0]) if len(positions) == 1 else "%s to %s" % (
            microns(positions[0]), microns(positions[-1]))
        name = "``%s``" % key if len(members) == 1 else "``%s[%d:0]``" % (key, len(members) - 1)
        rows.append([edge, name, directions[0] if len(directions) == 1 else "mixed", len(members),
                     ", ".join(layers), span,
                     ", ".join("%s x %s" % (microns(width), microns(height)) for width, height in sizes)])
    return (["Edge", "Port", "Direction", "Pins", "Layer", "Position (um)", "Pin (um)"], rows)


def supply_table(die, pins):
    rows = []
    for name in ("VDD", "VSS"):
        pin = pins.get(name)
        if not pin:
            raise TableError("no %s pin in the DEF" % name)
        straps = {}
        for layer, x0, y0, x1, y1 in pin_rectangles(pin):
            if (y1 - y0) >= 0.9 * (die[3] - die[1]):
                straps[(layer, x0, x1)] = (y0, y1)
        if not straps:
            raise TableError("%s has no full-height strap" % name)
        xs = sorted((x0 + x1) / 2000.0 for (_, x0, x1) in straps)
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        widths = sorted({(x1 - x0) / 1000.0 for (_, x0, x1) in straps})
        layers = sorted({layer for (layer, _, _) in straps})
        rows.append([name, ", ".join(layers), len(straps), ", ".join(microns(width) for width in widths),
                     ", ".join(microns(pitch) for pitch in pitches),
                     "%s to %s" % (microns(xs[0]), microns(xs[-1])), "full height"])
    return (["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centre x (um)", "Length"], rows)


def layer_table(blocked, layers):
    rows = []
    for index in range(1, 10):
        layer = "M%d" % index
        signal_wires = layers.get(("NETS", layer, "", "wire"), 0)
        signal_vias = layers.get(("NETS", layer, "", "via"), 0)
        signal = "wires" if signal_wires else ("vias to cell pins only" if signal_vias else "none")
        supply = []
        if layers.get(("SPECIALNETS", layer, "FOLLOWPIN", "wire")):
            supply.append("followpins")
        if layers.get(("SPECIALNETS", layer, "STRIPE", "wire")):
            supply.append("straps")
        if layers.get(("SPECIALNETS", layer, "STRIPE", "via")):
            supply.append("via stacks")
        rows.append([layer, signal, ", ".join(supply) or "none",
                     "whole die" if layer in blocked else "none"])
    return (["Layer", "Signal and clock nets", "Supply grid", "LEF obstruction"], rows)


# =============================================================================
# Timing
# =============================================================================

BUDGETS = [
    ("``s_axis_*``", "west", "front-end FFT", re.compile(r"s_axis_")),
    ("``m_axis_*``", "east", "report aggregator", re.compile(r"m_axis_")),
    ("``ring_in_*``", "north", "previous instance or master", re.compile(r"ring_in_")),
    ("``ring_out_*``", "north", "next instance or master", re.compile(r"ring_out_")),
    ("``scan_*``, chains 0 to 6, ``scan_en``", "north", "test controller",
     re.compile(r"scan_en$|scan_(in|out)\[[0-6]\]")),
    ("``scan_*``, chain 7", "north", "test controller", re.compile(r"scan_(in|out)\[7\]")),
]

# The constraint commands are recorded, not applied. A bus index such as
# scan_in[7] reaches the unknown handler as a command, as in a timer's shell.
SDC_READER = r"""
set ::recorded {}
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_max_delay
                 set_false_path set_case_analysis set_driving_cell set_load set_timing_derate
                 set_propagated_clock} {
  proc $command {args} "lappend ::recorded \[list $command \$args\]"
}
foreach command {get_ports get_clocks get_lib_cells} {
  proc $command {patterns} {return $patterns}
}
foreach command {all_inputs all_outputs all_clocks} {
  proc $command {} {return {}}
}
proc unknown {args} {
  if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
    return "\[[lindex $args 0]\]"
  }
  error "unknown command: $args"
}
"""


def read_constraints(path):
    """Clock periods, setup uncertainties and the outside delay of each port group of a stand-alone SDC."""
    if not os.path.exists(path):
        raise TableError("%s is missing" % path)
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(SDC_READER)
        interpreter.eval("source {%s}" % path)
        periods, uncertainties, delays = {}, {}, []
        for entry in interpreter.splitlist(interpreter.getvar("::recorded")):
            command, arguments = interpreter.splitlist(entry)
            words = list(interpreter.splitlist(arguments))
            if command == "create_clock":
                periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            elif command == "set_clock_uncertainty" and words[0] == "-setup":
                uncertainties[words[2]] = float(words[1])
            elif command in ("set_input_delay", "set_output_delay") and "-max" in words:
                # Delays count from the reference register's late arrival.
                clock = words[words.index("-clock") + 1]
                late = float(interpreter.getvar("%s_reference_late" % clock))
                value = float(words[words.index("-max") + 1])
                outside = value - late if command == "set_input_delay" else value + late
                delays.append((clock, round(outside, 1), interpreter.splitlist(words[-1])))
    except tkinter.TclError as error:
        raise TableError("%s does not read: %s" % (path, error))
    return periods, uncertainties, delays


def duration(picoseconds):
    return "%g ns" % round(picoseconds / 1000.0, 3) if picoseconds >= 1000 else "%g ps" % round(picoseconds, 1)


def budget_table(views):
    """Outside delay and inside share of each port group at SS, from the stand-alone constraints."""
    budgets = {}
    for mode in ("func", "shift"):
        name = "%s_%s_SS.sdc" % (DESIGN, mode)
        periods, uncertainties, delays = read_constraints(os.path.join(views, name))
        found = {}
        for clock, outside, ports in delays:
            for port in ports:
                groups = [group for group, _, _, pattern in BUDGETS if pattern.match(port)]
                if len(groups) != 1:
                    raise TableError("%s: port %s falls in %d budget groups" % (name, port, len(groups)))
                found.setdefault(groups[0], set()).add((clock, outside))
        for group, _, _, _ in BUDGETS:
            if len(found.get(group, ())) != 1:
                raise TableError("%s: %s has clocks and outside delays %s, not exactly one"
                                 % (name, group, sorted(found.get(group, ()))))
            (clock, outside), = found[group]
            if clock not in periods or clock not in uncertainties:
                raise TableError("%s: no period or setup uncertainty of %s" % (name, clock))
            budgets[(mode, group)] = (clock, outside, periods[clock] - outside - uncertainties[clock])

    rows = []
    scan_groups = [group for group, _, _, _ in BUDGETS[-2:]]
    for group, edge, neighbour, _ in BUDGETS:
        clock, outside, inside = budgets[("func", group)]
        if group not in scan_groups and budgets[("shift", group)][:2] != (clock, outside):
            raise TableError("%s keeps no functional delay in shift mode" % group)
        rows.append([group, "``func``", "``%s``" % clock, edge, neighbour, duration(outside), duration(inside)])
    shift = {budgets[("shift", group)][1:] for group in scan_groups}
    if len(shift) != 1:
        raise TableError("the chains of the two clocks have different budgets in shift mode")
    (outside, inside), = shift
    rows.append(["``scan_*``, ``scan_en``", "``shift``", "chain's clock", "north", "test controller",
                 duration(outside), duration(inside)])
    return (["Ports", "Mode", "Clock", "Edge", "Neighbour", "Outside", "Inside"], rows)


def braced(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise TableError("unbalanced braces in a Liberty group")


def first_value(group, table):
    match = re.search(r"\b%s\s*\(\w+\)\s*\{\s*values\s*\(\s*\"\s*(-?[\d.]+)" % table, group)
    return float(match.group(1)) if match else None


def liberty_pins(text):
    """Each pin with its timing groups as (related pin, type, early, first values)."""
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = braced(text, match.start())
        timings = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = braced(body, timing.start())
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            values = [value for value in (first_value(group, name) for name in
                                          ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))
                      if value is not None]
            timings.append((related.group(1) if related else "", kind.group(1) if kind else "",
                            "sdf_cond" in group, values))
        pins[match.group(1)] = timings
    return pins


def liberty_figures(views, lef_pins):
    """Per corner: clk period, clock tree paths, latest clock-to-output, worst setup and hold."""
    signal_pins = {name for name, pin in lef_pins.items() if pin["direction"] != "INOUT"}
    figures = {}
    for corner in CORNERS:
        name = "%s_%s.lib" % (DESIGN, corner)
        pins = liberty_pins(read(os.path.join(views, name)))
        if set(pins) != signal_pins:
            raise TableError("%s and the LEF differ in pins: %s" % (
                name, sorted(set(pins) ^ signal_pins)[:3]))
        found = {"period": [], "tree_min": [], "tree_max": [], "output": [], "setup": [], "hold": []}
        for pin, timings in pins.items():
            for related, kind, early, values in timings:
                if not values:
                    continue
                if pin == "clk" and kind == "minimum_period":
                    found["period"].append(max(values))
                elif pin == "clk" and kind == "min_clock_tree_path":
                    found["tree_min"].append(min(values))
                elif pin == "clk" and kind == "max_clock_tree_path":
                    found["tree_max"].append(max(values))
                elif related == "clk" and kind == "rising_edge" and not early:
                    found["output"].append(max(values))
                elif related == "clk" and kind == "setup_rising":
                    found["setup"].append(max(values))
                elif related == "clk" and kind == "hold_rising":
                    found["hold"].append(max(values))
        empty = [key for key, values in found.items() if not values]
        if empty:
            raise TableError("%s has no %s arc of clk" % (name, ", ".join(empty)))
        figures[corner] = {"period": max(found["period"]), "tree_min": min(found["tree_min"]),
                           "tree_max": max(found["tree_max"]), "output": max(found["output"]),
                           "setup": max(found["setup"]), "hold": max(found["hold"])}
    # Models written with several corners loaded carry the slow corner's
    # clock-to-output at every corner.
    outputs = [figures[corner]["output"] for corner in CORNERS]
    if not outputs[0] > outputs[1] > outputs[2]:
        raise TableError("clock-to-output does not fall from SS to TT to FF: %s" % outputs)
    return figures


def model_table(figures):
    rows = [[corner, CONDITIONS[corner], "``%s_%s.lib``" % (DESIGN, corner),
             "%.1f" % values["period"], "%.1f / %.1f" % (values["tree_min"], values["tree_max"]),
             "%.1f" % values["output"], "%.1f" % values["setup"], "%.1f" % values["hold"]]
            for corner, values in figures.items()]
    return (["Corner", "Conditions", "File", "clk period, least (ps)", "clk tree path, min / max (ps)",
             "Latest output (ps)", "Largest setup (ps)", "Largest hold (ps)"], rows)


def clock_reports(views):
    reports = {}
    for corner in CORNERS:
        text = read(os.path.join(views, "%s_clocks_%s.rpt" % (DESIGN, corner)))
        entries = {}
        for line in text.splitlines():
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "clock":
                continue
            entries[(words[0], words[1])] = words[2:]
        for clock in ("clk", "ring_clk"):
            for group in ("port_registers", "all_sinks", "reference"):
                if (clock, group) not in entries:
                    raise TableError("%s_clocks_%s.rpt has no %s %s" % (DESIGN, corner, clock, group))
        reports[corner] = entries
    return reports


def latency_table(reports, cap):
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner in CORNERS:
            ports = reports[corner][(clock, "port_registers")]
            sinks = reports[corner][(clock, "all_sinks")]
            rows.append(["``%s``" % clock, corner, "{:,}".format(int(ports[0])), " / ".join(ports[1:4]),
                         "{:,}".format(int(sinks[0])), " / ".join(sinks[1:4]), sinks[4]])
    latest = float(reports["SS"][("clk", "all_sinks")][4])
    if latest > cap:
        raise TableError("clk reaches a sink at %.1f ps at SS, over the %g ps cap" % (latest, cap))
    return (["Clock", "Corner", "Port registers", "Min / mean / max (ps)", "All sinks",
             "Min / mean / max (ps)", "Latest (ps)"], rows)


def reference_table(reports):
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner in CORNERS:
            early, late, mean, pin = reports[corner][(clock, "reference")]
            rows.append(["``%s``" % clock, corner, "%.1f" % float(mean), "%.1f / %.1f" % (float(early), float(late)),
                         "``%s``" % pin.replace("/CLK", "")])
    return (["Clock", "Corner", "Mean (ps)", "Reference early / late (ps)", "Reference register"], rows)


def port_slack_table(work):
    """Functional slacks as read; shift slacks with scan_en free, since most are untimed as read."""
    rows = []
    for mode, reading, label in (("func", "committed", "as read"), ("shift", "committed_free", "scan_en free")):
        worst = {}
        for corner in CORNERS:
            for line in read(os.path.join(work, "ports_%s_%s.%s" % (mode, corner, reading))).splitlines():
                words = line.replace("{", "").replace("}", "").split()
                for name, _, pattern in INTERFACES:
                    if not pattern.match(words[0]):
                        continue
                    for side, value in (("setup", words[1]), ("hold", words[2])):
                        try:
                            slack = float(value)
                        except ValueError:
                            continue
                        if abs(slack) > 1e20:
                            continue
                        if (name, side) not in worst or slack < worst[(name, side)][0]:
                            worst[(name, side)] = (slack, corner)
        for name, clock, _ in INTERFACES:
            cells = []
            for side in ("setup", "hold"):
                if (name, side) not in worst:
                    raise TableError("no %s slack of %s in %s mode" % (side, name, mode))
                slack, corner = worst[(name, side)]
                cells.append("{:+,.1f} ({})".format(slack, corner))
            rows.append([name, "``%s``" % clock, "``%s``, %s" % (mode, label)] + cells)
    return (["Interface", "Clock", "Mode, reading", "Least setup slack, ps (corner)",
             "Least hold slack, ps (corner)"], rows)


# =============================================================================
# Scan and power
# =============================================================================

def chain_table(chains, netlist, shift_ns):
    instances = {name.replace("\\", "") for name in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", netlist, re.M)}
    rows = []
    for match in re.finditer(r"^chain (\d+) (\w+) (\d+)\n((?:  \S+\n)*)", chains, re.M):
        index, clock, flops = int(match.group(1)), match.group(2), int(match.group(3))
        members = [name.replace("\\", "") for name in match.group(4).split()]
        missing = [name for name in members if name not in instances]
        if len(members) != flops or missing:
            raise TableError("chain %d lists %d of %d flops, %d not scan flops of the netlist, such as %s"
                             % (index, len(members), flops, len(missing), missing[:1]))
        rows.append([index, "``%s``" % clock, "``scan_in[%d]``" % index, "``scan_out[%d]``" % index,
                     "{:,}".format(flops), "%.2f us" % (flops * shift_ns / 1000.0)])
    if not rows:
        raise TableError("no chains in the chain file")
    return (["Chain", "Clock", "Input", "Output", "Flops", "Shift at 100 MHz"], rows)


def power_reports(views):
    reports = {}
    for load in ("idle", "quarter", "full"):
        text = read(os.path.join(views, "%s_power_%s.rpt" % (DESIGN, load)))
        values = {}
        for label in ("standard cells", "SRAMs", "total"):
            match = re.search(r"^%s\s+\S+\s+\S+\s+\S+\s+(\S+)\s*$" % label, text, re.M)
            if not match:
                raise TableError("the %s power report has no row %s" % (load, label))
            values[label] = float(match.group(1))
        block = re.search(r"^SRAM instance\s+total\n(.*?)(?:\n\n|\Z)", text, re.M | re.S)
        if not block:
            raise TableError("the %s power report lists no SRAM instances" % load)
        values["instances"] = [(words[0], float(words[1])) for words in
                               (line.split() for line in block.group(1).splitlines())]
        share = re.search(r"^standard-cell power ([\d.]+)% of full load \(limit ([\d.]+)%\)", text, re.M)
        if load != "full" and not share:
            raise TableError("the %s power report gives no share of full load" % load)
        values["share"] = (share.group(1) + "%", share.group(2) + "%") if share else ("100%", "")
        window = re.search(r"^# Activity: the bench's run (.*?), (\d+) to (\d+) ns", text, re.M)
        if not window:
            raise TableError("the %s power report names no activity run" % load)
        values["run"] = "``%s``, %s to %s ns" % window.groups()
        reports[load] = values
    return reports


def power_table(reports):
    labels = {"idle": "idle", "quarter": "one comb of four", "full": "full load"}
    rows = [[labels[load], "%.2f" % values["standard cells"], "%.2f" % values["SRAMs"], "%.2f" % values["total"],
             values["share"][0], values["share"][1], values["run"]]
            for load, values in reports.items()]
    return (["Load", "Cells (mW)", "SRAMs (mW)", "Total (mW)", "Cells, share of full", "Limit",
             "Activity"], rows)


def macro_table(reports, limits, netlist):
    fixed = limits.get("power", {}).get("macro_mw", {})
    masters = {}
    for match in re.finditer(r"^\s*(fake\w+)\s+(\S+)\s*\(", netlist, re.M):
        masters[match.group(2).replace("\\", "")] = match.group(1)
    rows = []
    total = 0.0
    # Single-port SRAMs ahead of the base sequence and the register file
    for master in sorted(set(masters.values()), key=lambda name: (not name.startswith("fakeram_"), name)):
        instances = [power for name, power in reports["full"]["instances"] if masters.get(name) == master]
        if not instances or master not in fixed:
            raise TableError("no full-load power or fixed power for %s" % master)
        liberty = sum(instances) / len(instances)
        each = liberty + fixed[master]
        total += each * len(instances)
        rows.append(["``%s``" % master, len(instances), "%.2f" % liberty, "%.1f" % fixed[master],
                     "%.2f" % each, "%.2f" % (each * len(instances))])
    rows.append(["total", "", "", "", "", "%.2f" % total])
    return (["SRAM", "Count", "Liberty, full load (mW)", "Fixed (mW)", "Each (mW)", "Total (mW)"], rows)


# =============================================================================
# Command line
# =============================================================================

def load(views, def_file):
    die, rows, def_pins, layers = parse_def(def_file)
    lef_text = read(os.path.join(views, "%s.lef" % DESIGN))
    return {"views": views, "die": die, "rows": rows, "pins": def_pins, "layers": layers, "lef_text": lef_text,
            "lef": parse_lef(lef_text), "lef_sha": hashlib.sha256(lef_text.encode()).hexdigest()}


def build(product, work, limits_path, cap):
    """One product's tables, each view checked against its layout."""
    views, die, rows, def_pins, lef = (product[item] for item in ("views", "die", "rows", "pins", "lef"))
    check_lef(lef, die, def_pins)
    netlist = read(os.path.join(views, "%s.v" % DESIGN))
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    reports = clock_reports(views)
    power = power_reports(views)
    origin = read(os.path.join(views, "%s_origin.txt" % DESIGN)).strip()
    if not origin:
        raise TableError("the views in %s record no origin" % views)
    product.update(reports=reports, origin=origin)
    product["tables"] = {
        "outline": outline_table(die, rows),
        "pins": pin_table(die, def_pins),
        "supply": supply_table(die, def_pins),
        "layers": layer_table(lef[2], product["layers"]),
        "budgets": budget_table(views),
        "models": model_table(liberty_figures(views, lef[1])),
        "reference": reference_table(reports),
        "port_slack": port_slack_table(work),
        "latency": latency_table(reports, cap),
        "chains": chain_table(read(os.path.join(views, "%s.chains" % DESIGN)), netlist, 10.0),
        "power": power_table(power),
        "macro_power": macro_table(power, limits, netlist),
    }
    return product


# Tables equal for both products, shown once
SHARED = ["outline", "pins", "supply", "layers"]

# Tables with a column for each product, by their number of key columns
MERGED = {"budgets": 5, "port_slack": 3, "chains": 4}

# Tables given once for each product
SEPARATE = ["models", "latency", "power", "macro_power"]


def single(product):
    tables = {"origin": "The generated tables of this document come from the views of %s.\n" % product["origin"]}
    tables.update((name, rst_table(*table)) for name, table in product["tables"].items())
    return tables


def pair(products, labels):
    """Both products' tables, with the outline, pins, supply grid, layers and LEF seen to agree."""
    first, second = (product["tables"] for product in products)
    for name in SHARED:
        if first[name] != second[name]:
            raise TableError("the %s tables of %s and %s differ" % (name, labels[0], labels[1]))

    tables = {"origin": "The generated tables of this document come from the views of the builds below.\n\n"
              + rst_table(["Product", "Views", "LEF sha256, first 16 digits"],
                          [[label, product["origin"], product["lef_sha"][:16]]
                           for label, product in zip(labels, products)])}
    tables.update((name, rst_table(*first[name])) for name in SHARED)
    for name, keys in MERGED.items():
        tables[name] = rst_table(*side_by_side([first[name], second[name]], labels, keys))

    # Reference means with their difference, and the registers apart
    header, rows, groups = side_by_side([[table[0][:4], [row[:4] for row in table[1]]]
                                         for table in (first["reference"], second["reference"])], labels, 2)
    for row in rows:
        clock, corner = row[0].strip("`"), row[1]
        means = [float(product["reports"][corner][(clock, "reference")][2]) for product in products]
        row.insert(4, "%+.1f" % (means[1] - means[0]))
    header.insert(4, "difference")
    groups[1] = (groups[1][0], 3)
    tables["reference"] = rst_table(header, rows, groups)
    tables["reference_registers"] = rst_table(*side_by_side(
        [[[table[0][0], table[0][1], table[0][4]], [[row[0], row[1], row[4]] for row in table[1]]]
         for table in (first["reference"], second["reference"])], labels, 2))

    for name in SEPARATE:
        tables[name] = rst_table(*first[name])
        tables[name + "_2"] = rst_table(*second[name])
    return tables


def third_product(product, products, labels, args):
    """A product of its own outline: every table once more, under the suffix _3, and its row in the origin."""
    if product["lef_sha"] == products[0]["lef_sha"]:
        raise TableError("the LEF of %s equals that of %s, though its outline is its own" % (args.label3, labels[0]))
    build(product, args.work3, args.limits3, args.insertion_cap)
    tables = {name + "_3": rst_table(*table) for name, table in product["tables"].items()}
    tables["origin"] = ("The generated tables of this document come from the views of the builds below.\n\n"
                        + rst_table(["Product", "Views", "LEF sha256, first 16 digits"],
                                    [[label, item["origin"], item["lef_sha"][:16]]
                                     for label, item in zip(labels + [args.label3], products + [product])]))
    return tables


def main():
    parser = argparse.ArgumentParser(description="datasheet tables from the hand-off views")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", required=True, help="folder of the views' work files")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", default="signoff/clarinet_srs.limits.toml")
    parser.add_argument("--label", help="name of the first product in tables of two")
    parser.add_argument("--views2", help="folder of the second product's views")
    parser.add_argument("--work2", help="folder of the second product's work files")
    parser.add_argument("--def2", help="final DEF of the second product")
    parser.add_argument("--limits2", help="limits of the second product, by default those of the first")
    parser.add_argument("--label2", help="name of the second product")
    parser.add_argument("--views3", help="folder of a third product's views, of an outline and LEF of its own")
    parser.add_argument("--work3", help="folder of the third product's work files")
    parser.add_argument("--def3", help="final DEF of the third product")
    parser.add_argument("--limits3", help="limits of the third product")
    parser.add_argument("--label3", help="name of the third product")
    parser.add_argument("--insertion-cap", type=float, default=350.0)
    parser.add_argument("--out", help="file for every table")
    parser.add_argument("--update", help="document whose generated tables are replaced")
    args = parser.parse_args()
    second = [args.views2, args.work2, args.def2, args.label, args.label2]
    if any(second) and not all(second):
        parser.error("a second product needs --views2, --work2, --def2, --label and --label2")
    third = [args.views3, args.work3, args.def3, args.limits3, args.label3]
    if any(third) and not (all(third) and all(second)):
        parser.error("a third product needs --views3, --work3, --def3, --limits3 and --label3, and a second product")

    try:
        first = load(args.views, args.def_file)
        if args.views2:
            # The products are compared before either is checked against its own layout.
            labels = [args.label, args.label2]
            products = [first, load(args.views2, args.def2)]
            compare_lefs([product["lef_text"] for product in products], [product["lef"] for product in products],
                         labels)
            compare_layouts(products, labels)
            build(first, args.work, args.limits, args.insertion_cap)
            build(products[1], args.work2, args.limits2 or args.limits, args.insertion_cap)
            tables = pair(products, labels)
            if args.views3:
                tables.update(third_product(load(args.views3, args.def3), products, labels, args))
        else:
            tables = single(build(first, args.work, args.limits, args.insertion_cap))
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(".. Datasheet tables written by scripts/view_tables.py\n\n")
                for name, table in tables.items():
                    handle.write(".. begin generated table: %s\n\n%s\n.. end generated table\n\n" % (name, table))
        if args.update:
            text = read(args.update)
            found = [match.group(1) for match in MARKER.finditer(text)]
            unknown = set(found) - set(tables)
            missing = set(tables) - set(found)
            if unknown or missing:
                raise TableError("%s names tables that are not built (%s) and lacks built ones (%s)" % (
                    args.update, ", ".join(sorted(unknown)) or "none", ", ".join(sorted(missing)) or "none"))
            text = MARKER.sub(lambda match: ".. begin generated table: %s\n\n%s\n.. end generated table\n"
                              % (match.group(1), tables[match.group(1)]), text)
            with open(args.update, "w") as handle:
                handle.write(text)
            print("view-tables: %d tables replaced in %s" % (len(found), args.update))
    except (TableError, OSError, ValueError, KeyError, IndexError) as error:
        print("view-tables: FAIL %s" % error)
        return 1
    if args.views3:
        print("view-tables: PASS %d tables of %s, %s and %s, each product's LEF, Liberty and scan order checked "
              "against its layout, the first two products' LEF, outline, pins, supply grid and layers the same, "
              "and the third's LEF its own" % (len(tables), args.label, args.label2, args.label3))
    elif args.views2:
        print("view-tables: PASS %d tables of %s and %s, each product's LEF, Liberty and scan order checked "
              "against its layout, and both products' LEF, outline, pins, supply grid and layers the same"
              % (len(tables), args.label, args.label2))
    else:
        print("view-tables: PASS %d tables, LEF, Liberty and scan order checked against the layout"
              % len(tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
