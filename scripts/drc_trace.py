#!/usr/bin/env python3
# =============================================================================
# drc_trace.py
# New DRC markers of one metal traced to nets
# =============================================================================

# The comparison names a new marker by its rule and middle only. Its full
# shape is taken from the tile reports, and markers of one rule close together
# make one place. Both DEFs are read for the shapes that wires and vias draw
# on the marked layer, and each shape that touches a marker names its net.

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_compare import CompareError, marker_centre, marker_key, unquote

KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
RELEASES = ("start", "final")


class TraceError(Exception):
    pass


def touches(box, other, reach=0):
    return (box[0] - reach <= other[2] and other[0] - reach <= box[2] and
            box[1] - reach <= other[3] and other[1] - reach <= box[3])


# =============================================================================
# Comparison outputs
# =============================================================================

def listed_markers(report):
    """Rule and middle (um) of every new marker the comparison lists."""
    if not os.path.isfile(report):
        raise TraceError("no comparison report at %s" % report)
    listed = []
    rule = None
    expected = {}
    with open(report) as handle:
        for line in handle:
            # reports before the full list gave the first 40 of each rule
            header = re.match(r"New markers of (\S+) \((\d+), (?:all|the first (\d+)) by place, um\)", line)
            if header:
                rule = header.group(1)
                if header.group(3) and header.group(2) != header.group(3):
                    raise TraceError("%s lists %s of the %s new markers of %s"
                                     % (report, header.group(3), header.group(2), rule))
                expected[rule] = int(header.group(2))
                continue
            place = re.match(r"\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$", line)
            if rule and place:
                listed.append((rule, float(place.group(1)), float(place.group(2))))
            elif line.strip():
                rule = None
    found = collections.Counter(rule for rule, _, _ in listed)
    if found != collections.Counter(expected):
        raise TraceError("%s: marker lines %s do not match the headers %s" % (report, dict(found), expected))
    if not listed:
        raise TraceError("%s lists no new marker" % report)
    return listed


def tile_markers(folder, release, rules):
    """Marker keys of the given rules in every tile report of a release."""
    paths = sorted(glob.glob(os.path.join(folder, "%s_*.lyrdb" % release)))
    if not paths:
        raise TraceError("no %s tile report in %s" % (release, folder))
    markers = collections.defaultdict(set)
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise TraceError("%s cannot be read: %s" % (path, error))
        items = root.find("items")
        if items is None:
            raise TraceError("%s holds no item list" % path)
        for item in items.findall("item"):
            rule = unquote(item.findtext("category", ""))
            if rule in rules:
                try:
                    markers[rule].add(marker_key(item, path))
                except CompareError as error:
                    raise TraceError(str(error))
    return markers, len(paths)


def key_box(key):
    """Bounding box of a marker key, in DEF units of 1 nm."""
    points = [point for _, shape in key for point in shape]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return tuple(round(value / 100) for value in (min(xs), min(ys), max(xs), max(ys)))


def find_listed(listed, final):
    """The one final marker of each listed rule and middle."""
    found = []
    for rule, x, y in listed:
        matches = [key for key in final.get(rule, ())
                   if all(abs(a - b) < 0.00051 for a, b in zip(marker_centre(key), (x, y)))]
        if len(matches) != 1:
            raise TraceError("%d markers of %s in the final tile reports have their middle at %.3f, %.3f um"
                             % (len(matches), rule, x, y))
        found.append((rule, matches[0]))
    return found


def group_places(markers, reach):
    """Markers of one rule whose boxes lie within reach of each other."""
    places = []
    for rule, key in sorted(markers, key=lambda marker: (marker[0], key_box(marker[1]))):
        box = key_box(key)
        near = [place for place in places if place["rule"] == rule
                and any(touches(box, other, reach) for other in place["boxes"])]
        if near:
            place = near[0]
            for other in near[1:]:
                place["boxes"].extend(other["boxes"])
                places.remove(other)
        else:
            place = {"rule": rule, "boxes": []}
            places.append(place)
        place["boxes"].append(box)
    for place in places:
        boxes = place["boxes"]
        place["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                        max(b[2] for b in boxes), max(b[3] for b in boxes))
    return sorted(places, key=lambda place: (place["box"][0], place["box"][1]))


# =============================================================================
# LEF and DEF
# =============================================================================

def read_tech_lef(path, layer):
    """Default width of the layer and its rectangles in each fixed via, in um."""
    if not os.path.isfile(path):
        raise TraceError("no technology LEF at %s" % path)
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    width = None
    vias = {}
    block = None
    via = current = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            block = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == block:
            block = None
        elif block == layer and words[0] == "WIDTH" and len(words) == 2 and width is None:
            width = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "END" and words[1:] == [via]:
            via = current = None
        elif via and words[0] == "VIARULE":
            vias[via] = None
        elif via and words[0] == "LAYER":
            current = words[1]
        elif via and words[0] == "RECT" and current == layer and vias[via] is not None:
            vias[via].append(tuple(float(value) for value in words[1:5]))
    if width is None:
        raise TraceError("%s gives no width for %s" % (path, layer))
    return width, vias


class Design:
    """Shapes on one layer of every wire and via of a DEF, by net."""

    def __init__(self, path, layer, lef_width, lef_vias):
        if not os.path.isfile(path):
            raise TraceError("no DEF at %s" % path)
        self.layer = layer
        self.shapes = collections.defaultdict(list)
        self.use = {}
        self.rules = {}
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                    self.width = round(lef_width * self.units)
                    self.vias = {name: None if rects is None else [
                        tuple(round(value * self.units) for value in rect) for rect in rects]
                        for name, rects in lef_vias.items()}
                elif words[:1] == ["VIAS"]:
                    self.read_vias(self.statements(lines, "VIAS"))
                elif words[:1] == ["NONDEFAULTRULES"]:
                    self.read_rules(self.statements(lines, "NONDEFAULTRULES"))
                elif words[:1] in (["SPECIALNETS"], ["NETS"]):
                    special = words[0] == "SPECIALNETS"
                    for statement in self.statements(lines, words[0]):
                        self.read_net(statement, special)
        if not hasattr(self, "units") or not self.use:
            raise TraceError("%s holds no units or no nets" % path)

    @staticmethod
    def statements(lines, section):
        words = []
        for line in lines:
            if line.split()[:2] == ["END", section]:
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
        raise TraceError("a DEF ends inside its %s section" % section)

    def read_vias(self, statements):
        for words in statements:
            name = words[1]
            if "VIARULE" in words:
                layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                self.vias[name] = None if self.layer in layers else []
                continue
            rects = []
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] == self.layer:
                    values = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
                    rects.append(tuple(values))
            self.vias[name] = rects

    def read_rules(self, statements):
        for words in statements:
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 1] == self.layer and words[index + 2] == "WIDTH":
                    self.rules[words[1]] = int(words[index + 3])

    def read_net(self, words, special):
        name = words[1].replace("\\", "")
        self.use[name] = "SIGNAL"
        index = 2
        width = self.width
        while words[index] != ";":
            word = words[index]
            if word == "(":
                index = words.index(")", index) + 1
            elif word == "+" and words[index + 1] == "USE":
                self.use[name] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] == "NONDEFAULTRULE":
                width = self.rules.get(words[index + 2], self.width)
                index += 3
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(words, index + 2, name, special, width)
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
                target = words[index + 2]
                if target == self.layer or self.vias.get(target, []) != []:
                    raise TraceError("net %s: + %s %s is not read" % (name, words[index + 1], target))
                index += 3
            else:
                index += 1

    def read_wiring(self, words, index, name, special, rule_width):
        """One wiring statement, NEW paths included; returns the index after it."""
        while True:
            layer = words[index]
            index += 1
            width = rule_width
            if special:
                width = int(words[index])
                index += 1
            while words[index] in ("+", "TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                if words[index] == "TAPER":
                    width = self.width
                    index += 1
                elif words[index] == "TAPERRULE":
                    width = self.rules.get(words[index + 1], self.width)
                    index += 2
                else:
                    index += 3 if words[index] == "+" else 2

            # wire ends reach half the width past the points of regular
            # wiring and stop flush at those of special wiring
            default_extension = 0 if special else width // 2
            point = None
            while True:
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else default_extension
                    if point is not None and layer == self.layer:
                        self.add_segment(name, point, (x, y, extension), width)
                    point = (x, y, extension)
                    index = close + 1
                elif word == "RECT":
                    values = [int(value) for value in words[index + 2:index + 6]]
                    if layer == self.layer:
                        self.add(name, (point[0] + values[0], point[1] + values[1],
                                        point[0] + values[2], point[1] + values[3]), "patch")
                    index += 7
                elif word == "VIRTUAL":
                    point = (int(words[index + 2]), int(words[index + 3]), default_extension)
                    index += 5
                elif word == "MASK":
                    index += 2
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    self.add_via(name, word, point)
                    index += 1
                    if words[index] in ORIENTATIONS:
                        if self.vias.get(word):
                            raise TraceError("net %s: via %s is turned %s, which is not read" % (name, word, words[index]))
                        index += 1
            if words[index] != "NEW":
                return index
            index += 1

    def add_segment(self, name, start, end, width):
        if start[0] != end[0] and start[1] != end[1]:
            raise TraceError("net %s: a wire on %s is not orthogonal" % (name, self.layer))
        low, high = sorted([start, end])
        half = width // 2
        if start[1] == end[1]:
            box = (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half)
        else:
            box = (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2])
        self.add(name, box, "wire")

    def add_via(self, name, via, point):
        if via not in self.vias:
            raise TraceError("net %s: via %s is defined in neither the DEF nor the LEF" % (name, via))
        rects = self.vias[via]
        if rects is None:
            raise TraceError("via %s is a generated via on %s, which is not read" % (via, self.layer))
        for rect in rects:
            self.add(name, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3]),
                     "via " + via)

    def add(self, name, box, kind):
        self.shapes[name].append((box, kind))

    def touching(self, box):
        """Shapes whose rectangle touches the box, edges and corners included."""
        return [(name, rect, kind) for name, shapes in self.shapes.items()
                for rect, kind in shapes if touches(rect, box)]

    def layer_shapes(self, name):
        return collections.Counter(rect for rect, _ in self.shapes.get(name, ()))


def read_list(path):
    if not os.path.isfile(path):
        raise TraceError("no net list at %s" % path)
    with open(path) as handle:
        names = [line.strip().replace("\\", "") for line in handle if line.strip()]
    if not names:
        raise TraceError("%s lists no net" % path)
    if any(len(name.split()) != 1 for name in names):
        raise TraceError("%s has a line that is not one net name" % path)
    return set(names)


# =============================================================================
# GDS cross-check
# =============================================================================

def gds_differences(gds, top, layer, design, windows):
    """Area (nm2) where the DEF's shapes and the GDS differ in each window."""
    import klayout.db as kdb

    if not os.path.isfile(gds):
        raise TraceError("no GDS at %s" % gds)
    number, datatype = (int(value) for value in layer.split("/"))
    options = kdb.LoadLayoutOptions()
    options.layer_map.map(kdb.LayerInfo(number, datatype), 0)
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(gds, options)
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        raise TraceError("%s has top cells %s, expected only %s" % (gds, ", ".join(cells), top))
    index = layout.find_layer(number, datatype)
    if index is None:
        raise TraceError("%s holds no layer %s" % (gds, layer))
    scale = 1 / (layout.dbu * design.units)
    if abs(scale - round(scale)) > 1e-9:
        raise TraceError("the GDS grid of %g um does not divide the DEF unit" % layout.dbu)
    scale = round(scale)

    areas = []
    for window in windows:
        clip = kdb.Box(*(value * scale for value in window))
        drawn = kdb.Region(layout.top_cell().begin_shapes_rec_touching(index, clip)) & kdb.Region(clip)
        shapes = kdb.Region()
        for _, rect, _ in design.touching(window):
            shapes.insert(kdb.Box(*(value * scale for value in rect)))
        differ = (drawn.merged() ^ (shapes & kdb.Region(clip)).merged())
        areas.append(differ.area() / scale / scale)
    return areas


# =============================================================================
# Main
# =============================================================================

def yes_no(value):
    return "yes" if value else "no"


def shapes_at(boxes, designs):
    return {release: sorted(set(shape for box in boxes for shape in designs[release].touching(box)))
            for release in RELEASES}


def trace(place, designs, rerouted, reach):
    """Nets of the shapes touching the markers of a place, in both releases."""
    touched = shapes_at(place["boxes"], designs)

    # The tip rules M4.S.3 and M4.S.4 can mark the edge of one tip alone, and
    # the facing tip, which may be the one that changed, does not touch it.
    # Where no touching shape changed, shapes within reach are taken instead.
    place["widened"] = bool(touched["final"]) and touched["start"] == touched["final"] and reach > 0
    if place["widened"]:
        touched = shapes_at([(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                             for box in place["boxes"]], designs)
    nets = []
    for name in sorted(set(name for release in RELEASES for name, _, _ in touched[release])):
        before = designs["start"].layer_shapes(name)
        after = designs["final"].layer_shapes(name)
        use = designs["final"].use.get(name) or designs["start"].use.get(name)
        nets.append({
            "name": name, "use": use, "rerouted": name in rerouted, "changed": before != after,
            "start": sum(1 for shape in touched["start"] if shape[0] == name),
            "final": sum(1 for shape in touched["final"] if shape[0] == name),
            "new": sum(1 for shape in touched["final"] if shape[0] == name and not before[shape[1]])})
    return touched, nets


def main():
    parser = argparse.ArgumentParser(description="nets under the new DRC markers of a whole-die comparison")
    parser.add_argument("--compare", required=True, help="work folder of the comparison, with its report and tile reports")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--rerouted", required=True, help="nets the ECO routed again, one a line")
    parser.add_argument("--tech-lef", default=os.path.join(KIT, "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer", default="M4", help="DEF layer of the rules traced")
    parser.add_argument("--start-gds", help="start GDS, to check the DEF's shapes around each place")
    parser.add_argument("--final-gds", help="final GDS, to check the DEF's shapes around each place")
    parser.add_argument("--gds-layer", default="40/0", help="GDS layer of --layer")
    parser.add_argument("--top", default="clarinet_srs")
    parser.add_argument("--reach", type=float, default=0.1, help="um between markers of one place")
    parser.add_argument("--window", type=float, default=0.5, help="um around a place in the GDS check")
    parser.add_argument("--partner-reach", type=float, default=0.048,
                        help="um around markers whose touching shapes are unchanged, in which shapes are taken")
    parser.add_argument("--out", default="build/drc_trace", help="folder of the report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status, text):
        say(text)
        with open(os.path.join(args.out, "drc_trace.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return status

    compare = os.path.join(args.compare, "drc_compare.rpt")
    try:
        # markers
        listed = listed_markers(compare)
        rules = sorted(set(rule for rule, _, _ in listed))
        stray = [rule for rule in rules if not rule.startswith(args.layer + ".")]
        if stray:
            raise TraceError("rules %s are not rules of %s" % (", ".join(stray), args.layer))
        final_markers, tiles = tile_markers(args.compare, "final", rules)
        start_markers, start_tiles = tile_markers(args.compare, "start", rules)
        if tiles != start_tiles:
            raise TraceError("%d final and %d start tile reports" % (tiles, start_tiles))
        places = group_places(find_listed(listed, final_markers), round(args.reach * 1000))

        # layouts
        width, lef_vias = read_tech_lef(args.tech_lef, args.layer)
        rerouted = read_list(args.rerouted)
        designs = {"start": Design(args.start_def, args.layer, width, lef_vias),
                   "final": Design(args.final_def, args.layer, width, lef_vias)}
        if designs["start"].units != 1000 or designs["final"].units != 1000:
            raise TraceError("the DEFs are not in units of 1 nm")
        missing = sorted(rerouted - set(designs["final"].use))
        if missing:
            raise TraceError("%d rerouted nets are not in the final DEF, first %s" % (len(missing), missing[0]))

        # GDS around each place
        margin = round(args.window * 1000)
        windows = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                   for box in (place["box"] for place in places)]
        differences = {}
        for release, gds in (("start", args.start_gds), ("final", args.final_gds)):
            if gds:
                differences[release] = gds_differences(gds, args.top, args.gds_layer, designs[release], windows)
    except (TraceError, OSError, ValueError, IndexError, TypeError, RuntimeError) as error:
        return finish(1, "drc-trace: FAIL %s" % error)

    problems = []
    for number, place in enumerate(places, 1):
        place["touched"], place["nets"] = trace(place, designs, rerouted, round(args.partner_reach * 1000))
        place["before"] = sum(1 for key in start_markers.get(place["rule"], ())
                              if any(touches(key_box(key), box) for box in place["boxes"]))
        if not place["touched"]["final"]:
            problems.append("no wire or via of the final release touches place %d (%s)" % (number, place["rule"]))
        elif place["touched"]["start"] == place["touched"]["final"]:
            problems.append("no %s shape at place %d (%s) differs between the releases"
                            % (args.layer, number, place["rule"]))

    # run summary
    say("Markers     %s, %d tile reports a release" % (compare, tiles))
    say("Start       %s" % args.start_def)
    say("Final       %s" % args.final_def)
    say("Rerouted    %s, %d nets" % (args.rerouted, len(rerouted)))
    say("Layer       %s wires and the %s rectangles of vias, default width %d nm (%s)"
        % (args.layer, args.layer, designs["final"].width, args.tech_lef))
    say("Places      %d places of %d markers, markers of one rule within %.3f um joined"
        % (len(places), len(listed), args.reach))
    say()

    # place table
    say("Nets whose %s shapes touch the markers. Shapes count those touching in each release, new those"
        % args.layer)
    say("of the final release that the net did not have in the start; old markers are the start's markers")
    say("of the rule touching the place.")
    header = ("place", "rule", "markers", "middle (um)", "old", "net", "use", "rerouted",
              "%s changed" % args.layer, "start", "final", "new")
    layout = "%-5s  %-7s  %7s  %-18s  %3s  %-18s  %-6s  %-8s  %-10s  %5s  %5s  %3s"
    say(layout % header)
    for number, place in enumerate(places, 1):
        box = place["box"]
        middle = "%.3f, %.3f" % ((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000)
        lead = (str(number), place["rule"], len(place["boxes"]), middle, place["before"])
        for net in place["nets"] or [None]:
            if net is None:
                say(layout % (lead + ("none", "", "", "", "", "", "")))
                continue
            say(layout % (lead + (net["name"], net["use"], yes_no(net["rerouted"]), yes_no(net["changed"]),
                                  net["start"], net["final"], net["new"])))
            lead = ("", "", "", "", "")
    widened = [str(number) for number, place in enumerate(places, 1) if place["widened"]]
    if widened:
        say("At places %s no shape touching the markers differs between the releases, and the shapes"
            % ", ".join(widened))
        say("within %.3f um of the markers are counted instead." % args.partner_reach)
    say()

    # shapes at each place
    say("Shapes touching the markers (um)")
    for number, place in enumerate(places, 1):
        say("  place %d, %s, markers %s%s" % (number, place["rule"], "  ".join(
            "(%.3f %.3f %.3f %.3f)" % tuple(value / 1000 for value in box) for box in place["boxes"]),
            ", shapes within %.3f um" % args.partner_reach if place["widened"] else ""))
        for release in RELEASES:
            for name, rect, kind in place["touched"][release]:
                say("    %-5s  %-18s  %-20s  %.3f %.3f %.3f %.3f"
                    % (release, name, kind, *(value / 1000 for value in rect)))
    say()

    # GDS check
    for release in RELEASES:
        if release not in differences:
            say("GDS check of the %s release not run, no GDS given" % release)
            continue
        for number, area in enumerate(differences[release], 1):
            if area:
                problems.append("the %s GDS differs from the DEF on %s by %.0f nm2 around place %d"
                                % (release, args.layer, area, number))
        say("GDS check of the %s release: layer %s within %.1f um of each place %s the DEF's %s shapes"
            % (release, args.gds_layer, args.window,
               "differs from" if any(differences[release]) else "equals", args.layer))
    say()

    if problems:
        return finish(1, "drc-trace: FAIL %s" % "; ".join(problems))
    entries = [net for place in places for net in place["nets"]]
    return finish(0, "drc-trace: DONE %d places traced%s; of %d net entries %d on rerouted nets, "
                     "%d on power nets, %d on other nets"
                  % (len(places), ", %d by shapes within %.3f um" % (len(widened), args.partner_reach) if widened else "",
                     len(entries), sum(1 for net in entries if net["rerouted"]),
                     sum(1 for net in entries if net["use"] in ("POWER", "GROUND")),
                     sum(1 for net in entries if not net["rerouted"] and net["use"] not in ("POWER", "GROUND"))))


if __name__ == "__main__":
    sys.exit(main())
