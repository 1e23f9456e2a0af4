#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT = 1.5
UTILIZATION = (0.50, 0.60)
HALO = 1.08
MIN_ROW_PIECE = 14.0
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = {index: "clk" for index in range(7)} | {7: "ring_clk"}
BALANCE_PCT = 2.0
ASYNC_PORTS = {"rst_n", "ring_rst_n"}

# West to east along the south edge: instance pattern and orientation (DEF
# names: N is R0, FN is MY).
SRAM_ROW = [
    (r"u_corner_turn\.g_sram\[0\]", "FN"),
    (r"u_corner_turn\.g_sram\[2\]", "N"),
    (r"u_corner_turn\.g_sram\[1\]", "FN"),
    (r"u_corner_turn\.g_sram\[3\]", "N"),
    (r"u_ls_estimate\.", "FN"),
    (r"u_ifft\.", "N"),
    (r"u_back_end\..*g_bank\[0\]", "FN"),
    (r"u_back_end\..*g_bank\[1\]", "N"),
    (r"u_back_end\..*g_bank\[2\]", "N"),
]

# The compact derivative's two rows, each west to east (DEF names: S is R180,
# FS is MX): the halves of each memory face each other across one channel,
# the south row as drawn and the north row flipped.
COMPACT_ROWS = {
    "south": [
        (r"u_corner_turn\.g_sram\[0\]\.u_sram\.u_macro_lo", "FN"),
        (r"u_corner_turn\.g_sram\[0\]\.u_sram\.u_macro_hi", "N"),
        (r"u_corner_turn\.g_sram\[1\]\.u_sram\.u_macro_lo", "FN"),
        (r"u_corner_turn\.g_sram\[1\]\.u_sram\.u_macro_hi", "N"),
        (r"u_back_end\..*g_bank\[0\]\.u_sram\.u_macro_lo", "FN"),
        (r"u_back_end\..*g_bank\[0\]\.u_sram\.u_macro_hi", "N"),
        (r"u_back_end\..*g_bank\[1\]\.u_sram\.u_macro_lo", "FN"),
        (r"u_back_end\..*g_bank\[1\]\.u_sram\.u_macro_hi", "N"),
    ],
    "north": [
        (r"u_corner_turn\.g_sram\[2\]\.u_sram\.u_macro_lo", "S"),
        (r"u_corner_turn\.g_sram\[2\]\.u_sram\.u_macro_hi", "FS"),
        (r"u_corner_turn\.g_sram\[3\]\.u_sram\.u_macro_lo", "S"),
        (r"u_corner_turn\.g_sram\[3\]\.u_sram\.u_macro_hi", "FS"),
        (r"u_ls_estimate\.", "S"),
        (r"u_ifft\.", "N"),
        (r"u_back_end\..*g_bank\[2\]\.u_sram\.u_macro_lo", "S"),
        (r"u_back_end\..*g_bank\[2\]\.u_sram\.u_macro_hi", "FS"),
    ],
}

# Starting utilization, macros included, of each plan at placement
PLAN_UTILIZATION = {"row": UTILIZATION, "compact_plan": (0.60, 0.70)}

PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"ring_", "north"),
    (r"scan_", "north"),
    (r"clk$|rst_n$", "north"),
]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lefs(paths):
    """Master sizes, classes and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        entry = {"master": words[2], "status": None}
        if place:
            entry.update(status=place.group(1), x=float(place.group(2)) / units,
                         y=float(place.group(3)) / units, orient=place.group(4))
        components[unescape(words[1])] = entry

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        pins[name] = {
            "layers": layers,
            "net": unescape(net.group(1)) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }

    nets = {}
    routed_layers = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))

    special_layers = {}
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        # Wires have two points; a via entry names its bottom layer and one
        # point. Patches inside via stacks are DRCFILL.
        wires = re.findall(
            r"(?:ROUTED|NEW)\s+(M\d|Pad)\s+\d+(?:\s+\+\s+SHAPE\s+(\S+))?\s+\(\s*\S+\s+\S+\s*\)\s+\(", statement)
        special_layers[name] = {layer for layer, shape in wires if shape != "DRCFILL"}

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers, "special_layers": special_layers}


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
                chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
            elif words:
                chains[current]["flops"].append(unescape(words[0]))
    return chains


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, label, detail=""):
        if condition:
            self.passes += 1
            print(f"pass  {label}")
        else:
            self.failures += 1
            print(f"FAIL  {label}: {detail}")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(layout, masters, checks, plan):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    checks.expect(abs(width / height - ASPECT) < 0.005, "die is 1.5:1",
                  f"{width:.2f} x {height:.2f}")

    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            checks.expect(False, "every master has a LEF", component["master"])
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    low, high = PLAN_UTILIZATION[plan]
    checks.expect(low <= utilization <= high,
                  f"utilization {100 * utilization:.1f}% within {low:.0%} to {high:.0%}",
                  f"{100 * utilization:.1f}%")
    return core


def check_macros(layout, masters, core, checks):
    macros = {name: c for name, c in layout["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    checks.expect(len(macros) == len(SRAM_ROW), "nine macros", f"{len(macros)} found")

    placed = []
    for pattern, orient in SRAM_ROW:
        found = [name for name in macros if re.match(pattern, name)]
        if len(found) != 1:
            checks.expect(False, f"one macro matches {pattern}", f"{len(found)} found")
            continue
        component = macros[found[0]]
        box = box_of(component, masters)
        placed.append((found[0], box))
        checks.expect(component["status"] in ("FIXED", "FIRM"), f"{found[0]} is fixed", component["status"])
        checks.expect(component["orient"] == orient, f"{found[0]} faces its channel ({orient})",
                      component["orient"])
        checks.expect(abs(box[1] - core[1]) < 0.001, f"{found[0]} sits on the south edge",
                      f"y = {box[1]:.3f}, core from {core[1]:.3f}")

    xs = [box[0] for _, box in placed]
    checks.expect(xs == sorted(xs), "SRAM row in order west to east", str([round(x, 1) for x in xs]))
    if placed:
        checks.expect(abs(placed[-1][1][2] - core[2]) < 0.06, "last history SRAM flush with the east edge",
                      f"{placed[-1][1][2]:.3f} against {core[2]:.3f}")
    for (name_a, a), (name_b, b) in zip(placed, placed[1:]):
        checks.expect(not overlaps(a, b), f"{name_a} clear of {name_b}")
    return [box for _, box in placed]


def check_compact_macros(layout, masters, core, checks):
    macros = {name: c for name, c in layout["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    expected = sum(len(row) for row in COMPACT_ROWS.values())
    checks.expect(len(macros) == expected, f"{expected} macros", f"{len(macros)} found")

    placed = []
    for row, members in COMPACT_ROWS.items():
        boxes = []
        for pattern, orient in members:
            found = [name for name in macros if re.match(pattern, name)]
            if len(found) != 1:
                checks.expect(False, f"one macro matches {pattern}", f"{len(found)} found")
                continue
            component = macros[found[0]]
            box = box_of(component, masters)
            boxes.append((found[0], box))
            checks.expect(component["status"] in ("FIXED", "FIRM"), f"{found[0]} is fixed", component["status"])
            checks.expect(component["orient"] == orient, f"{found[0]} faces its channel ({orient})",
                          component["orient"])
            if row == "south":
                checks.expect(abs(box[1] - core[1]) < 0.001, f"{found[0]} sits on the south edge",
                              f"y = {box[1]:.3f}, core from {core[1]:.3f}")
            else:
                height = masters[component["master"]]["size"][1]
                on_edge = core[3] - box[3] < 0.15 or (height < 20.0 and box[1] - core[3] + 42.0 < 0.15)
                checks.expect(on_edge, f"{found[0]} stands in the north row",
                              f"y = {box[1]:.3f} to {box[3]:.3f}, core to {core[3]:.3f}")
            checks.expect(core[0] - 0.001 <= box[0] and box[2] <= core[2] + 0.001,
                          f"{found[0]} inside the core", f"x = {box[0]:.3f} to {box[2]:.3f}")
        xs = [box[0] for _, box in boxes]
        checks.expect(xs == sorted(xs), f"{row} row in order west to east", str([round(x, 1) for x in xs]))
        for (name_a, a), (name_b, b) in zip(boxes, boxes[1:]):
            checks.expect(not overlaps(a, b), f"{name_a} clear of {name_b}")
        placed += boxes
    return [box for _, box in placed]


def check_keepouts(layout, masters, macro_boxes, checks):
    keepouts = [(b[0] - HALO + 0.001, b[1] - HALO + 0.001, b[2] + HALO - 0.001, b[3] + HALO - 0.001)
                for b in macro_boxes]
    intruders = []
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["status"] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    checks.expect(not intruders, "no cell in a macro halo", f"{len(intruders)} such as {intruders[:3]}")

    rows_in = [r for r in layout["rows"]
               if any(overlaps((r[0], r[1], r[2], r[1] + 0.27), k) for k in keepouts)]
    checks.expect(not rows_in, "no row in a macro halo", f"{len(rows_in)} rows")
    slivers = [r for r in layout["rows"] if r[2] - r[0] < MIN_ROW_PIECE]
    checks.expect(not slivers, f"no row piece under {MIN_ROW_PIECE} um",
                  f"{len(slivers)} such as x {slivers[0][0]:.2f} to {slivers[0][2]:.2f}" if slivers else "")


def check_pins(layout, macro_boxes, checks):
    die = layout["die"]
    middle_y = (die[1] + die[3]) / 2
    macro_top = max((b[3] for b in macro_boxes if b[3] < middle_y), default=die[1])
    macro_bottom = min((b[1] for b in macro_boxes if b[1] > middle_y), default=die[3])
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            checks.expect(False, f"{name} has a side", "not in the floorplan")
            continue
        x, y = pin["x"], pin["y"]
        at = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
              "north": abs(y - die[3]) < 0.5}[side]
        if side in ("west", "east"):
            at = at and macro_top < y < macro_bottom
        checks.expect(at, f"{name} on the {side} edge", f"at ({x:.2f}, {y:.2f})")
        checks.expect(all(layer in SIGNAL_LAYERS for layer in pin["layers"]),
                      f"{name} on a signal layer", str(pin["layers"]))
    middle = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        pin = layout["pins"].get(name)
        checks.expect(pin is not None and abs(pin["x"] - middle) < 5.0, f"{name} at the middle of the north edge",
                      f"x = {pin['x']:.2f}, middle {middle:.2f}" if pin else "missing")


def check_supply(layout, checks):
    for net in ("VDD", "VSS"):
        layers = [layer for p in layout["pins"].values() if p["net"] == net for layer in p["layers"]]
        checks.expect(layers and set(layers) == {"M9"}, f"{net} pins on M9 straps",
                      f"{len(layers)} pin shapes on {sorted(set(layers))}")
        layers = layout["special_layers"].get(net, set())
        straps = {layer for layer in layers if layer in ("M3", "M4", "M5", "M6", "M7")}
        checks.expect(not straps, f"{net} has no straps below M8", str(sorted(straps)))


def check_routing_layers(layout, flow_dir, limits, checks):
    above = {name: layers - set(SIGNAL_LAYERS) for name, layers in layout["routed_layers"].items()}
    above = {name: layers for name, layers in above.items() if layers}
    checks.expect(not above, "signal wires on M1 to M7 only", f"{len(above)} nets, such as {list(above)[:3]}")

    setup = open(os.path.join(flow_dir, "setup.tcl")).read()
    layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", setup)
    checks.expect(layers and layers.group(2) == TOP_SIGNAL_LAYER and layers.group(4) == TOP_SIGNAL_LAYER,
                  "flow routes signals and clocks up to M7", layers.group(0) if layers else "no set_routing_layers")
    route = open(os.path.join(flow_dir, "route.tcl")).read()
    top = re.search(r"-top_routing_layer\s+(\S+)", route)
    checks.expect(top and top.group(1) == TOP_SIGNAL_LAYER, "detailed routing stops at M7",
                  top.group(1) if top else "no -top_routing_layer")
    if limits:
        text = open(limits).read()
        limit = re.search(r'top_layer\s*=\s*"(\S+)"', text)
        checks.expect(limit and limit.group(1) == TOP_SIGNAL_LAYER, "limits name M7 as the top layer",
                      limit.group(1) if limit else "no top_layer")


def check_chains(layout, masters, chains, checks):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    for port, pin in layout["pins"].items():
        pin_net[("PIN", port)] = pin["net"]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = masters[components[inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return inst, pin
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return "PIN", pin
        return None

    def source(net, through_gates):
        while net:
            found = driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return ("PIN", pin)
            master = components[inst]["master"]
            if re.match(r"(BUF|INV|CKINV|HB)", master) or (through_gates and master.startswith("ICG")):
                inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and p != "SE" and p != "ENA"]
                net = pin_net.get((inst, inputs[0])) if inputs else None
                continue
            return (inst, pin)
        return None

    checks.expect(sorted(chains) == sorted(CHAINS), "eight chains", str(sorted(chains)))
    domain_of = {}
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        checks.expect(chain["clock"] == CHAINS.get(index), f"chain {index} shifts on {CHAINS.get(index)}",
                      chain["clock"])
        checks.expect(len(flops) == chain["length"] and flops, f"chain {index} lists {chain['length']} flops",
                      str(len(flops)))
        if not flops:
            continue

        clocks = set()
        for flop in flops:
            clock = source(pin_net.get((flop, "CLK")), True)
            clocks.add(clock[1] if clock and clock[0] == "PIN" else str(clock))
            domain_of[flop] = clocks
        checks.expect(clocks == {CHAINS.get(index)}, f"chain {index} stays in its domain", str(sorted(clocks)))

        # Repair may put buffers into the chain, so each link is traced back
        # through them.
        links = [("PIN", f"scan_in[{index}]")] + [(flop, "QN") for flop in flops]
        broken = [flop for flop, previous in zip(flops, links)
                  if source(pin_net.get((flop, "SI")), False) != previous]
        checks.expect(not broken, f"chain {index} is stitched in order", f"{len(broken)} breaks, first {broken[:1]}")
        checks.expect(source(pin_net.get(("PIN", f"scan_out[{index}]")), False) == (flops[-1], "QN"),
                      f"chain {index} ends on scan_out[{index}]")

        last = flops[-1]
        feed = source(pin_net.get((last, "D")), False)
        first_stage = feed is not None and (
            (feed[0] == "PIN" and feed[1] in ASYNC_PORTS)
            or (feed[0] != "PIN" and feed[0] in components and components[feed[0]]["master"].startswith("SDFH")
                and source(pin_net.get((feed[0], "CLK")), True) != source(pin_net.get((last, "CLK")), True)))
        checks.expect(not first_stage, f"chain {index} does not end on a synchronizer's first stage", last)

    # Shift time is set by the longest chain, so the compute chains stay
    # within BALANCE_PCT of each other.
    compute = [len(chains[index]["flops"]) for index in chains if CHAINS.get(index) == "clk"]
    if compute:
        spread = 100.0 * (max(compute) - min(compute)) / max(compute)
        checks.expect(spread <= BALANCE_PCT, f"compute chains within {BALANCE_PCT:g}% of each other",
                      f"{min(compute)} to {max(compute)} flops, {spread:.2f}%")

    # Spare flops join no chain. One is left out only if a tie cell drives
    # every input it has, as the scan check leaves them out.
    def tied(flop):
        master = masters[components[flop]["master"]]
        for pin, direction in master["pins"].items():
            if direction != "INPUT":
                continue
            found = driver(pin_net.get((flop, pin)))
            if found is None or found[0] == "PIN" or not components[found[0]]["master"].startswith("TIE"):
                return False
        return True

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    spares = {flop for flop in scan_flops - chained if tied(flop)}
    checks.expect(scan_flops - spares == chained, "every scan flop is on one chain, tied spare flops aside",
                  f"{len(scan_flops - chained - spares)} off, {len(chained - scan_flops)} unknown, "
                  f"{len(spares)} spare flops with tied inputs left out")
    plain = [name for name, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"])]
    checks.expect(not plain, "no flop without scan", f"{len(plain)} such as {plain[:3]}")
    gates_off = [name for name, c in components.items()
                 if c["master"].startswith("ICG") and pin_net.get((name, "SE")) is None]
    se_nets = {pin_net.get((name, "SE")) for name, c in components.items() if c["master"].startswith("ICG")}
    checks.expect(not gates_off and all(n and source(n, False) == ("PIN", "scan_en") for n in se_nets),
                  "every clock gate takes scan_en", f"{len(gates_off)} unconnected, nets {sorted(map(str, se_nets))[:3]}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", default="signoff/clarinet_srs.limits.toml")
    parser.add_argument("--plan", default="row", choices=sorted(PLAN_UTILIZATION),
                        help="macro plan: release 1.0's row, or the compact derivative's two rows")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")] + [
        os.path.join(lef_dir, macro + ".lef") for macro in os.environ["MACRO_CELLS"].split()]
    masters = read_lefs(lefs)
    layout = read_def(args.def_file)
    chains = read_chains(args.chains)

    checks = Checks()
    core = check_outline(layout, masters, checks, args.plan)
    if args.plan == "compact_plan":
        macro_boxes = check_compact_macros(layout, masters, core, checks)
    else:
        macro_boxes = check_macros(layout, masters, core, checks)
    check_keepouts(layout, masters, macro_boxes, checks)
    check_pins(layout, macro_boxes, checks)
    check_supply(layout, checks)
    check_routing_layers(layout, args.flow, args.limits, checks)
    check_chains(layout, masters, chains, checks)

    print(f"{checks.passes} passed, {checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
