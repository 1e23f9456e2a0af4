#!/usr/bin/env python3
# =============================================================================
# check_scan.py
# Scan chains traced in the netlist and flushed in simulation
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import (CheckError, Connectivity, cell_libraries, fresh_models, read_liberty,
                           read_netlist, repeater_kind, run_logged)

CHAINS = 8
MACRO_MODELS = ["tb/macros/%s.v" % macro for macro in os.environ["MACRO_CELLS"].split()]
BENCH = "tests/scan_tb.sv"
RESULT = re.compile(r"chain (\d+) length (\d+) invert (\d+) first known (-?\d+) mismatches (\d+) of (\d+) (ok|BAD)")


def is_scan_flop(cell):
    return cell is not None and cell.flop is not None and {"SI", "SE"} <= set(cell.inputs())


# =============================================================================
# Tracing
# =============================================================================

def forward_stops(connectivity, net, parity):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if instance is None:
                stops.append((None, pin, parity))
                continue
            cell = connectivity.cell_of(instance)
            kind = repeater_kind(cell)
            if kind:
                output = connectivity.pin_net(instance, cell.outputs()[0])
                if output is not None:
                    pending.append((output, parity ^ (kind == "inverter")))
            elif is_scan_flop(cell) and pin == "SI":
                stops.append((instance, pin, parity))
    return stops


def backward_source(connectivity, net):
    """Port or instance that drives a net, behind buffers and inverters, with the parity."""
    parity = 0
    for _ in range(1000):
        driver = connectivity.driver(net)
        if driver is None:
            return None, parity
        instance, pin = driver
        if instance is None:
            return pin, parity
        cell = connectivity.cell_of(instance)
        kind = repeater_kind(cell)
        if not kind:
            return instance, parity
        parity ^= kind == "inverter"
        net = connectivity.pin_net(instance, cell.inputs()[0])
        if net is None:
            return None, parity
    return None, parity


def trace_chain(connectivity, index):
    start = "scan_in[%d]" % index
    end = "scan_out[%d]" % index
    if start not in connectivity.netlist.ports or end not in connectivity.netlist.ports:
        raise CheckError("chain %d has no %s or %s port" % (index, start, end))
    flops = []
    on_chain = set()
    net = connectivity.find(start)
    parity = 0
    while True:
        stops = [stop for stop in forward_stops(connectivity, net, parity)
                 if stop[0] is not None or stop[1].startswith("scan_out")]
        if not stops:
            raise CheckError("chain %d is cut after %d flops (net %s reaches no scan input)"
                             % (index, len(flops), net))
        if len(stops) > 1:
            names = ", ".join(stop[0] or stop[1] for stop in stops[:4])
            raise CheckError("chain %d forks after %d flops: %s" % (index, len(flops), names))
        instance, pin, parity = stops[0]
        if instance is None:
            if pin != end:
                raise CheckError("chain %d ends on %s" % (index, pin))
            return flops, parity
        if instance in on_chain:
            raise CheckError("chain %d loops at %s" % (index, instance))
        flops.append(instance)
        on_chain.add(instance)
        cell = connectivity.cell_of(instance)
        source, enable_parity = backward_source(connectivity, connectivity.pin_net(instance, "SE"))
        if source != "scan_en" or enable_parity:
            raise CheckError("chain %d: %s takes SE from %s" % (index, instance, source))
        net = connectivity.pin_net(instance, cell.outputs()[0])
        if net is None:
            raise CheckError("chain %d: %s has no output net" % (index, instance))
        parity ^= 1


# =============================================================================
# Flush
# =============================================================================

def flush(netlist_path, chains, args):
    models = fresh_models(os.path.join(args.work, "models"))
    list_path = os.path.join(args.work, "scan.f")
    words = [models] + MACRO_MODELS + [netlist_path, BENCH]
    for index, (flops, parity) in enumerate(chains):
        words.append("+chain_length_%d=%d" % (index, len(flops)))
        words.append("+chain_invert_%d=%d" % (index, parity))
    with open(list_path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    log_path = os.path.join(args.work, "scan.log")
    status, log = run_logged(args.simulator, log_path, args.timeout,
                             files=list_path, top="scan_tb", log=log_path)
    results = {int(match[0]): match for match in RESULT.findall(log)}
    return status, log, log_path, results


def tied_off(connectivity, instance):
    """True when every input of an instance is driven by a tie cell."""
    cell = connectivity.cell_of(instance)
    for pin in cell.inputs():
        net = connectivity.pin_net(instance, pin)
        driver = None if net is None else connectivity.driver(net)
        if driver is None or driver[0] is None or not connectivity.netlist.instances[driver[0]][0].startswith("TIE"):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and flush")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, run from the project root")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spares", default="spare_",
                        help="name prefix of spare flops, which stay off the chains with every input tied")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Chains from the netlist
    try:
        cells = read_liberty(cell_libraries())
        netlist = read_netlist(args.netlist)
        connectivity = Connectivity(netlist, cells)
        chains = [trace_chain(connectivity, index) for index in range(CHAINS)]
    except CheckError as error:
        print("check-scan: FAIL %s: %s" % (args.netlist, error))
        return 1

    flops = {name for name, (cell, _) in netlist.instances.items()
             if cells.get(cell) is not None and cells[cell].flop is not None}
    stitched = set()
    for flops_of_chain, _ in chains:
        stitched.update(flops_of_chain)
    spares = {name for name in flops - stitched
              if name.startswith(args.spares) and tied_off(connectivity, name)}
    unstitched = sorted(flops - stitched - spares)
    for index, (flops_of_chain, parity) in enumerate(chains):
        print("chain %d: %5d flops, %s" % (index, len(flops_of_chain),
                                           "inverting" if parity else "non-inverting"))
    if unstitched:
        print("check-scan: FAIL %d of %d flops on no chain, such as %s"
              % (len(unstitched), len(flops), ", ".join(unstitched[:3])))
        return 1

    # Flush through all chains at once
    try:
        status, log, log_path, results = flush(args.netlist, chains, args)
    except CheckError as error:
        print("check-scan: FAIL cell models: %s" % error)
        return 1
    bad = []
    for index, (flops_of_chain, parity) in enumerate(chains):
        result = results.get(index)
        if result is None:
            bad.append("chain %d: no result" % index)
            continue
        _, length, invert, first_known, mismatches, bits, verdict = result
        if (verdict != "ok" or int(length) != len(flops_of_chain) or int(invert) != parity
                or int(first_known) != len(flops_of_chain) or int(mismatches) or int(bits) == 0):
            bad.append("chain %d: first known after %s shifts for %d flops, %s of %s bits wrong"
                       % (index, first_known, len(flops_of_chain), mismatches, bits))
    if status != 0 or "SCAN PASS" not in log:
        bad.append("simulation exit %s, see %s" % (status, log_path))

    total = len(stitched)
    lengths = [len(flops_of_chain) for flops_of_chain, _ in chains]
    figure = "%d flops in %d chains of %d to %d, %d spare flops with tied inputs left out" % (
        total, CHAINS, min(lengths), max(lengths), len(spares))
    if bad:
        print("check-scan: FAIL %s; %s" % (figure, "; ".join(bad)))
        return 1
    print("check-scan: PASS %s, pattern out of every chain after its length" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
