#!/usr/bin/env python3
# =============================================================================
# drc_compare.py
# Kit DRC deck over the whole die, two releases compared
# =============================================================================

# The flow's DRC deck runs over the whole die of a start and a final GDS, and
# the final fails where a rule has more markers than in the start, or markers
# at places where the start has none. The deck is run from a copy in the work
# folder with two changes: its thread count is set from --jobs, and markers
# are written flat in the top cell's coordinates, so that places compare.

import argparse
import collections
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_window_drc import clip

KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
FLAVOUR_GDS = {
    "RVT":  "asap7sc7p5t_28_R_220121a.gds",
    "LVT":  "asap7sc7p5t_28_L_220121a.gds",
    "SLVT": "asap7sc7p5t_28_SL_220121a.gds",
}

# The deck reports markers hierarchically, each once a cell variant, with a
# single example placement. This turns every report call of the deck into a
# flat one, so that each marker stands at its own place in the top cell.
FLAT_REPORT = """\
class RBA::RdbCategory
  alias_method :scan_collection_by_cell, :scan_collection
  def scan_collection(cell, trans, data, flat = false, *rest)
    scan_collection_by_cell(cell, trans, data, true, *rest)
  end
end
"""

# One run over the whole die had passed 43 of the deck's 272 outputs after
# 32 minutes, and the latch-up and via enclosure rules grow faster than the
# area, so the die is cut into tiles. Each tile is clipped with a margin and
# owns the markers whose middle lies in it. The margin covers the longest
# length class of the deck (1.8 um on M8 and M9). Taps stand at most 25 um
# apart in every row, so a tile of 25 um or more sees a tap for every
# device in it and the 30 um latch-up rule raises no marker at tile edges.
TILE_UM = 25.0
MARGIN_UM = 3.0

MARKER_KINDS = ("polygon", "edge", "edge-pair", "box", "path")

CHECK_KINDS = (
    ("width",     re.compile(r"\.width\(")),
    ("spacing",   re.compile(r"\.(space|separation|notch|isolated)\(")),
    ("enclosure", re.compile(r"\.(enclosing|enclosed|overlap)\(")),
)


class CompareError(Exception):
    pass


# =============================================================================
# Deck
# =============================================================================

def deck_text(path):
    if not os.path.isfile(path):
        raise CompareError("no DRC deck at %s" % path)
    if path.endswith(".lydrc"):
        text = ElementTree.parse(path).getroot().findtext("text")
        if not text:
            raise CompareError("%s holds no deck text" % path)
        return text
    with open(path) as handle:
        return handle.read()


def write_run_deck(text, threads, target):
    text, found = re.subn(r"^threads\(\d+\)", "threads(%d)" % threads, text, flags=re.M)
    if found != 1:
        raise CompareError("the deck sets its thread count %d times, expected once" % found)
    with open(target, "w") as handle:
        handle.write(FLAT_REPORT + "\n" + text)


def rule_label(name, description):
    """Rule name and description as the table prints them."""
    # Some outputs of the deck lack the comma between name and description,
    # so Ruby joins the two into the name, and one has a blank name.
    if not name.strip():
        name = description
    if " : " in name:
        name, description = name.split(" : ", 1)
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    elif " : " in description:
        description = description.split(" : ", 1)[1]
    return name.strip(), description.strip()


def implant_rules(text, variables):
    """Output statements of the deck that read the implant layers."""
    grid = re.search(r"^if OFFGRID\n(.*?)^end\b", text, re.M | re.S)
    grid_span = grid.span() if grid else (0, 0)
    grid_enabled = re.search(r"^OFFGRID\s*=\s*true\b", text, re.M) is not None

    # layers derived from the implants count as implants
    names = set(variables)
    for match in re.finditer(r"^\s*(\w+)\s*=\s*(.+)$", text, re.M):
        if any(re.search(r"\b%s\b" % name, match.group(2)) for name in names):
            names.add(match.group(1))

    rules = []
    grid_reads = False
    offset = 0
    for line in text.splitlines(True):
        start = offset
        offset += len(line)
        if line.lstrip().startswith("#"):
            continue
        if not any(re.search(r"\b%s\b" % name, line) for name in names):
            continue
        if grid_span[0] <= start < grid_span[1]:
            grid_reads = True
            continue
        match = re.search(r"\.output\(\s*\"([^\"]*)\"\s*,?\s*\"([^\"]*)\"", line)
        if not match:
            continue
        kinds = [kind for kind, pattern in CHECK_KINDS if pattern.search(line)] or ["boolean"]
        name, description = rule_label(match.group(1), match.group(2))
        rules.append((name, "/".join(kinds), description))
    return rules, grid_reads, grid_enabled


# =============================================================================
# Implant layers
# =============================================================================

def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source", ""))
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", ""))
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def used_layers(layout):
    layers = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def implant_layers(kit, deck):
    """VT layers: those only the LVT and SLVT libraries draw, and those the map names VT."""
    import klayout.db as kdb

    drawn = {}
    for flavour, name in FLAVOUR_GDS.items():
        path = os.path.join(kit, "gds", name)
        if not os.path.isfile(path):
            raise CompareError("no cell library GDS at %s" % path)
        layout = kdb.Layout()
        layout.read(path)
        drawn[flavour] = used_layers(layout)

    names = layer_names(os.path.join(kit, "KLayout/asap7.lyp"))
    layers = {}
    for flavour in ("LVT", "SLVT"):
        for layer in drawn[flavour] - drawn["RVT"]:
            layers.setdefault(layer, []).append(flavour)
    for layer, label in names.items():
        if re.search(r"\bS?R?A?M?VT\b", label):
            layers.setdefault(layer, [])
    if not layers:
        raise CompareError("no threshold-voltage implant layer found in the cell libraries or the layer map")

    variables = {}
    for match in re.finditer(r"^(\w+)\s*=\s*input\((\d+)\s*,\s*(\d+)\)", deck, re.M):
        layer = (int(match.group(2)), int(match.group(3)))
        if layer in layers:
            variables[match.group(1)] = layer
    return [(layer, names.get(layer, ""), layers[layer]) for layer in sorted(layers)], variables


# =============================================================================
# Layouts
# =============================================================================

def layout_facts(gds, top, implants):
    """Die box, implant shape counts and standard cells of each flavour."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise CompareError("%s has top cells %s, expected only %s" % (gds, ", ".join(tops), top))
    cell = layout.cell(top)

    shapes = {}
    for layer, _, _ in implants:
        index = layout.find_layer(*layer)
        count = 0
        if index is not None:
            shapes_iterator = cell.begin_shapes_rec(index)
            while not shapes_iterator.at_end():
                count += 1
                shapes_iterator.next()
        shapes[layer] = count

    flavours = collections.Counter()
    instances = kdb.RecursiveInstanceIterator(layout, cell)
    while not instances.at_end():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", instances.inst_cell().name)
        if match:
            flavours[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]] += 1
        instances.next()
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top), shapes, flavours


def tiles(die, size, margin):
    """Clip box and owned core of each tile; the outer tiles own all beyond the die."""
    if size <= 0:
        return [(die, None)]
    columns = max(1, math.ceil((die[2] - die[0]) / size - 1e-9))
    rows = max(1, math.ceil((die[3] - die[1]) / size - 1e-9))
    xs = [die[0] + column * (die[2] - die[0]) / columns for column in range(columns + 1)]
    ys = [die[1] + row * (die[3] - die[1]) / rows for row in range(rows + 1)]
    result = []
    for column in range(columns):
        for row in range(rows):
            outer = (xs[column] - margin, ys[row] - margin, xs[column + 1] + margin, ys[row + 1] + margin)
            core = (xs[column] if column else -math.inf, ys[row] if row else -math.inf,
                    xs[column + 1] if column < columns - 1 else math.inf,
                    ys[row + 1] if row < rows - 1 else math.inf)
            result.append((outer, core))
    return result


# =============================================================================
# Runs and reports
# =============================================================================

def unquote(name):
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return re.sub(r"\\(.)", r"\1", name[1:-1])
    return name


def marker_key(item, report):
    values = [value.text or "" for value in item.iter("value")]
    if not values:
        raise CompareError("%s: a marker has no shape" % report)
    key = []
    for value in values:
        kind = value.split(":", 1)[0].strip()
        if kind not in MARKER_KINDS:
            raise CompareError("%s: marker value '%s' is not understood" % (report, value[:60]))
        numbers = [round(float(number) * 100000) for number in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", value.split(":", 1)[1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise CompareError("%s: marker value '%s' has no place" % (report, value[:60]))
        key.append((kind, tuple(sorted(zip(numbers[0::2], numbers[1::2])))))
    return tuple(key)


# new markers listed for each rule that got worse
LISTED = 40


def marker_centre(key):
    points = [point for _, shape in key for point in shape]
    return ((min(x for x, _ in points) + max(x for x, _ in points)) / 200000,
            (min(y for _, y in points) + max(y for _, y in points)) / 200000)


def read_report(report, core):
    """Rules of a report and the places of their markers inside the core."""
    root = ElementTree.parse(report).getroot()
    top = root.findtext("top-cell")
    rules = {}
    for category in root.find("categories").findall("category"):
        rules[category.findtext("name")] = category.findtext("description") or ""
    if not rules:
        raise CompareError("%s holds no rule" % report)

    markers = collections.defaultdict(collections.Counter)
    for item in root.find("items").findall("item"):
        rule = unquote(item.findtext("category", ""))
        if rule not in rules:
            raise CompareError("%s: a marker names no rule of the report (%s)" % (report, rule))
        if item.findtext("cell") != top:
            raise CompareError("%s: a marker of %s lies in cell %s, not flat in %s"
                               % (report, rule, item.findtext("cell"), top))
        key = marker_key(item, report)
        if core:
            x, y = marker_centre(key)
            if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
                continue
        markers[rule][key] += 1
    return rules, markers


def run_deck(args, deck, release, gds, tile, index):
    outer, core = tile
    stem = os.path.join(args.work, "%s_%d" % (release, index) if core else release)
    if core:
        clip(gds, outer, stem + ".gds")
        gds = stem + ".gds"
    if os.path.exists(stem + ".lyrdb"):
        os.remove(stem + ".lyrdb")

    began = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + os.path.abspath(gds),
               "-rd", "report_file=" + os.path.abspath(stem + ".lyrdb")]
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout * 60).returncode
        except subprocess.TimeoutExpired:
            raise CompareError("deck on %s ran past %d minutes, see %s.log" % (gds, args.timeout, stem))
    if status != 0 or not os.path.exists(stem + ".lyrdb"):
        raise CompareError("deck on %s ended with exit %d, see %s.log" % (gds, status, stem))
    seconds = time.time() - began
    rules, markers = read_report(stem + ".lyrdb", core)
    if core:
        os.remove(gds)
    return rules, markers, seconds


def merge(results):
    rules = None
    markers = collections.defaultdict(collections.Counter)
    for tile_rules, tile_markers, _ in results:
        if rules is not None and set(tile_rules) != set(rules):
            raise CompareError("runs of the deck report different rule sets")
        rules = tile_rules
        for rule, places in tile_markers.items():
            markers[rule].update(places)
    return rules, markers


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="kit DRC deck over the whole die of two releases")
    parser.add_argument("--start", required=True, help="GDS of the start release")
    parser.add_argument("--final", required=True, help="GDS of the final release")
    parser.add_argument("--top", default="clarinet_srs")
    parser.add_argument("--deck", default=os.path.join(KIT, "drc/asap7.lydrc"))
    parser.add_argument("--work", default="build/drc_compare")
    parser.add_argument("--jobs", type=int, default=4, help="threads in all, shared by the runs")
    parser.add_argument("--tile", type=float, default=TILE_UM, help="tile size in um, 0 for the whole die in one run")
    parser.add_argument("--margin", type=float, default=MARGIN_UM, help="tile margin in um")
    parser.add_argument("--timeout", type=int, default=180, help="minutes a run may take")
    parser.add_argument("--report", help="table file, by default drc_compare.rpt in the work folder")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    args.report = args.report or os.path.join(args.work, "drc_compare.rpt")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status, text):
        say(text)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return status

    began = time.time()
    try:
        for path in (args.start, args.final):
            if not os.path.isfile(path):
                raise CompareError("no GDS at %s" % path)
        if shutil.which("klayout") is None:
            raise CompareError("klayout is not on PATH")
        text = deck_text(args.deck)
        implants, variables = implant_layers(KIT, text)
        concerned, grid_reads, grid_enabled = implant_rules(text, variables)

        facts = {release: layout_facts(gds, args.top, implants)
                 for release, gds in (("start", args.start), ("final", args.final))}
        die = facts["start"][0]
        if facts["final"][0] != die:
            raise CompareError("the die differs between the releases: %s and %s" % (die, facts["final"][0]))

        # runs side by side share the threads
        parts = tiles(die, args.tile, args.margin)
        runs = [(release, gds, tile, index) for release, gds in (("start", args.start), ("final", args.final))
                for index, tile in enumerate(parts)]
        workers = max(1, min(args.jobs, len(runs)))
        threads = max(1, args.jobs // workers)
        deck = os.path.abspath(os.path.join(args.work, "asap7_flat_report.drc"))
        write_run_deck(text, threads, deck)

        # the first failed run cancels the runs not yet started
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=workers)
        jobs = {pool.submit(run_deck, args, deck, release, gds, tile, index): (release, index)
                for release, gds, tile, index in runs}
        results = {}
        try:
            for job in concurrent.futures.as_completed(jobs):
                results[jobs[job]] = job.result()
        finally:
            pool.shutdown(cancel_futures=True)
        start_rules, start = merge([results[("start", index)] for index in range(len(parts))])
        final_rules, final = merge([results[("final", index)] for index in range(len(parts))])
        if set(start_rules) != set(final_rules):
            raise CompareError("the reports of the two releases hold different rule sets")
    except (CompareError, OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        return finish(1, "drc-compare: FAIL %s" % error)

    # run summary
    longest = max(seconds for _, _, seconds in results.values())
    spent = {release: sum(seconds for (name, _), (_, _, seconds) in results.items() if name == release)
             for release in ("start", "final")}
    say("Deck        %s (run as %s, %d threads a run)" % (args.deck, deck, threads))
    say("Start       %s" % args.start)
    say("Final       %s" % args.final)
    say("Die         %.2f x %.2f um, %s" % (die[2] - die[0], die[3] - die[1],
        "one run a release" if len(parts) == 1 else "%d tiles of %.0f um with a %.0f um margin" % (len(parts), args.tile, args.margin)))
    say("Run time    %.0f s in all, %d runs %d at a time, longest %.0f s; deck time %.0f s on the start, %.0f s on the final"
        % (time.time() - began, len(runs), workers, longest, spent["start"], spent["final"]))
    say()

    # rule table
    say("Rules with markers in either release (%d rules in the deck's report)" % len(start_rules))
    rows = []
    for rule in start_rules:
        before = sum(start[rule].values())
        after = sum(final[rule].values())
        new = sum((final[rule] - start[rule]).values())
        if before or after:
            name, description = rule_label(rule, start_rules[rule])
            rows.append((name, description, before, after, new, rule))
    width = max([len("rule")] + [len(row[0]) for row in rows])
    text_width = max([len("description")] + [len(row[1]) for row in rows])
    say("  %-*s  %-*s  %7s  %7s  %5s" % (width, "rule", text_width, "description", "start", "final", "new"))
    for name, description, before, after, new, _ in sorted(rows):
        say("  %-*s  %-*s  %7d  %7d  %5d" % (width, name, text_width, description, before, after, new))
    if not rows:
        say("  none")
    say("  %-*s  %-*s  %7d  %7d  %5d" % (width, "total", text_width, "", sum(row[2] for row in rows),
                                         sum(row[3] for row in rows), sum(row[4] for row in rows)))
    say()

    # implant layers
    say("Threshold-voltage implant layers")
    say("  %-7s %-16s %-10s %12s %12s" % ("layer", "layer map", "cells", "start", "final"))
    for layer, label, flavours in implants:
        say("  %-7s %-16s %-10s %12d %12d" % ("%d/%d" % layer, label, ",".join(flavours) or "none",
                                              facts["start"][1][layer], facts["final"][1][layer]))
    for release in ("start", "final"):
        flavours = facts[release][2]
        say("  %s cells: %d RVT, %d LVT, %d SLVT" % (release, flavours["RVT"], flavours["LVT"], flavours["SLVT"]))
    say("  deck layers: %s" % (", ".join("%s = %d/%d" % (name, *layer) for name, layer in sorted(variables.items()))
                               or "none of these"))
    for name, kinds, description in concerned:
        say("  deck rule %s (%s): %s" % (name, kinds, description))
    if grid_reads:
        say("  the deck's grid and orthogonality checks read them too, %s"
            % ("and run" if grid_enabled else "but are off (OFFGRID = false)"))
    if not any(kinds != "boolean" for _, kinds, _ in concerned):
        say("  No rule of the deck checks the width, spacing or enclosure of an implant layer.")
    say()

    # verdict, with the places of the new markers
    worse = [row for row in rows if row[3] > row[2] or row[4]]
    for name, _, _, _, new, rule in sorted(worse):
        places = sorted(marker_centre(key) for key in (final[rule] - start[rule]))
        say("New markers of %s (%d, the first %d by place, um)" % (name, new, min(new, LISTED)))
        for x, y in places[:LISTED]:
            say("  %10.3f %10.3f" % (x, y))
        say()
    if worse:
        return finish(1, "drc-compare: FAIL worse in the final release: %s" % ", ".join(
            "%s (%d to %d markers, %d at new places)" % (row[0], row[2], row[3], row[4]) for row in sorted(worse)))
    return finish(0, "drc-compare: PASS no rule has more markers or markers at new places in the final release "
                     "(%d markers in %d rules, against %d in the start)"
                  % (sum(row[3] for row in rows), sum(1 for row in rows if row[3]), sum(row[2] for row in rows)))


if __name__ == "__main__":
    sys.exit(main())
