#!/usr/bin/env python3
# =============================================================================
# check_delay_writes.py
# Proof that extra writes to the first IFFT stage's delay memory are unseen
# =============================================================================
#
# The first IFFT stage writes its delay memory (a 32x46 register file) only
# for the words that a later read takes (srs_ifft_first_stage.sv,
# write_enable). A design that writes it in every edge of its clock instead
# (mutant 25 of the sign-off draw) stores other words too. The check proves
# that those words are never seen, for the project's model of the macro, in
# which a write replaces the word and a read at the edge of a write returns
# the old word.
#
# The model is that of the clk domain in check_window_taps.py, with the
# stream's own run: the reset is a free input, and so are the corner turn's
# configuration and ingress inputs; registers power up at any value; a
# register of the ring
# clock that the statements reach is free; and a register behind a clock gate
# loads when run, reset or that gate's free input is high, which is sound as
# each such gate is open whenever run or reset is high (proved here too). The
# reset is held for the first two cycles, and the statements are claimed
# from the third cycle on, for the two designs started in one state at the
# end of that reset, with delay memories that may differ anywhere.
#
# The memory leaves the model, and monitor registers take its place: for
# each word, the valid bit that the original stores, whether the other design
# has written it since the original last did (the word is then "dirty"), and
# the valid bit that the other design wrote then. Reads of these, at the
# memory's own edges, give the valid bit that the design reads and whether
# the word read is dirty. Property-directed reachability in ABC then proves
# that, from the third cycle on, none of these happens:
#
#   - the valid bit that the output takes differs between the two designs;
#   - a valid sample of the second half takes a dirty word for its butterfly;
#   - the output registers load a dirty word.
#
# Two combinational proofs in Yosys complete the argument: the memory's data
# bits reach registers only in the cycles of a valid butterfly or an output
# load, and its valid bit reaches only the output valid. Every register of
# the two designs then holds the same value in every cycle, and their memories
# differ only in dirty words.

import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gate_hold import CheckError, shown_name
from check_window_taps import (CLOCK, Model, RESET, RUN, arguments, constant_bits, cut, elaborated,
                               enables_cover_run, gates_as_enables, reach, unreachable, verdict)

STAGE = "u_ifft.u_stage1."
MEMORY = STAGE + "u_delay.u_macro"
WORDS = 32
VALID_BIT = 45
# Inputs of the corner turn from the configuration and the ingress, free in
# the model together with the reset. Run stays the corner turn's own, since a
# frame's valid is set only where run lets a frame start.
FREE = [RESET] + ["u_corner_turn." + name for name in (
    "comb_mapped", "pending_comb", "cfg_hold", "wr_valid", "wr_half", "wr_addr", "wr_data",
    "wr_region_end", "wr_region_ok", "wr_region_hop")]


def one(netlist, name, width=1):
    bits = netlist.net(name)
    if len(bits) != width:
        raise CheckError("%s has %d bits, not %d" % (name, len(bits), width))
    return bits if width > 1 else bits[0]


# =============================================================================
# The memory statement
# =============================================================================

def memory_statement(netlist, work, seconds):
    model = Model(netlist)
    cell = model.cells.get(MEMORY)
    if cell is None or cell["type"] != "fakeregfile_32x46":
        raise CheckError("%s is not the 32x46 register file" % MEMORY)
    pins = cell["connections"]
    if pins["rclk"] != pins["wclk"] or pins["ren_in"] != ["1"] or any(bit != "1" for bit in pins["wmask_in"]):
        raise CheckError("the delay memory is not read in every edge of its write clock with all write bits on")
    memory_clock = pins["wclk"][0]
    write, address, read_address = pins["wen_in"][0], pins["waddr_in"], pins["raddr_in"]
    stored_valid, read_valid = pins["wdata_in"][VALID_BIT], pins["rdata_out"][VALID_BIT]
    if write != one(netlist, STAGE + "write_enable"):
        raise CheckError("the memory's write enable is not the stage's write_enable")
    del model.cells[MEMORY]
    cut(model, [bit for name in FREE for bit in netlist.net(name)])
    run, reset = one(netlist, RUN), one(netlist, RESET)
    clock = one(netlist, CLOCK)

    # The reset is held in the first two cycles.
    count_cell, count = model.register(clock, 2)
    settled = model.gate("$eq", count, constant_bits(2, 2))
    count_cell["connections"]["D"] = model.mux(settled, model.increment(count), constant_bits(2, 2))
    model.drive(reset, "$or", [model.bit()], [model.gate("$not", [settled])])

    # Monitor words, at the memory's edges
    columns = {}
    for name in ("valid", "dirty", "other_valid"):
        columns[name] = model.register(memory_clock, WORDS)
    other_writes = model.gate("$not", [write])
    next_bits = {name: [] for name in columns}
    for word in range(WORDS):
        hit = model.gate("$eq", address, constant_bits(word, 5))
        ours = model.gate("$and", [hit], [write])
        theirs = model.gate("$and", [hit], [other_writes])
        valid, dirty, other_valid = (columns[name][1][word] for name in ("valid", "dirty", "other_valid"))
        next_bits["valid"].append(model.mux(ours, [valid], [stored_valid])[0])
        next_bits["dirty"].append(model.mux(ours, model.mux(theirs, [dirty], ["1"]), ["0"])[0])
        next_bits["other_valid"].append(model.mux(theirs, [other_valid], [stored_valid])[0])
    for name, (cell, _) in columns.items():
        cell["connections"]["D"] = next_bits[name]
    # Reads: the design's read valid bit is the original's word
    read = {}
    for name in columns:
        picked = model.gate("$shr", columns[name][1], read_address)
        if name == "valid":
            model.register_to(memory_clock, [picked], [read_valid])
            read[name] = read_valid
        else:
            read[name] = model.register_with(memory_clock, [picked])[0]
    behind = gates_as_enables(model, run, reset)

    upper = one(netlist, STAGE + "sample_index", 6)[5]
    lower = model.gate("$not", [upper])
    sample_valid = one(netlist, STAGE + "sample_valid")
    filled = one(netlist, STAGE + "filled")
    load = one(netlist, STAGE + "out_load")
    running = model.gate("$and", [run], [model.gate("$not", [reset])])
    misses = {
        "the output valid differs": model.all_of([running, lower, filled, read["dirty"],
                                                  model.gate("$ne", [read["other_valid"]], [read["valid"]])]),
        "a valid butterfly takes a dirty word": model.all_of([run, sample_valid, upper, read["dirty"]]),
        "an output load takes a dirty word": model.all_of([load, read["dirty"]]),
    }
    # The statements go to the prover side by side, one process each.
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(len(misses)) as pool:
        for index, (text, bit) in enumerate(misses.items()):
            bad = model.gate("$and", [settled], [bit])
            jobs[text] = pool.submit(unreachable, model.copy(), netlist, behind, bad, [count[0], count[1]],
                                     "memory%d" % index, work, seconds)
        return {text: job.result() for text, job in jobs.items()}


# =============================================================================
# Main
# =============================================================================

def main():
    args = arguments("extra writes to the first IFFT stage's delay memory are unseen")
    name = "check-delay-writes"
    misses, error = [], None
    try:
        work, netlist = elaborated(args)
        memory = netlist.cells.get(MEMORY)
        if memory is None:
            raise CheckError("the design has no %s" % MEMORY)
        pins = memory["connections"]
        upper = netlist.net(STAGE + "sample_index")[5]

        def data_guard(model):
            butterfly = model.all_of([netlist.net(RUN)[0], netlist.net(STAGE + "sample_valid")[0], upper])
            return model.gate("$or", [butterfly], [netlist.net(STAGE + "out_load")[0]])

        def valid_guard(model):
            return model.all_of([netlist.net(RUN)[0], model.gate("$not", [netlist.net(RESET)[0]]),
                                 model.gate("$not", [upper])])

        rows, broken = reach(netlist, work, 600, [bit for at, bit in enumerate(pins["rdata_out"]) if at != VALID_BIT],
                             data_guard, "memory_data")
        print("memory data: reach %d places" % len(rows))
        misses += ["the memory's data reach %s in a cycle without a valid butterfly or an output load" % shown_name(place)
                   for place in broken]
        rows, broken = reach(netlist, work, 600, [pins["rdata_out"][VALID_BIT]], valid_guard, "memory_valid")
        print("memory valid: reaches %s" % ", ".join(rows))
        misses += ["the memory's valid bit reaches %s outside a running lower-half cycle" % shown_name(place) for place in broken]
        if misses:
            print("%s: not run: the memory statements, since the statements above failed" % name)
        else:
            used = set()
            for text, (frame, gates) in memory_statement(netlist, work, args.seconds).items():
                used.update(gates)
                if frame is not None:
                    misses.append("%s, %d cycles after power-up" % (text, frame))
            misses += ["the enable of %s can be low while run or reset is high" % shown_name(gate)
                       for gate in enables_cover_run(netlist, work, 600, sorted(used))]
    except CheckError as stop:
        error = stop
    return verdict(name, misses, error,
                   "the words that only the other design writes are never seen, from the third cycle of a reset on")


if __name__ == "__main__":
    sys.exit(main())
