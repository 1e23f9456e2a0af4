#!/usr/bin/env python3
# =============================================================================
# check_gating.py
# Share of flops behind clock gates
# =============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import (CheckError, Connectivity, cell_libraries, limit_from_environment,
                           read_liberty, read_netlist, repeater_kind)

MINIMUM_PCT = 90.0


def clock_source(connectivity, net):
    """First cell or port behind a clock net that is not a buffer or inverter."""
    for _ in range(1000):
        driver = connectivity.driver(net)
        if driver is None:
            return "undriven", net
        instance, pin = driver
        if instance is None:
            return "port", pin
        cell = connectivity.cell_of(instance)
        if cell is not None and cell.clock_gate:
            return "gate", instance
        if not repeater_kind(cell):
            return "logic", instance
        net = connectivity.pin_net(instance, cell.inputs()[0])
        if net is None:
            return "undriven", instance
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description="share of flops behind clock gates")
    parser.add_argument("netlist", nargs="?", default="build/flow/6_final.v")
    args = parser.parse_args()

    try:
        minimum = limit_from_environment("CHECK_GATING_MIN_PCT", MINIMUM_PCT, upper=False)
        cells = read_liberty(cell_libraries())
        netlist = read_netlist(args.netlist)
        connectivity = Connectivity(netlist, cells)
    except CheckError as error:
        print("check-gating: FAIL %s" % error)
        return 1

    # Spare flops (spare_*) have their clock tied off and are counted apart.
    sources = collections.Counter()
    ungated = collections.Counter()
    spares = 0
    for name, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = cells.get(cell_name)
        if cell is None or cell.flop is None:
            continue
        clock_pin = cell.flop[2].lstrip("!").strip()
        net = connectivity.pin_net(name, clock_pin)
        kind, source = clock_source(connectivity, net) if net else ("undriven", name)
        if name.startswith("spare_") and kind == "logic" and netlist.instances[source][0].startswith("TIE"):
            spares += 1
            continue
        sources[kind] += 1
        if kind != "gate":
            ungated["%s %s" % (kind, source)] += 1

    flops = sum(sources.values())
    if flops == 0:
        print("check-gating: FAIL no flops found in %s" % args.netlist)
        return 1
    share = 100.0 * sources["gate"] / flops
    gates = sum(1 for cell_name, _ in netlist.instances.values()
                if cells.get(cell_name) is not None and cells[cell_name].clock_gate)
    for source, count in ungated.most_common(8):
        print("  %6d flops clocked from %s" % (count, source))
    figure = "%.1f%% of %d flops behind %d clock gates (limit %.1f%%), %d spare flops with a tied clock left out" % (
        share, flops, gates, minimum, spares)
    if sources["undriven"] or sources["loop"]:
        print("check-gating: FAIL %s; %d clock pins undriven or looped"
              % (figure, sources["undriven"] + sources["loop"]))
        return 1
    if share < minimum:
        print("check-gating: FAIL %s" % figure)
        return 1
    print("check-gating: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
