#!/usr/bin/env python3
# =============================================================================
# check_window_taps.py
# Proof that every shift-separation window takes valid taps only
# =============================================================================
#
# The shift separation shifts its tap delay line only on valid samples and
# latches a window at the window's last tap (srs_shift_sep.sv). The check
# proves two statements on the elaborated RTL:
#
#   1. Stream: after a reset, in every cycle that latches a window, the three
#      stream cycles before it (cycles with run high) carried valid samples.
#      This is a sequential property of the stream's index and valid chain
#      from the corner turn to the reorder buffer. It is proved with ABC's
#      property-directed reachability on a model of the whole clk domain in
#      which run, the internal reset and the IFFT's output valid are free
#      inputs (any sequence at all), every register powers up at any value,
#      a register of the other clock that the statement reaches is free, and
#      a register behind a clock gate loads when run, reset or a free input
#      is high. The last is sound because a combinational proof shows that
#      each such gate is open whenever run or reset is high.
#
#   2. Taps: the tap registers reach no register or output except through the
#      window latch, and only in cycles that latch a window. This is
#      combinational over cut registers and is proved with Yosys's SAT solver.
#
# With both, a delay line that also shifts on invalid samples (mutant 9 of the
# sign-off draw) holds the same three taps as the original whenever a window
# is latched, since the three stream cycles before it shifted the same valid
# samples into both, and its other contents are never seen.

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gate_hold import (Builder, CheckError, FLOP_TYPES, Netlist, OTHER_STATE, bits_of, constant,
                             edited_copy, elaborate, shown_name, yosys)

constant_bits = constant

TOP = "clarinet_srs"
CLOCK = "clk"
# Nets replaced by free inputs: the stream's run, the synchronized reset and
# the IFFT's output valid, whose values the statement does not depend on
CUT = ["run", "reset", "ff_valid"]
RUN, RESET = "run", "reset"
STREAM_VALID = "ro_valid"
WINDOW_LOAD = "u_back_end.u_shift_sep.window_load"
# The tap registers, by the names of their flops (the arrays become memories
# and then flops in the elaboration)
TAPS = re.compile(r"u_back_end\.u_shift_sep\.delay_[iq]\b")
DEPTH = 3


class Model(Builder):
    """A copy of the elaborated design's cells, with fresh bits for added logic."""

    def __init__(self, netlist):
        cells = {name: dict(cell, connections={port: list(bits) for port, bits in cell["connections"].items()})
                 for name, cell in netlist.cells.items()}
        Builder.__init__(self, netlist, cells)
        self.netlist = netlist

    def cell(self, kind, connections, directions, parameters):
        name = "$check%d" % len(self.cells)
        self.cells[name] = {"type": kind, "parameters": parameters, "port_directions": directions,
                            "connections": connections}
        return name

    def gate(self, kind, a, b=None):
        """One output bit of a one-bit-result cell."""
        return self.add(kind, a, b)

    def all_of(self, bits):
        return self.gate("$reduce_and", bits)

    def drive(self, bit, kind, a, b):
        """A one-bit-result cell whose output is the given bit, which nothing else drives."""
        name = self.cell(kind, {"A": list(a), "B": list(b), "Y": [bit]}, {"A": "input", "B": "input", "Y": "output"},
                         {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1})
        return name

    def increment(self, bits):
        y = [self.bit() for _ in bits]
        self.cell("$add", {"A": list(bits), "B": ["1"], "Y": y}, {"A": "input", "B": "input", "Y": "output"},
                  {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(bits), "B_WIDTH": 1, "Y_WIDTH": len(bits)})
        return y

    def register_to(self, clock, d, q):
        """A register with the given input and output bits."""
        self.cell("$dff", {"CLK": [clock], "D": list(d), "Q": list(q)},
                  {"CLK": "input", "D": "input", "Q": "output"}, {"CLK_POLARITY": 1, "WIDTH": len(d)})
        return list(q)

    def register_with(self, clock, d):
        return self.register_to(clock, d, [self.bit() for _ in d])

    def copy(self):
        other = Model.__new__(Model)
        other.netlist, other.fresh = self.netlist, self.fresh
        other.cells = {name: dict(cell, connections={port: list(bits) for port, bits in cell["connections"].items()})
                       for name, cell in self.cells.items()}
        return other

    def mux(self, select, low, high):
        y = [self.bit() for _ in low]
        self.cell("$mux", {"A": list(low), "B": list(high), "S": [select], "Y": y},
                  {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": len(low)})
        return y

    def register(self, clock, width=1):
        """A register whose input is set later: (its cell, its output bits)."""
        q = [self.bit() for _ in range(width)]
        name = self.cell("$dff", {"CLK": [clock], "D": ["0"] * width, "Q": q},
                         {"CLK": "input", "D": "input", "Q": "output"}, {"CLK_POLARITY": 1, "WIDTH": width})
        return self.cells[name], q


def cut(model, bits):
    """The bits lose their driver and become free inputs."""
    bits = set(bits)
    for cell in model.cells.values():
        for port, wires in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                wires[:] = [model.bit() if bit in bits else bit for bit in wires]


def cone(model, bits):
    """Cells that the bits depend on, through logic and registers."""
    driver = {bit: name for name, cell in model.cells.items() for _, bit in bits_of(cell, "output")}
    found, ahead = set(), list(bits)
    while ahead:
        name = driver.get(ahead.pop())
        if name is None or name in found:
            continue
        found.add(name)
        ahead += [bit for _, bit in bits_of(model.cells[name], "input")]
    return found


def module_with_output(model, name, bits, zero_start=()):
    """The model's cells as a module whose inputs are all undriven bits, with one output vector."""
    # An undefined constant may take any value in any cycle: a free input.
    for cell in model.cells.values():
        for port, wires in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                wires[:] = [model.bit() if bit in ("x", "z") else bit for bit in wires]
    inputs = sorted({bit for cell in model.cells.values() for _, bit in bits_of(cell, "input")}
                    - {bit for cell in model.cells.values() for _, bit in bits_of(cell, "output")})
    netnames = {"free": {"hide_name": 0, "bits": inputs, "attributes": {}},
                name: {"hide_name": 0, "bits": bits, "attributes": {}}}
    for index, bit in enumerate(zero_start):
        netnames["monitor%d" % index] = {"hide_name": 0, "bits": [bit], "attributes": {"init": "0"}}
    return {"attributes": {}, "cells": model.cells, "netnames": netnames,
            "ports": {"free": {"direction": "input", "bits": inputs}, name: {"direction": "output", "bits": bits}}}


def sat_broken(model, bad, stem, work, budget):
    """Indices of the bad bits that some state and input set in one model found; [] if none can be set."""
    with open(os.path.join(work, stem + ".json"), "w") as stream:
        json.dump({"modules": {stem: module_with_output(model, "bad", bad)}}, stream)
    script = os.path.join(work, stem + ".ys")
    with open(script, "w") as stream:
        stream.write("read_json %s.json\nopt_clean\nsat -timeout %d -show bad -prove bad %d'b0\n"
                     % (stem, budget, len(bad)))
    status, _ = yosys(script, stem + ".log", work)
    text = open(os.path.join(work, stem + ".log")).read()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return []
    value = re.search(r"^\s*\\bad\s+\S+\s+\S+\s+([01x]+)\s*$", text, re.M)
    if status != 0 or not value or "SAT proof finished - model found: FAIL!" not in text:
        raise CheckError("cannot read the solver's answer (exit %d); see %s/%s.log" % (status, work, stem))
    return [index for index, digit in enumerate(reversed(value[1])) if digit == "1"]


def gate_cells(model):
    """{gated clock bit: (gate cell, clock bit, enable bit, test enable bit)}"""
    gates = {}
    for name, cell in model.cells.items():
        if cell["type"].startswith("ICG"):
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
    return gates


def gates_as_enables(model, run, reset):
    """Each register on a gated clock takes the gate's clock and an enable.

    The enable is run or reset or a free input, one for each gate, which
    takes in every cycle the gate's own enable among its values, as long as
    that enable is high whenever run or reset is (see enables_cover_run).
    """
    gates = gate_cells(model)
    behind, free = {}, {}
    for name, cell in list(model.cells.items()):
        if cell["type"] in FLOP_TYPES and cell["connections"]["CLK"][0] in gates:
            _, clock, _, _ = gates[cell["connections"]["CLK"][0]]
            if clock in gates:
                raise CheckError("%s sits behind two clock gates in a row" % name)
            gate = gates[cell["connections"]["CLK"][0]][0]
            if gate not in free:
                free[gate] = model.gate("$or", [model.gate("$or", [run], [reset])], [model.bit()])
            open_now = free[gate]
            behind[name] = gate
            cell["connections"]["D"] = model.mux(open_now, cell["connections"]["Q"], cell["connections"]["D"])
            cell["connections"]["CLK"] = [clock]
    return behind


def enables_cover_run(netlist, work, budget, wanted):
    """Gates whose enable or test enable can be low while run or reset is high, in some state."""
    model = Model(netlist)
    run, reset = netlist.net(RUN)[0], netlist.net(RESET)[0]
    cut(model, [run, reset])
    gates = gate_cells(model)
    names, bad = [], []
    for name, _, enable, test in gates.values():
        if name not in wanted:
            continue
        either = model.gate("$or", [run], [reset])
        bad.append(model.gate("$and", [either], [model.gate("$not", [model.gate("$or", [enable], [test])])]))
        names.append(name)
    model.cells = {name: cell for name, cell in model.cells.items()
                   if cell["type"].startswith("$") and cell["type"] not in FLOP_TYPES}
    for cell in model.cells.values():
        if OTHER_STATE.match(cell["type"]):
            raise CheckError("a %s is left in the logic of the gate enables" % cell["type"])
    if not names:
        raise CheckError("no clock gate is in the stream statement's cone, so nothing was asked of the enables")
    broken = sat_broken(model, bad, "enables", work, budget)
    print("enables: %d clock gates open whenever run or reset is high" % len(names))
    return [names[index] for index in broken]


# =============================================================================
# Statement 1: the stream
# =============================================================================

def stream_statement(netlist, work, seconds):
    model = Model(netlist)
    clock = netlist.net(CLOCK)[0]
    named = {name: netlist.net(name) for name in CUT + [STREAM_VALID, WINDOW_LOAD]}
    cut(model, [bit for name in CUT for bit in named[name]])
    run, reset = named[RUN][0], named[RESET][0]
    behind = gates_as_enables(model, run, reset)
    valid, load = named[STREAM_VALID][0], named[WINDOW_LOAD][0]
    # Valid of the last DEPTH stream cycles, cleared by reset, and whether a
    # reset has been seen since power-up
    history, last = [], valid
    for _ in range(DEPTH):
        cell, q = model.register(clock)
        cell["connections"]["D"] = model.mux(reset, model.mux(run, q, [last]), ["0"])
        history.append(q[0])
        last = q[0]
    cell, q = model.register(clock)
    cell["connections"]["D"] = [model.gate("$or", [reset], q)]
    seen_reset = q[0]
    all_valid = model.gate("$reduce_and", history)
    bad = model.gate("$and", [seen_reset], [model.gate("$and", [load], [model.gate("$not", [all_valid])])])
    frame, used_gates = unreachable(model, netlist, behind, bad, history + [seen_reset], "stream", work, seconds)
    if frame is None:
        return None, used_gates
    return ("a window is latched without %d valid stream cycles before it, %d cycles after power-up"
            % (DEPTH, frame)), used_gates


def unreachable(model, netlist, behind, bad, zero_start, stem, work, seconds):
    """None if the bad bit can never rise, else the first frame in which it can; and the gates in its cone.

    Registers of the other clock become free inputs where the cone reaches
    them, so that a value that crosses may take any value in any cycle. Macros
    and gate cells leave the model, so that their outputs are free. Every
    register but those of zero_start powers up at any value.
    """
    clock = netlist.net(CLOCK)[0]
    needed = cone(model, [bad])
    crossing = [name for name in needed if model.cells[name]["type"] in FLOP_TYPES
                and model.cells[name]["connections"]["CLK"][0] != clock]
    cut(model, [bit for name in crossing for bit in model.cells[name]["connections"]["Q"]])
    needed = cone(model, [bad])
    for name in needed:
        cell = model.cells[name]
        if cell["type"] in FLOP_TYPES and cell["connections"]["CLK"][0] != clock:
            raise CheckError("%s, on another clock, is still in the cone of the %s statement" % (shown_name(name), stem))
        if cell["type"].startswith("$") and OTHER_STATE.match(cell["type"]) and cell["type"] not in FLOP_TYPES:
            raise CheckError("%s is a %s, which the check has no rule for" % (name, cell["type"]))
    model.cells = {name: model.cells[name] for name in needed if model.cells[name]["type"].startswith("$")}
    flops = sum(len(cell["connections"]["Q"]) for cell in model.cells.values() if cell["type"] in FLOP_TYPES)
    used_gates = sorted({behind[name] for name in needed if name in behind})
    gated = sum(name in behind for name in needed)
    boxes = sum(not netlist.cells[name]["type"].startswith("$") for name in needed if name in netlist.cells)
    for old in (stem + ".aig", stem + "_pdr.log"):
        if os.path.exists(os.path.join(work, old)):
            os.remove(os.path.join(work, old))
    with open(os.path.join(work, stem + ".json"), "w") as stream:
        json.dump({"modules": {stem: module_with_output(model, "bad", [bad], zero_start)}}, stream)
    script = os.path.join(work, stem + ".ys")
    with open(script, "w") as stream:
        stream.write("read_json %s.json\nhierarchy -top %s\ntechmap\nopt_clean\ndffunmap\naigmap\n"
                     "opt_clean\nwrite_aiger -zinit -map %s.map %s.aig\n" % (stem, stem, stem, stem))
    status, _ = yosys(script, stem + ".log", work)
    if status != 0 or not os.path.isfile(os.path.join(work, stem + ".aig")):
        raise CheckError("Yosys cannot write the %s model (exit %d); see %s/%s.log" % (stem, status, work, stem))
    log = os.path.join(work, stem + "_pdr.log")
    with open(log, "w") as stream:
        done = subprocess.run(["yosys-abc", "-c", "read_aiger %s.aig; strash; pdr -v -T %d" % (stem, seconds)],
                              cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    print("%s: %d register bits in the cone, %d registers behind %s with run or reset as enable, "
          "%d macro outputs and %d registers of the other clock free"
          % (stem, flops, gated, ", ".join(shown_name(gate) for gate in used_gates) or "no gate", boxes, len(crossing)))
    if done.returncode == 0 and re.search(r"^Property proved", text, re.M):
        return None, used_gates
    found = re.search(r"^Output 0 of miter .* was asserted in frame (\d+)", text, re.M)
    if done.returncode == 0 and found:
        return int(found[1]), used_gates
    raise CheckError("the reachability proof of the %s statement gave no answer within %d s (exit %d); see %s"
                     % (stem, seconds, done.returncode, log))


# =============================================================================
# Statement 2: the taps
# =============================================================================

def reach(netlist, work, budget, sources, guard, stem, own=()):
    """Registers, macro pins and outputs that the source bits reach in a cycle in which guard(model) is low.

    The logic ahead of the sources is copied with other source values, and
    each reader's value in the copy is compared with its own, over cut
    registers and macros. Registers whose outputs are all in own may take the
    sources, as a shift register takes its own stages.
    """
    model = Model(netlist)
    readers = []
    logic = {}
    for name, cell in model.cells.items():
        if cell["type"] in FLOP_TYPES:
            if not set(cell["connections"]["Q"]) <= set(own):
                readers.append((name, cell["connections"]["D"]))
        elif not cell["type"].startswith("$"):
            readers += [("%s pin %s" % (name, port), bits) for port, bits in cell["connections"].items()
                        if cell["port_directions"].get(port) == "input"]
        elif OTHER_STATE.match(cell["type"]):
            raise CheckError("%s is a %s, which the check has no rule for" % (name, cell["type"]))
        else:
            logic[name] = cell
    readers += [("output %s" % port, info["bits"]) for port, info in netlist.module["ports"].items()
                if info["direction"] == "output"]
    renamed = {bit: model.bit() for bit in sources}
    copied, changed = set(), True
    while changed:
        changed = False
        for name, cell in logic.items():
            if name not in copied and any(bit in renamed for _, bit in bits_of(cell, "input")):
                copied.add(name)
                for _, bit in bits_of(cell, "output"):
                    renamed.setdefault(bit, model.bit())
                changed = True
    cells = dict(logic)
    for name in copied:
        cell = logic[name]
        cells["%s$copy" % name] = dict(cell, connections={
            port: [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
            for port, bits in cell["connections"].items()})
    model.cells = cells
    off = model.gate("$not", [guard(model)])
    bad, rows = [], []
    for name, bits in readers:
        if not any(isinstance(bit, int) and bit in renamed for bit in bits):
            continue
        other = [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
        bad.append(model.gate("$and", [off], [model.gate("$ne", bits, other)]))
        rows.append(name)
    if not rows:
        raise CheckError("the %s reach nothing" % stem)
    broken = sat_broken(model, bad, stem, work, budget)
    return rows, [rows[index] for index in broken]


def tap_statement(netlist, work, budget):
    """Places that take the tap registers in a cycle that latches no window."""
    tap_flops = [name for name, cell in netlist.cells.items() if cell["type"] in FLOP_TYPES and TAPS.search(name)]
    if len(tap_flops) != 2:
        raise CheckError("found %d tap registers, not the two of delay_i and delay_q" % len(tap_flops))
    taps = [bit for name in tap_flops for bit in netlist.cells[name]["connections"]["Q"] if isinstance(bit, int)]
    load = netlist.net(WINDOW_LOAD)[0]
    rows, broken = reach(netlist, work, budget, taps, lambda model: load, "taps", own=taps)
    print("taps: %d places take the tap registers" % len(rows))
    return broken


# =============================================================================
# Main
# =============================================================================

def arguments(description):
    """The options of a proof on the whole RTL."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--edit", action="append", nargs=4, default=[], metavar=("FILE", "LINE", "OLD", "NEW"),
                        help="a change to the RTL, for a test of the check: OLD stands once on LINE of FILE")
    parser.add_argument("--seconds", type=int, default=1200, help="time limit of each reachability proof")
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def elaborated(args):
    """The work folder and the elaborated top of the RTL, with the edits made."""
    work = os.path.abspath(args.work)
    edits = [(file, int(line), old, new) for file, line, old, new in args.edit]
    sources = edited_copy(args.rtl, edits, os.path.join(work, "rtl"))
    return work, Netlist(elaborate(sources, TOP, work))


def verdict(name, misses, error, passed):
    """Prints each miss, the error that stopped the check, or the pass; the exit status."""
    for miss in misses:
        print("%s: FAIL %s" % (name, miss))
    if error is not None:
        print("%s: FAIL %s" % (name, error))
    if misses or error is not None:
        return 1
    print("%s: PASS %s" % (name, passed))
    return 0


def main():
    args = arguments("shift-separation windows take valid taps only")
    name = "check-window-taps"
    misses, error = [], None
    try:
        work, netlist = elaborated(args)
        misses += ["register or pin %s takes the taps in a cycle that latches no window" % shown_name(place)
                   for place in tap_statement(netlist, work, 600)]
        miss, used_gates = stream_statement(netlist, work, args.seconds)
        if miss:
            misses.append(miss)
        misses += ["the enable of %s can be low while run or reset is high" % shown_name(gate)
                   for gate in enables_cover_run(netlist, work, 600, used_gates)]
    except CheckError as stop:
        error = stop
    return verdict(name, misses, error, "every window takes %d valid stream cycles before its last tap, and the "
                   "taps are seen only when a window is latched" % DEPTH)


if __name__ == "__main__":
    sys.exit(main())
