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
import hashlib
import json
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


def run_deck_text(text, threads):
    text, found = re.subn(r"^threads\(\d+\)", "threads(%d)" % threads, text, flags=re.M)
    if found != 1:
        raise CompareError("the deck sets its thread count %d times, expected once" % found)
    return FLAT_REPORT + "\n" + text


def write_run_deck(text, threads, target):
    with open(target, "w") as handle:
        handle.write(run_deck_text(text, threads))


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


def marker_centre(key):
    points = [point for _, shape in key for point in shape]
    return ((min(x for x, _ in points) + max(x for x, _ in points)) / 200000,
            (min(y for _, y in points) + max(y for _, y in points)) / 200000)


def read_report(report, core):
    """Rules of a report and the places of their markers inside the core."""
    root = ElementTree.parse(report).getroot()
    top = root.findtext("top-cell")
    if root.find("categories") is None or root.find("items") is None:
        raise CompareError("%s holds no rule list or no marker list" % report)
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
    stem = tile_stem(args.work, release, index, core is not None)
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
# Input record and reuse
# =============================================================================

# A finished run leaves a record of the sha256 of both GDS files, the deck and
# every tile report. --reuse writes the report again from the tile reports,
# and only where the record matches the present files.
RECORD = "inputs.json"
RUN_DECK = "asap7_flat_report.drc"
TILE_FILE = re.compile(r"^(start|final)(_\d+)?\.(lyrdb|log)$")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A rebuild writes the same layout with new dates in the library and cell
# headers, so the GDS files are hashed with those dates cleared.
def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    while offset < len(data):
        length = (data[offset] << 8) | data[offset + 1]
        kind = data[offset + 2] if length >= 4 else None
        if kind is None:
            raise CompareError("%s: GDS record of %d bytes at byte %d" % (path, length, offset))
        if kind in (0x01, 0x05):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x04:
            return hashlib.sha256(data).hexdigest()
    raise CompareError("%s ends without ENDLIB" % path)


def input_digests(args):
    return {"start": gds_digest(args.start), "final": gds_digest(args.final), "deck": file_digest(args.deck)}


def tile_stem(work, release, index, tiled):
    return os.path.join(work, "%s_%d" % (release, index) if tiled else release)


def clear_work(work):
    """Tile reports and logs of an earlier run, and its record."""
    for name in os.listdir(work):
        if TILE_FILE.match(name) or name == RECORD:
            os.remove(os.path.join(work, name))


def write_record(args, inputs, die, threads, runs, established):
    reports = {}
    for release, _, tile, index in runs:
        report = tile_stem(args.work, release, index, tile[1] is not None) + ".lyrdb"
        reports[os.path.basename(report)] = file_digest(report)
    record = {
        "generator": "scripts/drc_compare.py",
        "established": established,
        "gds_sha256": "dates of the library and cells cleared",
        "start": {"path": args.start, "sha256": inputs["start"]},
        "final": {"path": args.final, "sha256": inputs["final"]},
        "deck": {"path": args.deck, "sha256": inputs["deck"]},
        "run_deck": {"path": RUN_DECK, "sha256": file_digest(os.path.join(args.work, RUN_DECK)),
                     "threads": threads},
        "top": args.top, "tile": args.tile, "margin": args.margin, "die": list(die),
        "reports": reports,
    }
    with open(os.path.join(args.work, RECORD), "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")


def expected_reports(args, runs):
    names = [os.path.basename(tile_stem(args.work, release, index, tile[1] is not None))
             for release, _, tile, index in runs]
    present = set(name for name in os.listdir(args.work) if TILE_FILE.match(name))
    stray = sorted(name for name in present if os.path.splitext(name)[0] not in names)
    if stray:
        raise CompareError("%s holds tile files of another tiling, first %s" % (args.work, stray[0]))
    for name in names:
        for suffix in (".lyrdb", ".log"):
            if not os.path.isfile(os.path.join(args.work, name + suffix)):
                raise CompareError("no tile file %s in %s" % (name + suffix, args.work))
    return names


def run_deck_threads(path):
    with open(path) as handle:
        found = re.findall(r"^threads\((\d+)\)", handle.read(), re.M)
    if len(found) != 1:
        raise CompareError("%s sets its thread count %d times, expected once" % (path, len(found)))
    return int(found[0])


def check_record(args, text, inputs, die, runs):
    """Inputs of the record against the present files; the record's wording."""
    path = os.path.join(args.work, RECORD)
    try:
        with open(path) as handle:
            record = json.load(handle)
    except ValueError as error:
        raise CompareError("%s cannot be read: %s" % (path, error))
    for name, label in (("start", "start GDS"), ("final", "final GDS"), ("deck", "deck")):
        if record[name]["sha256"] != inputs[name]:
            raise CompareError("the %s %s has sha256 %s, the tile reports were made from %s"
                               % (label, getattr(args, name), inputs[name][:16], record[name]["sha256"][:16]))
    for name, value in (("top", args.top), ("tile", args.tile), ("margin", args.margin), ("die", list(die))):
        if record[name] != value:
            raise CompareError("the tile reports were made with %s %s, not %s" % (name, record[name], value))

    run_deck = os.path.join(args.work, RUN_DECK)
    threads = record["run_deck"]["threads"]
    if file_digest(run_deck) != record["run_deck"]["sha256"]:
        raise CompareError("%s is not the deck the tile reports were made with" % run_deck)
    with open(run_deck) as handle:
        if handle.read() != run_deck_text(text, threads):
            raise CompareError("%s is not the deck %s with %d threads" % (run_deck, args.deck, threads))

    names = expected_reports(args, runs)
    if sorted(record["reports"]) != sorted(name + ".lyrdb" for name in names):
        raise CompareError("the record lists %d tile reports, the tiling has %d" % (len(record["reports"]), len(names)))
    for name in names:
        digest = file_digest(os.path.join(args.work, name + ".lyrdb"))
        if digest != record["reports"][name + ".lyrdb"]:
            raise CompareError("%s.lyrdb has sha256 %s, the record has %s"
                               % (name, digest[:16], record["reports"][name + ".lyrdb"][:16]))
    return threads, record["established"]


# A run that predates the record is taken only where each tile log's input
# counts equal those of the same tile clipped from the present GDS. The deck
# logs the flat and the hierarchical polygon count of every input layer, and
# the deep shape store splits polygons as it does in the run.
LOGGED_INPUT = re.compile(r'^"input" in: (\S+):(\d+)\n\s+Polygons \(raw\): (\d+) \(flat\)\s+(\d+) \(hierarchical\)',
                          re.M)


def deck_inputs(run_deck):
    layers = {}
    with open(run_deck) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^\s*\w+\s*=\s*input\((\d+)\s*,\s*(\d+)\)", line)
            if match:
                layers[number] = (int(match.group(1)), int(match.group(2)))
    if not layers:
        raise CompareError("%s reads no input layer" % run_deck)
    return layers


def logged_run(log, layers):
    """Input counts, report file and elapsed seconds that a tile log names."""
    with open(log, errors="replace") as handle:
        text = handle.read()
    counts = {}
    for match in LOGGED_INPUT.finditer(text):
        if os.path.basename(match.group(1)) != RUN_DECK:
            raise CompareError("%s names deck %s" % (log, match.group(1)))
        line = int(match.group(2))
        if line not in layers or layers[line] in counts:
            raise CompareError("%s logs an input at line %d of the deck, which reads none there" % (log, line))
        counts[layers[line]] = (int(match.group(3)), int(match.group(4)))
    if len(counts) != len(layers):
        raise CompareError("%s logs %d of the deck's %d input layers" % (log, len(counts), len(layers)))
    written = re.findall(r"^Writing report database: (\S+) \.\.", text, re.M)
    elapsed = re.findall(r"^Total elapsed: ([\d.]+)s", text, re.M)
    if len(written) != 1 or len(elapsed) != 1:
        raise CompareError("%s does not end with one written report" % log)
    return counts, os.path.basename(written[0]), float(elapsed[0])


def clipped_inputs(gds, outer, layers, scratch):
    """Input counts of one tile clipped from a GDS, as the deck reads them."""
    import klayout.db as kdb

    if outer is None:
        layout = kdb.Layout()
        layout.read(gds)
    else:
        clip(gds, outer, scratch)
        layout = kdb.Layout()
        layout.read(scratch)
        os.remove(scratch)
    top = layout.top_cell()
    store = kdb.DeepShapeStore()
    counts = {}
    for layer in set(layers.values()):
        index = layout.find_layer(*layer)
        if index is None:
            counts[layer] = (0, 0)
            continue
        region = kdb.Region(top.begin_shapes_rec(index), store)
        counts[layer] = (region.count(), region.hier_count())
    return counts


def check_logs(args, text, inputs, die, runs):
    """Every tile log against the present GDS."""
    run_deck = os.path.join(args.work, RUN_DECK)
    if not os.path.isfile(run_deck):
        raise CompareError("no run deck %s" % run_deck)
    threads = run_deck_threads(run_deck)
    with open(run_deck) as handle:
        if handle.read() != run_deck_text(text, threads):
            raise CompareError("%s is not the deck %s with %d threads" % (run_deck, args.deck, threads))
    layers = deck_inputs(run_deck)
    expected_reports(args, runs)

    logs = {}
    for release, gds, tile, index in runs:
        stem = tile_stem(args.work, release, index, tile[1] is not None)
        logged = logged_run(stem + ".log", layers)
        if logged[1] != os.path.basename(stem) + ".lyrdb":
            raise CompareError("%s.log names report %s" % (stem, logged[1]))
        logs[stem] = (logged[0], gds, tile[0] if tile[1] is not None else None)

    pool = concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.jobs))
    try:
        checks = {stem: (logged, pool.submit(clipped_inputs, gds, outer, layers, stem + "_check.gds"))
                  for stem, (logged, gds, outer) in logs.items()}
        for stem, (logged, job) in sorted(checks.items()):
            present = job.result()
            differ = sorted(layer for layer in present if present[layer] != logged[layer])
            if differ:
                layer = differ[0]
                raise CompareError("%s.log: input %d/%d had %d flat and %d hierarchical polygons, the present GDS "
                                   "gives %d and %d (%d layers differ)"
                                   % (stem, *layer, *logged[layer], *present[layer], len(differ)))
    finally:
        pool.shutdown(cancel_futures=True)

    established = ("input counts of all %d tile logs equal to the present GDS, %d layers each, checked before "
                   "the first reuse" % (len(runs), len(layers)))
    return threads, established


def reused_results(args, runs):
    """Rules and markers of each tile report, with the deck time its log gives."""
    layers = deck_inputs(os.path.join(args.work, RUN_DECK))
    results = {}
    for release, _, tile, index in runs:
        stem = tile_stem(args.work, release, index, tile[1] is not None)
        try:
            rules, markers = read_report(stem + ".lyrdb", tile[1])
        except ElementTree.ParseError as error:
            raise CompareError("%s.lyrdb cannot be read: %s" % (stem, error))
        results[(release, index)] = (rules, markers, logged_run(stem + ".log", layers)[2])
    return results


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
    parser.add_argument("--reuse", action="store_true",
                        help="write the report from the tile reports of a finished run, without running the deck")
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
        if not args.reuse and shutil.which("klayout") is None:
            raise CompareError("klayout is not on PATH")
        text = deck_text(args.deck)
        inputs = input_digests(args)
        implants, variables = implant_layers(KIT, text)
        concerned, grid_reads, grid_enabled = implant_rules(text, variables)

        facts = {release: layout_facts(gds, args.top, implants)
                 for release, gds in (("start", args.start), ("final", args.final))}
        die = facts["start"][0]
        if facts["final"][0] != die:
            raise CompareError("the die differs between the releases: %s and %s" % (die, facts["final"][0]))

        parts = tiles(die, args.tile, args.margin)
        runs = [(release, gds, tile, index) for release, gds in (("start", args.start), ("final", args.final))
                for index, tile in enumerate(parts)]
        deck = os.path.abspath(os.path.join(args.work, RUN_DECK))
        if args.reuse:
            recorded = os.path.isfile(os.path.join(args.work, RECORD))
            if recorded:
                threads, established = check_record(args, text, inputs, die, runs)
            else:
                threads, established = check_logs(args, text, inputs, die, runs)
            results = reused_results(args, runs)
            if not recorded:
                write_record(args, inputs, die, threads, runs, established)
        else:
            # runs side by side share the threads
            clear_work(args.work)
            workers = max(1, min(args.jobs, len(runs)))
            threads = max(1, args.jobs // workers)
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

            # Each tile reads the GDS when it starts, so a layout written again
            # during the run would mix two layouts in one comparison.
            rehashed = input_digests(args)
            for name in ("start", "final", "deck"):
                if rehashed[name] != inputs[name]:
                    raise CompareError("%s changed during the run" % getattr(args, name))
            established = "sha256 of the inputs taken before and after the runs"
            write_record(args, inputs, die, threads, runs, established)
        start_rules, start = merge([results[("start", index)] for index in range(len(parts))])
        final_rules, final = merge([results[("final", index)] for index in range(len(parts))])
        if set(start_rules) != set(final_rules):
            raise CompareError("the reports of the two releases hold different rule sets")
    except (CompareError, OSError, RuntimeError, ValueError, KeyError, TypeError,
            ElementTree.ParseError) as error:
        return finish(1, "drc-compare: FAIL %s" % error)

    # run summary
    longest = max(seconds for _, _, seconds in results.values())
    spent = {release: sum(seconds for (name, _), (_, _, seconds) in results.items() if name == release)
             for release in ("start", "final")}
    say("Deck        %s (run as %s, %d threads a run)" % (args.deck, deck, threads))
    say("Start       %s" % args.start)
    say("Final       %s" % args.final)
    say("Inputs      sha256 start %s, final %s (GDS dates cleared), deck %s; %s"
        % (inputs["start"][:16], inputs["final"][:16], inputs["deck"][:16], established))
    say("Die         %.2f x %.2f um, %s" % (die[2] - die[0], die[3] - die[1],
        "one run a release" if len(parts) == 1 else "%d tiles of %.0f um with a %.0f um margin" % (len(parts), args.tile, args.margin)))
    if args.reuse:
        say("Run time    %.0f s to check and read the tile reports of %d runs, deck not run; from the tile logs "
            "longest %.0f s, deck time %.0f s on the start, %.0f s on the final"
            % (time.time() - began, len(runs), longest, spent["start"], spent["final"]))
    else:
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
        places = sorted(marker_centre(key) for key in (final[rule] - start[rule]).elements())
        say("New markers of %s (%d, all by place, um)" % (name, new))
        for x, y in places:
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
