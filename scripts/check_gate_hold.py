#!/usr/bin/env python3
# =============================================================================
# check_gate_hold.py
# Proof that closed clock gates hide no register change
# =============================================================================
#
# For each named clock gate of the unit, the check proves on the elaborated
# RTL, for every state and every input, whether reachable or not:
#
#   - each register clocked by the gated clock has a next value equal to its
#     present value whenever the gate's enable and test enable are both low;
#   - each SRAM clocked by the gated clock has its chip enable low then.
#
# It also follows the named signals (--only-enables) through the logic and
# requires that they reach nothing but the enables of the named gates.
#
# Together these show that holding such a signal at 1, which keeps the gates
# open in every cycle, changes no register, SRAM or output from any start
# state, as long as an SRAM keeps its read data through an edge with its chip
# enable low, as the bench's macro models do: a register that the gate would
# have held gets an edge that loads its own value, and an SRAM gets an edge
# that it ignores.
#
# The kit's own SRAM models make the read data unknown after such an edge.
# For them, each --read-guard (or --kit-reads) adds two obligations: the SRAM's
# read data reach no register, macro pin or output unless the guard registers
# are set, and the guard can be set at the next edge only by a read of that
# SRAM, so the read data that are taken are those of a read in both designs.
#
# Every proof is combinational over cut registers, so it needs no invariant
# and ends with a definite answer. The elaboration and the satisfiability
# queries run in Yosys; the script builds the property from the netlist.

import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys

FLOP_TYPES = ("$dff",)
# State that the elaboration is not expected to leave, and that the check has
# no rule for: the script stops on any of it rather than read it as logic.
OTHER_STATE = re.compile(r"^\$(_?(a|s|al)?dff|dffe|dffsr|sdff|aldff|adff|dlatch|adlatch|sr|mem|memrd|memwr|meminit|"
                         r"ff|_DFF|_SDFF|_DLATCH|_SR|_ALDFF|_DFFE|_DFFSR)")
# Kit cells and macros are boxes: declared here with their pins only.
BOXES = """\
(* blackbox *) module ICGx4_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in,
  input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in,
  input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeregfile_32x46(input rclk, input wclk, input ren_in, input [4:0] raddr_in,
  input wen_in, input [4:0] waddr_in, input [45:0] wdata_in, input [45:0] wmask_in,
  output [45:0] rdata_out); endmodule
"""
GATE_PINS = {"clock": "CLK", "enable": "ENA", "test": "SE", "out": "GCLK"}
# The unit and its gates: the history and report gates, and the report's busy,
# which may reach nothing but their enables (mutant 26 of the sign-off draw
# holds it at 1)
TOP = "srs_back_end"
GATES = ["u_history_clock_gate", "u_report_clock_gate"]
ENABLES_ONLY = ["report_busy"]
# The report takes a history bank's read data only while read_pending is set
# and read_bank_last selects that bank (srs_history.sv, the read data mux)
READ_GUARDS = [("u_history.g_bank[%d].u_sram.u_macro" % bank, "u_report.read_pending", "u_history.read_bank_last",
                values) for bank, values in ((0, "0,3"), (1, "1"), (2, "2"))]
# Clock and chip-enable pins of the SRAM boxes
RAM_PINS = {"fakeram_256x128": ("clk", "ce_in"), "fakeram7_256x32": ("clk", "ce_in")}


class CheckError(Exception):
    pass


# =============================================================================
# Elaboration
# =============================================================================

def edited_copy(rtl_dir, edits, folder):
    """The RTL in folder, with each edit (file, line, old, new) applied."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for source in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        shutil.copyfile(source, os.path.join(folder, os.path.basename(source)))
    for file_name, line_number, old, new in edits:
        path = os.path.join(folder, os.path.basename(file_name))
        if not os.path.isfile(path):
            raise CheckError("edit names %s, which the RTL does not have" % file_name)
        with open(path) as text:
            lines = text.readlines()
        if line_number > len(lines) or lines[line_number - 1].count(old) != 1:
            raise CheckError("edit: '%s' is not once on %s line %d" % (old, file_name, line_number))
        lines[line_number - 1] = lines[line_number - 1].replace(old, new)
        with open(path, "w") as text:
            text.writelines(lines)
    return sorted(glob.glob(os.path.join(folder, "*.sv")))


def yosys(script, log, work):
    done = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=work,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return done.returncode, done.stdout


def elaborate(sources, top, work):
    with open(os.path.join(work, "boxes.v"), "w") as stream:
        stream.write(BOXES)
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as stream:
        stream.write("read_verilog -sv -lib boxes.v\n")
        stream.write("read_slang --top %s --single-unit --ignore-assertions %s\n" % (top, " ".join(sources)))
        stream.write("proc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\nwrite_json elaborated.json\n")
    status, output = yosys(script, "elaborate.log", work)
    if status != 0:
        raise CheckError("Yosys cannot elaborate %s (exit %d); see %s/elaborate.log" % (top, status, work))
    with open(os.path.join(work, "elaborated.json")) as stream:
        modules = json.load(stream)["modules"]
    if top not in modules:
        raise CheckError("the elaborated design has no module %s" % top)
    return modules[top]


# =============================================================================
# Netlist
# =============================================================================

def bits_of(cell, direction):
    return [(port, bit) for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == direction for bit in bits if isinstance(bit, int)]


class Netlist:
    def __init__(self, module):
        self.module, self.cells = module, module["cells"]
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bit in bits_of(cell, "input"):
                self.readers[bit].append((name, port))
        self.outputs = {bit for port in module["ports"].values() if port["direction"] == "output"
                        for bit in port["bits"]}
        self.net_bits = {name: net["bits"] for name, net in module["netnames"].items()}

    def net(self, name):
        if name not in self.net_bits:
            raise CheckError("the elaborated design has no signal %s" % name)
        return self.net_bits[name]

    def gate(self, instance):
        """(enable bit, test bit, gated clock bit) of a clock gate wrapper's cell."""
        matches = [name for name, cell in self.cells.items()
                   if name.startswith(instance + ".") and cell["type"].startswith("ICG")]
        if len(matches) != 1:
            raise CheckError("%s holds %d clock gate cells, not one" % (instance, len(matches)))
        pins = self.cells[matches[0]]["connections"]
        found = {role: pins.get(pin, []) for role, pin in GATE_PINS.items()}
        if any(len(bits) != 1 or not isinstance(bits[0], int) for bits in found.values()):
            raise CheckError("%s: a pin of the gate cell is not one signal bit" % matches[0])
        return {role: bits[0] for role, bits in found.items()}

    def fanout_sinks(self, start_bits):
        """Cell pins and output ports that the bits reach through word and gate logic."""
        sinks, seen, ahead = set(), set(), list(start_bits)
        while ahead:
            bit = ahead.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                sinks.add(("output port", bit))
            for name, port in self.readers.get(bit, ()):
                cell = self.cells[name]
                if cell["type"].startswith("$") and cell["type"] not in FLOP_TYPES:
                    ahead += [out for _, out in bits_of(cell, "output")]
                else:
                    sinks.add((name, port))
        return sinks


def shown_name(cell):
    """A register's name as the RTL gives it, without the elaboration's prefix."""
    return cell.replace("$driver$", "")


# =============================================================================
# Property
# =============================================================================

class Builder:
    """Cells added to the cut design: each returns its one-bit output."""

    def __init__(self, netlist, cells):
        self.cells = cells
        # Past every bit that a net or a cell pin of the design uses
        used = [bit for net in netlist.net_bits.values() for bit in net]
        used += [bit for cell in netlist.cells.values() for bits in cell["connections"].values() for bit in bits]
        self.fresh = 1 + max(bit for bit in used if isinstance(bit, int))

    def bit(self):
        self.fresh += 1
        return self.fresh - 1

    def add(self, kind, a, b=None):
        y = self.bit()
        parameters = {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1}
        directions = {"A": "input", "Y": "output"}
        connections = {"A": list(a), "Y": [y]}
        if b is not None:
            parameters.update({"B_SIGNED": 0, "B_WIDTH": len(b)})
            directions["B"] = "input"
            connections["B"] = list(b)
        self.cells["$check%d" % len(self.cells)] = {"type": kind, "parameters": parameters,
                                                    "port_directions": directions, "connections": connections}
        return y


def constant(value, width):
    return ["1" if value >> index & 1 else "0" for index in range(width)]


def property_module(netlist, gates, guards):
    """A combinational module: flops and boxes cut, one 'bad' output bit for each obligation."""
    cells, obligations, consumers = {}, [], []
    gated = {gate["out"]: (name, gate) for name, gate in gates.items()}
    claimed = collections.Counter()
    d_of_q = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in FLOP_TYPES:
            if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
                raise CheckError("%s is clocked on the falling edge, and the check has no rule for it" % name)
            clock = cell["connections"]["CLK"][0]
            d_of_q.update(zip(cell["connections"]["Q"], cell["connections"]["D"]))
            consumers.append((name, "D", cell["connections"]["D"]))
            if clock in gated:
                obligations.append(("register", name, gated[clock], cell["connections"]["D"], cell["connections"]["Q"]))
                claimed[clock] += 1
        elif not kind.startswith("$"):
            consumers += [(name, port, bits) for port, bits in cell["connections"].items()
                          if cell["port_directions"].get(port) == "input"]
            for port, bit in bits_of(cell, "input"):
                if bit in gated:
                    if kind in RAM_PINS and port == RAM_PINS[kind][0]:
                        enable = cell["connections"][RAM_PINS[kind][1]]
                        obligations.append(("sram", name, gated[bit], enable, ["0"] * len(enable)))
                        claimed[bit] += 1
                    else:
                        raise CheckError("%s pin %s takes a gated clock, and the check has no rule for it" % (name, port))
        elif OTHER_STATE.match(kind):
            raise CheckError("%s is a %s, which the check has no rule for" % (name, kind))
        else:
            for port, bit in bits_of(cell, "input"):
                if bit in gated:
                    raise CheckError("%s (%s) reads a gated clock as logic" % (name, kind))
            cells[name] = cell
    consumers += [("output port", port_name, port["bits"]) for port_name, port in netlist.module["ports"].items()
                  if port["direction"] == "output"]
    for clock, (name, _) in gated.items():
        if clock in netlist.outputs:
            raise CheckError("the gated clock of %s leaves the unit" % name)
        if not claimed[clock]:
            raise CheckError("no register or SRAM takes the gated clock of %s" % name)
    build = Builder(netlist, cells)
    logic = dict(cells)
    bad_bits, rows = [], []
    closed = {}
    for clock, (name, gate) in gated.items():
        closed[clock] = build.add("$not", [build.add("$or", [gate["enable"]], [gate["test"]])])
    for kind, name, (gate_name, gate), now, held in obligations:
        bad_bits.append(build.add("$and", [closed[gate["out"]]], [build.add("$ne", now, held)]))
        rows.append((kind, name, gate_name))
    for macro, valid, select, value in guards:
        bad, shown = read_guard(netlist, logic, build, consumers, d_of_q, macro, valid, select, value)
        bad_bits += bad
        rows += shown
    inputs = sorted({bit for cell in cells.values() for _, bit in bits_of(cell, "input")}
                    - {bit for cell in cells.values() for _, bit in bits_of(cell, "output")})
    ports = {"free": {"direction": "input", "bits": inputs},
             "bad": {"direction": "output", "bits": bad_bits}}
    netnames = {"free": {"hide_name": 0, "bits": inputs, "attributes": {}},
                "bad": {"hide_name": 0, "bits": bad_bits, "attributes": {}}}
    module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}
    return module, rows


def read_guard(netlist, logic, build, consumers, d_of_q, macro, valid, select, value):
    """Obligations that an SRAM's read data matter only in the cycle after a read of it.

    The guard is valid && (select is one of the values), two registers of the unit. The
    read data may reach a register, a macro pin or an output only while the
    guard is high, and the guard may rise only after an edge with the SRAM's
    chip enable high, which leaves read data in the kit's model too.
    """
    cell = netlist.cells.get(macro)
    if cell is None or cell["type"] not in RAM_PINS:
        raise CheckError("%s is not an SRAM that the check knows" % macro)
    read = [bit for _, bit in bits_of(cell, "output")]
    enable = cell["connections"][RAM_PINS[cell["type"]][1]]
    guard_q = [netlist.net(valid), netlist.net(select)]
    shown_guard = "%s && %s in {%s}" % (valid, select, ", ".join(map(str, value)))
    if len(guard_q[0]) != 1 or any(bit not in d_of_q for bits in guard_q for bit in bits):
        raise CheckError("the guard of %s needs a one-bit register and a register, not %s and %s" % (macro, valid, select))
    # A copy of the logic ahead of the read data, with other read data
    renamed = {bit: build.bit() for bit in read}
    copied = set()
    changed = True
    while changed:
        changed = False
        for name, other in logic.items():
            if name in copied or not any(bit in renamed for _, bit in bits_of(other, "input")):
                continue
            copied.add(name)
            for _, bit in bits_of(other, "output"):
                renamed.setdefault(bit, build.bit())
            changed = True
    for name, other in logic.items():
        if name in copied:
            connections = {port: [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
                           for port, bits in other["connections"].items()}
            build.cells["%s$copy%d" % (name, len(build.cells))] = dict(other, connections=connections)
    def selected(bits):
        return build.add("$reduce_or", [build.add("$eq", bits, constant(one, len(bits))) for one in value])

    guard = build.add("$and", guard_q[0], [selected(guard_q[1])])
    off = build.add("$not", [guard])
    bad, rows = [], []
    reached = 0
    for owner, port, bits in consumers:
        if owner == macro or not any(isinstance(bit, int) and bit in renamed for bit in bits):
            continue
        reached += 1
        other = [renamed.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
        bad.append(build.add("$and", [off], [build.add("$ne", bits, other)]))
        rows.append(("read", "%s pin %s" % (owner, port) if owner != "output port" else "output %s" % port,
                     shown_guard))
    if not reached:
        raise CheckError("the read data of %s reach nothing" % macro)
    # The guard at the next edge, from the registers' next values
    next_guard = build.add("$and", [d_of_q[guard_q[0][0]]], [selected([d_of_q[bit] for bit in guard_q[1]])])
    bad.append(build.add("$and", [next_guard], [build.add("$not", enable)]))
    rows.append(("rise", macro, shown_guard))
    return bad, rows


# =============================================================================
# Satisfiability
# =============================================================================

def prove(module, rows, work, budget):
    """Indices of the obligations that some state and input break; [] if none can."""
    with open(os.path.join(work, "property.json"), "w") as stream:
        json.dump({"modules": {"gate_hold": module}}, stream)
    broken, left = [], list(range(len(rows)))
    for turn in range(len(rows) + 1):
        # Obligations already shown broken are left out, so that each query
        # finds a new one or shows that none is left.
        script = os.path.join(work, "sat%d.ys" % turn)
        with open(script, "w") as stream:
            stream.write("read_json property.json\nopt_clean\n")
            stream.write("sat -timeout %d -show bad %s\n"
                         % (budget, " ".join("-prove bad[%d] 1'b0" % index for index in left)))
        log = "sat%d.log" % turn
        status, output = yosys(script, log, work)
        text = open(os.path.join(work, log)).read()
        if "Interrupted SAT solver: TIMEOUT" in text:
            raise CheckError("the solver reached its time-out of %d s; see %s/%s" % (budget, work, log))
        if "SAT proof finished - no model found: SUCCESS!" in text:
            return broken
        value = re.search(r"^\s*\\bad\s+\S+\s+\S+\s+([01x]+)\s*$", text, re.M)
        if status != 0 or not value or "SAT proof finished - model found: FAIL!" not in text:
            raise CheckError("cannot read the solver's answer (exit %d); see %s/%s" % (status, work, log))
        # The value is printed most significant bit first.
        found = [index for index, digit in enumerate(reversed(value[1])) if digit == "1" and index in left]
        if not found:
            raise CheckError("the solver's counterexample breaks no listed obligation; see %s/%s" % (work, log))
        broken += found
        left = [index for index in left if index not in found]
        if not left:
            return broken
    raise CheckError("the queries did not end")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="registers behind closed clock gates hold their values")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--gate", action="append", help="a clock gate wrapper instance (default: %s)" % " ".join(GATES))
    parser.add_argument("--only-enables", action="append",
                        help="a signal that may reach nothing but the named gates' enables (default, without --gate: %s)"
                        % " ".join(ENABLES_ONLY))
    parser.add_argument("--read-guard", action="append", nargs=4, metavar=("SRAM", "VALID", "SELECT", "VALUES"),
                        help="the registers that mark the cycle after a read of SRAM: VALID && SELECT in VALUES "
                        "(comma-separated)")
    parser.add_argument("--kit-reads", action="store_true",
                        help="add the read guards of the three history banks, for SRAMs whose read data are "
                        "unknown after an edge with the chip enable low")
    parser.add_argument("--edit", action="append", nargs=4, default=[], metavar=("FILE", "LINE", "OLD", "NEW"),
                        help="a change to the RTL, for a test of the check: OLD stands once on LINE of FILE")
    parser.add_argument("--budget", type=int, default=600, help="seconds for each solver query")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not args.gate:
        args.gate = GATES
        args.only_enables = args.only_enables or ENABLES_ONLY
    args.only_enables = args.only_enables or []
    guards = [(sram, valid, select, [int(word) for word in values.split(",")])
              for sram, valid, select, values in (args.read_guard or []) + (READ_GUARDS if args.kit_reads else [])]

    name = "check-gate-hold"
    try:
        work = os.path.abspath(args.work)
        edits = [(file, int(line), old, new) for file, line, old, new in args.edit]
        sources = edited_copy(args.rtl, edits, os.path.join(work, "rtl"))
        netlist = Netlist(elaborate(sources, args.top, work))
        gates = {instance: netlist.gate(instance) for instance in args.gate}
        enable_pins = {(cell, "ENA") for cell, cell_data in netlist.cells.items()
                       if cell_data["type"].startswith("ICG") and any(cell.startswith(g + ".") for g in args.gate)}
        stray = []
        for signal in args.only_enables:
            sinks = netlist.fanout_sinks([bit for bit in netlist.net(signal) if isinstance(bit, int)])
            if not sinks:
                raise CheckError("%s reaches nothing" % signal)
            outside = ["%s reaches %s pin %s" % (signal, shown_name(sink[0]), sink[1])
                       for sink in sorted(sinks, key=str) if sink not in enable_pins]
            if not outside:
                print("%s: reaches only %s" % (signal, ", ".join("%s pin %s" % sink for sink in sorted(sinks))))
            stray += outside
        module, rows = property_module(netlist, gates, guards)
        counts = collections.Counter((gate, kind) for kind, _, gate in rows)
        words = {"register": "registers held while closed", "sram": "SRAMs unselected while closed",
                 "read": "places that take the read data only while it is high", "rise": "SRAM read before it rises"}
        for (gate, kind), count in sorted(counts.items()):
            print("%s: %d %s" % (gate, count, words[kind]))
        broken = prove(module, rows, work, args.budget)
    except CheckError as error:
        print("%s: FAIL %s" % (name, error))
        return 1
    for line in stray[:8]:
        print("%s: FAIL %s" % (name, line))
    if stray[8:]:
        print("%s: FAIL and %d more places that the signals reach" % (name, len(stray) - 8))
    for index in broken:
        kind, cell, gate = rows[index]
        if kind == "read":
            print("%s: FAIL read data reach %s while %s is low" % (name, shown_name(cell), gate))
        elif kind == "rise":
            print("%s: FAIL %s can rise without a read of %s" % (name, gate, cell))
        else:
            print("%s: FAIL %s" % (name, (("SRAM %s is selected" if kind == "sram" else "register %s changes")
                                            % shown_name(cell)) + " while %s is closed" % gate))
    if stray or broken:
        return 1
    print("%s: PASS %d obligations of %s and %d read guards, in every state"
          % (name, len(rows), " and ".join(args.gate), len(guards)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
