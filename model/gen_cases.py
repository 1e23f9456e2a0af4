#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Testbench scripts and expected reports from the model
# =============================================================================

import cmath
import copy
import math
import os
import random
import sys

from srs_model import (Block, Config, Region, REG_BASE_SEQ, REG_BSEQ_I, REG_CONTROL,
                       REG_DROP_BSEQ_BUSY, REG_DROP_BSEQ_MAPPED, REG_DROP_REGIONS,
                       REG_DROP_SHADOW, REG_HOP_COUNT, REG_PORT_MAP, REG_REGIONS_READ,
                       REG_REPORTS_SENT, REG_SHIFTS, REG_STATUS, REGION_BEATS, WINDOWS)

# =============================================================================
# Script operations
# =============================================================================

OP_END          = 0x00
OP_WAIT_CLK     = 0x01
OP_WAIT_RING    = 0x02
OP_RING         = 0x03
OP_RING_SYNC    = 0x04
OP_POLL         = 0x05
OP_READ_CHECK   = 0x06
OP_REGION       = 0x07
OP_WAIT_INGRESS = 0x08
OP_PACE         = 0x09
OP_EGRESS       = 0x0A
OP_EXPECT       = 0x0B
OP_DRAIN        = 0x0C
OP_COLLECT      = 0x0D
OP_ALT_CHECK    = 0x0E
OP_PREFIX_CHECK = 0x0F
OP_ALT_ITEM     = 0x10
OP_RESET        = 0x11
OP_MARK_TLAST   = 0x12
OP_WAIT_TLAST   = 0x13
OP_MEASURE      = 0x14
OP_FIGURE       = 0x15
OP_STALL        = 0x16
OP_WATCHDOG     = 0x17
OP_NOTE         = 0x18
OP_RESET_WAIT   = 0x19
OP_RING_BURST   = 0x1A
OP_RESET_HOLD   = 0x1B
OP_RESET_AT     = 0x1C
OP_READ_GROUP   = 0x1D

RESET_COMPUTE = 1
RESET_RING    = 2
RESET_BOTH    = 3

# Reset anchors: the edge that samples the next ring word, the first clk edge
# after it, or the clk edge that took the last beat of a region. A pin falls
# a fixed phase after an edge of the anchor's clock, clear of both clocks.
ANCHOR_RING   = 0
ANCHOR_CLK    = 8
ANCHOR_TLAST  = 16
RING_PHASE_PS = 3700
CLK_PHASE_PS  = 300

REGION_CYCLES = 2048
CLK_PS        = 941
RING_PS       = 10000

MODEL = object()

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# =============================================================================
# Stimulus
# =============================================================================

def clip16(value):
    return max(-32768, min(32767, value))


def base_words(rng):
    words = []
    for _ in range(60):
        amplitude = rng.uniform(20000, 32000)
        phase = rng.uniform(0, 2 * math.pi)
        words.append((clip16(round(amplitude * math.cos(phase))),
                      clip16(round(amplitude * math.sin(phase)))))
    return words


def channel_region(rng, base_sequence, hop, gain=12000.0, noise=300.0):
    """Each antenna and comb sees one to four delay taps plus noise."""
    res = [[(0, 0)] * 8 for _ in range(240)]
    for comb in range(4):
        for antenna in range(8):
            taps = [(rng.randrange(64), complex(rng.gauss(0, 1), rng.gauss(0, 1)) * gain / math.sqrt(2))
                    for _ in range(rng.randint(1, 4))]
            for m in range(60):
                word = base_sequence[64 * comb + m]
                x = complex(*word) / 32768 if word is not None else 1.0
                response = sum(g * cmath.exp(-2j * math.pi * m * tau / 64) for tau, g in taps)
                y = response * x + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                res[4 * m + comb][antenna] = (clip16(round(y.real)), clip16(round(y.imag)))
    return Region(res, hop)


def full_scale_region(rng, hop, mode):
    res = [[(0, 0)] * 8 for _ in range(240)]
    for n in range(240):
        for antenna in range(8):
            if mode == "constant":
                res[n][antenna] = (-32768, -32768)
            else:
                res[n][antenna] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    return Region(res, hop)


def malformed(region, beats=REGION_BEATS, hop=None, tuser_tail=None):
    return Region(region.res, region.hop if hop is None else hop, beats, tuser_tail)


# =============================================================================
# Configurations
# =============================================================================

def config_from(entries, hop_counts, sb_shift=9, wb_shift=3):
    """entries: {(comb, window): port}; hop_counts: {port: n}."""
    config = Config()
    for (comb, window), port in entries.items():
        config.port_map[WINDOWS * comb + window] = 0x40 | port
    for port, count in hop_counts.items():
        config.hop_count[port] = count
    config.sb_shift = sb_shift
    config.wb_shift = wb_shift
    return config


def full_config(sb_shift=9, wb_shift=3, hop_rule=None):
    entries = {}
    counts = {}
    for entry in range(48):
        port = 1 + (entry * 29) % 48
        entries[(entry // WINDOWS, entry % WINDOWS)] = port
        counts[port] = hop_rule(port) if hop_rule else 1 + (port * 5) % 12
    return config_from(entries, counts, sb_shift, wb_shift)


def comb_config(comb, ports, counts=None, sb_shift=9, wb_shift=3):
    entries = {(comb, w): ports[w] for w in range(WINDOWS)}
    hop_counts = {port: (counts[i] if counts else 1) for i, port in enumerate(ports)}
    return config_from(entries, hop_counts, sb_shift, wb_shift)


# =============================================================================
# Scenario
# =============================================================================

class Scenario:
    def __init__(self, name, seed, watchdog_us):
        self.name = name
        self.block = Block()
        self.rng = random.Random(seed)
        self.ops = []
        self.stimulus = []
        self.stimulus_index = {}
        self.expected = []
        self.expected_index = {}
        self.counters_known = True
        self.op(OP_WATCHDOG, watchdog_us)

    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFFFFFFFFFF))

    # -------------------------------------------------------------------------
    # Ring
    # -------------------------------------------------------------------------

    def write(self, address, data, lost=False, node_count=0, echo=True):
        """A write; a lost one changes nothing, and one without echo has its
        response dropped by a reset that starts right after it."""
        data &= 0xFFFF
        if not lost and node_count == 0:
            self.block.ring_write(address, data)
        word = (node_count << 28) | (1 << 27) | (address << 16) | data
        if node_count == 0:
            reply = (1 << 31) | (1 << 27) | (address << 16) | data
        else:
            reply = word - (1 << 28)
        self.op(OP_RING, 1 if echo and not lost else 0, word, reply | (0xFFFFFFFF << 32))

    def read(self, address, value=MODEL):
        """Reads a register and checks it against the model; None leaves data unchecked."""
        if value is MODEL:
            value = self.block.ring_read(address)
        junk = self.rng.randrange(0x10000)
        word = (address << 16) | junk
        reply = (1 << 31) | (address << 16) | (value or 0)
        mask = 0xFFFF0000 | (0xFFFF if value is not None else 0)
        self.op(OP_RING, 1, word, reply | (mask << 32))

    def burst(self, address, data, count):
        """The same register write, count times, one a ring cycle."""
        data &= 0xFFFF
        for _ in range(count):
            self.block.ring_write(address, data)
        word = (1 << 27) | (address << 16) | data
        reply = (1 << 31) | word
        self.op(OP_RING_BURST, count, word, reply | (0xFFFFFFFF << 32))

    def raw(self, word, reply=None):
        if reply is None:
            self.op(OP_RING, 0, word, 0)
        else:
            self.op(OP_RING, 1, word, reply | (0xFFFFFFFF << 32))

    def sync(self):
        self.op(OP_RING_SYNC)

    def poll(self, address, value, mask, tries=400):
        self.op(OP_POLL, address, (mask << 16) | value, tries)

    def read_check(self, address, first, second, mask=0xFFFF):
        self.op(OP_READ_CHECK, address, (second << 16) | first, mask)

    def read_group(self, checks):
        """Registers that must all read their first value, or all their second."""
        self.op(OP_READ_GROUP, 1)
        for address, first, second in checks:
            self.read_check(address, first, second)
        self.op(OP_READ_GROUP, 0)

    def wait_clk(self, cycles):
        self.op(OP_WAIT_CLK, cycles)

    def wait_ring(self, cycles):
        self.op(OP_WAIT_RING, cycles)

    def note(self, step):
        self.op(OP_NOTE, step)

    # -------------------------------------------------------------------------
    # Configuration
    # -------------------------------------------------------------------------

    def load_shadow(self, config):
        shadow = self.block.shadow
        for entry in range(48):
            if shadow.port_map[entry] != config.port_map[entry]:
                self.write(REG_PORT_MAP + entry, config.port_map[entry])
        for port in range(64):
            if shadow.hop_count[port] != config.hop_count[port]:
                self.write(REG_HOP_COUNT + port, config.hop_count[port])
        if shadow.shifts_word() != config.shifts_word():
            self.write(REG_SHIFTS, config.shifts_word())

    def commit(self, config=None):
        if config is not None:
            self.load_shadow(config)
        self.write(REG_CONTROL, 1)
        self.poll(REG_STATUS, 0x2, 0x3)
        self.block.apply_commit()

    def snapshot(self, check=True):
        self.write(REG_CONTROL, 2)
        self.poll(REG_STATUS, 0x8, 0xC)
        self.block.apply_snapshot()
        if check:
            for address in (REG_DROP_BSEQ_MAPPED, REG_DROP_REGIONS, REG_REGIONS_READ, REG_REPORTS_SENT):
                if self.counters_known:
                    self.read(address)
                else:
                    self.read(address, None)
                    self.block.snapshot_known = False
            self.sync()

    def load_base_sequence(self, comb, words, skip=()):
        for m, (word_i, word_q) in enumerate(words):
            if m in skip:
                continue
            if self.block.bseq_i != word_i & 0xFFFF:
                self.write(REG_BSEQ_I, word_i)
            self.write(REG_BASE_SEQ + 64 * comb + m, word_q)
            self.poll(REG_STATUS, 0, 0x10)
            self.block.apply_bseq()

    def setup(self, combs, config, sequences=None):
        self.sequences = sequences or {}
        for comb in combs:
            words = self.sequences.get(comb) or base_words(self.rng)
            self.sequences[comb] = words
            self.load_base_sequence(comb, words)
        self.commit(config)
        self.sync()

    # -------------------------------------------------------------------------
    # Traffic
    # -------------------------------------------------------------------------

    def place(self, region):
        # The region is kept with its place, so that its id is never reused.
        key = id(region)
        if key not in self.stimulus_index:
            start = len(self.stimulus)
            self.stimulus.extend(region.stimulus())
            self.stimulus_index[key] = (region, start, region.beats)
        return self.stimulus_index[key][1:]

    def send(self, region, read=True):
        start, count = self.place(region)
        self.op(OP_REGION, start, count)
        accepted = self.block.ingress(region)
        if accepted and read:
            return self.read_region(region)
        return []

    def read_region(self, region):
        reports = self.block.read_region(region)
        self.expect(reports)
        return reports

    def add_expected(self, reports):
        key = tuple(tuple(report.beats) for report in reports)
        if key in self.expected_index:
            return self.expected_index[key]
        start = len(self.expected)
        for report in reports:
            for index, (data, mask) in enumerate(report.beats):
                self.expected.append((data, mask, index == len(report.beats) - 1))
        self.expected_index[key] = (start, len(self.expected) - start)
        return self.expected_index[key]

    def expect(self, reports):
        if reports:
            start, count = self.add_expected(reports)
            self.op(OP_EXPECT, start, count)

    def drain(self, timeout=40000, quiet=2 * REGION_CYCLES + 500):
        """Waits for the expected reports and for the read side to empty."""
        self.op(OP_WAIT_INGRESS, 60000)
        self.op(OP_DRAIN, timeout, quiet)

    def wait_ingress(self, timeout=60000):
        self.op(OP_WAIT_INGRESS, timeout)

    def pace(self, cycles, gap=0):
        self.op(OP_PACE, cycles, gap)

    def egress(self, mode, level=0):
        self.op(OP_EGRESS, mode, level)

    def alternatives(self, outcomes, quiet):
        self.op(OP_ALT_CHECK, len(outcomes), quiet)
        for reports in outcomes:
            start, count = self.add_expected(reports)
            self.op(OP_ALT_ITEM, start, count)

    def hold_compute_reset(self, low):
        """Pulls rst_n low and leaves it there, or releases it and waits for the end."""
        self.op(OP_RESET_HOLD, 1 if low else 0)

    def reset(self, kind, delay_ps, offset_ps=0, compute_cycles=8, ring_cycles=8, wait=True):
        kind |= 0 if wait else 4
        shape = (offset_ps & 0xFFFFFFFF) | (compute_cycles << 32) | (ring_cycles << 48)
        self.op(OP_RESET, kind, delay_ps, shape)

    def reset_at(self, kind, first, anchor=ANCHOR_RING, region=1):
        """Pulls the pins at their minimum lengths, so that the domain is in
        reset from edge `first` of the anchor's clock on (edge 0 is the
        anchor). OP_RESET_WAIT ends it."""
        if anchor == ANCHOR_RING:
            offset = (first - 2) * RING_PS + RING_PHASE_PS
        else:
            offset = (first - 2) * CLK_PS + CLK_PHASE_PS
        selector = anchor | (region << 8 if anchor == ANCHOR_TLAST else 0)
        self.op(OP_RESET_AT, kind | selector, offset, (8 << 32) | (8 << 48))

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def write_files(self):
        self.op(OP_END)
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// Generated by model/gen_cases.py for run %s; do not edit.\n" % self.name
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            handle.write(header)
            for code, a, b, c in self.ops:
                handle.write("%02x%06x%08x%016x\n" % (code, a, b, c))
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write(header)
            for data, tuser, tlast in self.stimulus:
                handle.write("%018x\n" % ((int(tlast) << 68) | (tuser << 64) | data))
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.write(header)
            for data, mask, last in self.expected:
                handle.write("%034x\n" % ((int(last) << 128) | (mask << 64) | data))
        assert len(self.ops) < 32768 and len(self.stimulus) < 65536 and len(self.expected) < 16384
        assert self.block.accumulator_saturations == 0
        print("%-14s %6d steps %6d beats in %6d beats out  peak sum %.4f of 2^40" % (
            self.name, len(self.ops), len(self.stimulus), len(self.expected),
            self.block.max_accumulator / 2.0 ** 40))


# =============================================================================
# Runs
# =============================================================================

def run_workload():
    s = Scenario("workload", 1, 400)
    config = full_config()
    s.setup([0, 1, 2, 3], config)
    s.egress(0)

    # throughput, regions back to back
    s.note(1)
    s.pace(0)
    s.op(OP_MARK_TLAST)
    for hop in range(12):
        s.send(channel_region(s.rng, s.block.base_sequence, hop))
    s.op(OP_WAIT_TLAST, 12, 0, 60000)
    s.op(OP_MEASURE, 3, 12, REGION_CYCLES)
    s.drain()

    # power window, one region offered every 2,048 cycles
    s.note(2)
    s.pace(REGION_CYCLES)
    s.op(OP_FIGURE, 0)
    for hop in range(8):
        s.send(channel_region(s.rng, s.block.base_sequence, hop))
    s.wait_ingress()
    s.wait_clk(REGION_CYCLES - REGION_BEATS)
    s.op(OP_FIGURE, 1)
    s.drain()
    s.snapshot()
    return s


def run_idle():
    s = Scenario("idle", 2, 100)
    config = full_config()
    s.setup([], config)
    s.egress(0)

    # power window without traffic
    s.note(1)
    s.op(OP_FIGURE, 0)
    s.wait_clk(8 * REGION_CYCLES)
    s.op(OP_FIGURE, 1)
    s.drain(quiet=10)
    s.snapshot()
    return s


def run_quarter():
    s = Scenario("quarter", 3, 200)
    ports = [5, 9, 14, 18, 22, 27, 31, 36, 40, 45, 49, 53]
    config = comb_config(2, ports, [1, 2, 3, 4, 5, 6, 7, 8, 1, 2, 4, 8])
    s.setup([2], config)
    s.egress(0)

    # power window, one comb of four
    s.note(1)
    s.pace(REGION_CYCLES)
    s.op(OP_FIGURE, 0)
    for hop in range(8):
        s.send(channel_region(s.rng, s.block.base_sequence, hop))
    s.wait_ingress()
    s.wait_clk(REGION_CYCLES - REGION_BEATS)
    s.op(OP_FIGURE, 1)
    s.drain()
    s.snapshot()
    return s


def run_backpressure():
    s = Scenario("backpressure", 4, 400)
    config = full_config(hop_rule=lambda port: 2 if port % 4 == 0 else 1)
    s.setup([0, 1, 2, 3], config)

    # one region alone: every report arrives with no traffic behind it
    s.note(1)
    s.egress(0)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()

    # egress stopped until the ingress stops
    s.note(2)
    s.egress(1)
    s.op(OP_STALL, 0)
    for hop in (1, 0, 1, 0, 1):
        s.send(channel_region(s.rng, s.block.base_sequence, hop))
    s.wait_clk(14000)
    s.op(OP_STALL, 1, 4000)
    s.egress(0)
    s.drain(timeout=60000)

    # random ready on both sides
    s.note(3)
    s.egress(2, 128)
    s.pace(0, 5)
    for hop in (0, 1, 1):
        s.send(channel_region(s.rng, s.block.base_sequence, hop))
    s.drain(timeout=60000)
    s.egress(0)

    # interlock on an odd window: the only port of comb 1 that can be pending
    # sits on window 1, and its next hop arrives while its report waits
    # behind another
    s.note(4)
    lone = full_config(hop_rule=lambda port: 12)
    held = lone.window_port(1, 1)
    ahead = lone.window_port(0, 4)
    lone.hop_count[held] = 1
    lone.hop_count[ahead] = 1
    s.commit(lone)
    s.egress(1)
    s.pace(0)
    for _ in range(3):
        s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.wait_clk(7000)
    s.egress(0)
    s.drain(timeout=60000)
    s.snapshot()
    return s


def run_malformed():
    s = Scenario("malformed", 5, 300)
    ports = [2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24]
    config = comb_config(1, ports)
    s.setup([1], config)
    s.egress(0)
    s.pace(0, 7)

    good = lambda: channel_region(s.rng, s.block.base_sequence, 0)
    s.note(1)
    s.send(good())
    s.send(malformed(good(), beats=959))
    s.send(good())
    s.send(malformed(good(), beats=961))
    s.send(good())
    s.send(malformed(good(), hop=12))
    s.send(good())
    s.send(malformed(good(), hop=15))
    s.send(malformed(good(), beats=1))
    s.send(malformed(good(), beats=480))
    s.send(malformed(good(), beats=1500))
    s.send(malformed(good(), tuser_tail=13))
    s.send(malformed(good(), hop=12, tuser_tail=0))
    s.send(good())
    s.drain(timeout=60000)
    s.snapshot()
    return s


def run_commit():
    s = Scenario("commit", 6, 400)
    first = full_config()
    s.setup([0, 1, 2, 3], first)
    s.egress(0)

    # DR-1: a changed port map between back-to-back regions
    s.note(1)
    second = first.copy()
    second.port_map[36] = 0x40 | 49
    second.port_map[5], second.port_map[17] = second.port_map[17], second.port_map[5]
    second.hop_count[49] = 1
    second.sb_shift = 10
    s.pace(0)
    s.op(OP_MARK_TLAST)
    region_a = channel_region(s.rng, s.block.base_sequence, 0)
    region_b = channel_region(s.rng, s.block.base_sequence, 1)
    s.send(region_a)
    s.send(region_b, read=False)
    s.load_shadow(second)
    s.op(OP_WAIT_TLAST, 1, 0, 4000)
    s.wait_clk(300)
    s.write(REG_CONTROL, 1)

    # shadow writes during the waiting commit are dropped and counted
    s.write(REG_SHIFTS, 0x1F1F)
    s.write(REG_PORT_MAP + 3, 0x7F)
    s.write(REG_HOP_COUNT + 7, 3)
    s.write(REG_CONTROL, 1)
    s.write(REG_BSEQ_I, 0x1234)
    s.read(REG_STATUS, None)
    s.read(REG_SHIFTS)
    s.read(REG_DROP_SHADOW)
    s.poll(REG_STATUS, 0x2, 0x3)
    s.block.apply_commit()
    s.read_region(region_b)
    s.read(REG_PORT_MAP + 3)
    s.read(REG_HOP_COUNT + 7)
    s.read(REG_BSEQ_I)
    s.read(REG_DROP_SHADOW)
    s.drain()

    # a remap between hops makes the report incomplete
    s.note(2)
    third = second.copy()
    third.port_map[13], third.port_map[14] = third.port_map[14], third.port_map[13]
    for entry in range(48):
        third.hop_count[third.port_map[entry] & 0x3F] = 2
    third.hop_count[49] = 3
    s.commit(third)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()
    fourth = third.copy()
    fourth.port_map[20], fourth.port_map[30] = fourth.port_map[30], fourth.port_map[20]
    s.commit(fourth)
    s.send(channel_region(s.rng, s.block.base_sequence, 1))
    s.drain()

    # out-of-order hops and a port on two windows of different combs
    s.note(3)
    fifth = fourth.copy()
    fifth.port_map[2] = fifth.port_map[40]
    s.commit(fifth)
    for hop in (0, 2, 1, 0, 1):
        s.send(channel_region(s.rng, s.block.base_sequence, hop))
    s.drain()

    # a hop at or past the hop count right after the last hop changes nothing
    s.send(channel_region(s.rng, s.block.base_sequence, 2))
    s.send(channel_region(s.rng, s.block.base_sequence, 3))
    s.drain()

    # commit while idle, then traffic again
    s.note(4)
    s.commit(first)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()
    s.snapshot()
    return s


def run_bseq():
    s = Scenario("bseq", 7, 400)
    config = full_config(hop_rule=lambda port: 1)
    s.setup([0, 1, 2, 3], config)
    s.egress(0)

    # writes to a mapped comb during traffic are dropped
    s.note(1)
    s.pace(0)
    s.op(OP_MARK_TLAST)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.op(OP_WAIT_TLAST, 1, 0, 4000)
    s.wait_clk(200)
    for m in (10, 33, 59):
        s.write(REG_BSEQ_I, 0x7FFF)
        s.write(REG_BASE_SEQ + 64 + m, 0x8001)
        s.poll(REG_STATUS, 0, 0x10)
        s.block.apply_bseq()
    s.drain()
    s.snapshot()

    # an unmapped comb rewritten while the other combs run
    s.note(2)
    unmapped = config.copy()
    for w in range(WINDOWS):
        unmapped.port_map[24 + w] = 0
    s.commit(unmapped)
    s.op(OP_MARK_TLAST)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.op(OP_WAIT_TLAST, 1, 0, 4000)
    s.load_base_sequence(2, base_words(s.rng))
    s.drain()
    s.commit(config)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()
    s.snapshot()
    return s


def run_saturate():
    s = Scenario("saturate", 8, 300)
    constant = [(-32768, -32768)] * 60
    sequences = {0: constant, 1: constant, 2: base_words(s.rng), 3: [(32767, -32768)] * 60}
    counts = lambda port: (1, 3, 2, 1)[port % 4]
    config = full_config(0, 0, hop_rule=counts)
    s.setup([0, 1, 2, 3], config, sequences)
    s.egress(0)

    # shifts of 0 saturate subband, wideband and trailer
    s.note(1)
    for hop, mode in ((0, "constant"), (1, "random"), (2, "constant")):
        s.send(full_scale_region(s.rng, hop, mode))
    s.drain()

    # a saturated hop keeps the flag until hop 0 comes again
    s.note(2)
    s.commit(full_config(24, 26, hop_rule=counts))
    s.send(full_scale_region(s.rng, 1, "random"))
    s.send(full_scale_region(s.rng, 0, "random"))
    s.send(full_scale_region(s.rng, 1, "constant"))
    s.drain()

    # largest shifts
    s.note(3)
    s.commit(full_config(31, 31, hop_rule=lambda port: 1))
    s.send(full_scale_region(s.rng, 0, "constant"))
    s.drain()
    s.snapshot()
    return s


def run_ring():
    s = Scenario("ring", 9, 1200)

    # registers: read back, unused bits, unlisted addresses
    s.note(1)
    s.read(REG_STATUS)
    s.write(REG_SHIFTS, 0xFFFF)
    s.read(REG_SHIFTS)
    s.write(REG_BSEQ_I, 0xA5C3)
    s.read(REG_BSEQ_I)
    for entry in (0, 17, 47):
        s.write(REG_PORT_MAP + entry, 0xFFFF)
        s.read(REG_PORT_MAP + entry)
        s.write(REG_PORT_MAP + entry, 0)
    for port in (0, 33, 63):
        s.write(REG_HOP_COUNT + port, 0xFFFF)
        s.read(REG_HOP_COUNT + port)
        s.write(REG_HOP_COUNT + port, 0)
    for address in (0x004, 0x00F, 0x016, 0x03F, 0x070, 0x0C0, 0x0FF, 0x7FF):
        s.write(address, 0xFFFF)
        s.read(address)
    s.write(REG_STATUS, 0xFFFF)
    s.read(REG_STATUS)
    for address in (REG_DROP_SHADOW, REG_DROP_BSEQ_BUSY, REG_DROP_BSEQ_MAPPED, REG_DROP_REGIONS,
                    REG_REGIONS_READ, REG_REPORTS_SENT):
        s.write(address, 0x5555)
        s.read(address)

    # words for other instances pass unchanged or with the node count lowered
    s.note(2)
    for node in range(1, 8):
        s.write(REG_SHIFTS, 0x0101 * node, node_count=node)
    for node in range(8):
        word = (1 << 31) | (node << 28) | (1 << 27) | (REG_SHIFTS << 16) | 0x0A0A
        s.raw(word, word)
        word = (1 << 31) | (node << 28) | (REG_STATUS << 16) | 0x1234
        s.raw(word, word)
    s.sync()
    s.read(REG_SHIFTS)

    # full-rate shadow writes
    s.note(3)
    config = full_config()
    s.load_shadow(config)
    for entry in range(48):
        s.read(REG_PORT_MAP + entry)
    for port in range(64):
        s.read(REG_HOP_COUNT + port)
    s.sync()

    # base-sequence writes closer than the spacing
    s.note(4)
    sequences = {comb: base_words(s.rng) for comb in range(4)}
    s.write(REG_BSEQ_I, 0x1111)
    s.write(REG_BASE_SEQ + 5, 0x2222)
    s.write(REG_BASE_SEQ + 6, 0x3333)
    s.write(REG_BASE_SEQ + 7, 0x4444)
    s.poll(REG_STATUS, 0, 0x10)
    s.block.apply_bseq()
    s.read(REG_DROP_BSEQ_BUSY)
    s.sync()

    # the sequences and a commit, then traffic with the written words
    s.note(5)
    sequences[0][5] = (0x1111, 0x2222)
    for comb in range(4):
        s.load_base_sequence(comb, sequences[comb], skip={5} if comb == 0 else ())
    s.commit()
    s.egress(0)
    s.pace(0)
    s.op(OP_MARK_TLAST)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    region = channel_region(s.rng, s.block.base_sequence, 1)
    s.send(region, read=False)

    # a commit that waits for the region being read
    s.note(6)
    changed = config.copy()
    changed.sb_shift = 7
    changed.port_map[0] = 0x40 | 50
    changed.hop_count[50] = 2
    s.load_shadow(changed)
    s.op(OP_WAIT_TLAST, 1, 0, 4000)
    s.wait_clk(100)
    s.write(REG_CONTROL, 1)
    for entry in range(0, 48, 5):
        s.write(REG_PORT_MAP + entry, 0x40 | 60)
    s.write(REG_HOP_COUNT + 50, 9)
    s.write(REG_SHIFTS, 3)
    s.read(REG_STATUS, None)
    s.read(REG_SHIFTS)
    s.read(REG_PORT_MAP)
    s.read(REG_DROP_SHADOW)
    s.poll(REG_STATUS, 0x2, 0x3)
    s.block.apply_commit()
    s.read_region(region)
    s.read(REG_DROP_SHADOW)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()
    s.snapshot()

    # a compute reset holds a base-sequence write in flight, so every further
    # write is dropped and the count saturates
    s.note(7)
    s.poll(REG_STATUS, 0, 0x10)
    s.hold_compute_reset(True)
    s.block.compute_reset()
    s.wait_ring(4)
    s.write(REG_BSEQ_I, 0x5A5A)
    s.burst(REG_BASE_SEQ + 255, 0x3C3C, 0x10000 + 64)
    s.read(REG_DROP_BSEQ_BUSY)
    s.read(REG_STATUS)
    s.hold_compute_reset(False)
    s.poll(REG_STATUS, 0, 0x10)
    s.block.apply_bseq()
    s.write(REG_BASE_SEQ + 254, 0x1234)
    s.read(REG_DROP_BSEQ_BUSY)
    s.poll(REG_STATUS, 0, 0x10)
    s.block.apply_bseq()
    s.snapshot()
    s.reset(RESET_RING, 2000)
    s.block.ring_reset()
    s.read(REG_DROP_BSEQ_BUSY)
    s.read(REG_STATUS)
    return s


# =============================================================================
# Reset runs
# =============================================================================

PROBE_COMB = 1


def probe_config(rng, iteration, sb_shift=None, wb_shift=None):
    ports = rng.sample(range(1, 63), 12)
    return comb_config(PROBE_COMB, ports,
                       sb_shift=8 + iteration % 4 if sb_shift is None else sb_shift,
                       wb_shift=2 + iteration % 3 if wb_shift is None else wb_shift)


def probe_outcomes(s, region, blocks):
    outcomes = []
    for block in blocks:
        if block.ingress(region):
            outcomes.append(block.read_region(region))
        else:
            outcomes.append([])
    return outcomes


def settle(blocks, chosen):
    counters = {(b.regions_read, b.reports_sent, b.drop_regions, b.drop_bseq_mapped) for b in blocks}
    return chosen, len(counters) == 1


def mid_traffic(s, kind, regions, config, delay=700):
    """A reset in the middle of back-to-back regions with reports flowing."""
    s.pace(0)
    s.op(OP_MARK_TLAST)
    if kind == RESET_RING:
        for region in regions:
            s.send(region)
        s.op(OP_WAIT_TLAST, 2, 0, 6000)
        s.wait_clk(700)
        s.reset(RESET_RING, 3300)
        s.block.ring_reset()
        s.read(REG_STATUS)
        s.read(REG_SHIFTS)
        s.read(REG_DROP_SHADOW)
        s.drain()
        return

    s.drain()
    s.op(OP_COLLECT)
    first = len(s.block.reports)
    for region in regions:
        s.send(region, read=False)
        s.block.read_region(region)
    reports = s.block.reports[first:]
    s.op(OP_WAIT_TLAST, 2, 0, 6000)
    s.wait_clk(delay)
    s.reset(kind, 2100, 0)
    if kind & RESET_RING:
        s.block.ring_reset()
    s.block.compute_reset()

    # an ingress beat in the first cycle after the reset, committed meanwhile
    region = channel_region(s.rng, s.block.base_sequence, 0)
    s.send(region, read=False)
    if kind & RESET_RING:
        s.read(REG_STATUS)
        s.load_shadow(config)
    s.write(REG_CONTROL, 1)
    start, count = s.add_expected(reports)
    s.op(OP_PREFIX_CHECK, start, count, 10)
    s.poll(REG_STATUS, 0x2, 0x3)
    s.block.apply_commit()
    s.read_region(region)
    s.drain()


# -----------------------------------------------------------------------------
# Handshake sweeps
# -----------------------------------------------------------------------------

# Handshake timing of the RTL with an idle datapath. Ring edges count from
# the edge that samples the starting write, clk edges from the first clk edge
# after it. A reset that lands between the acknowledge and done may find the
# request served or not. Before and after, the interface fixes the outcome.
COMMIT_ACK_CLK     = 52
COMMIT_SIDE_CLK    = 77
COMMIT_DONE_RING   = 10
SNAPSHOT_ACK_CLK   = 2
SNAPSHOT_SIDE_CLK  = 34
SNAPSHOT_DONE_RING = 6
BSEQ_SIDE_CLK      = 34
BSEQ_DONE_RING     = 6

PROBE_QUIET = 900
BSEQ_COMBS  = (1, 2)

# Handshakes behind a busy read side. The busy region (hop 1, which no port
# takes) starts at a ring edge, and the write that starts the handshake is
# sampled BUSY_RING ring edges later (RESET_LEAD of them held back as in the
# bench), about 210 clk edges after the region's last beat. The LS estimate is
# then reading frame 3, so a base-sequence write waits for the frame's pad
# samples and is written at clk edge 47 to 49. Its request falls at ring edge
# 7, its acknowledge at clk edge 76 to 78, and done sets at ring edge 10. A
# commit waits for the end of the region and is copied 708 clk edges after its
# last beat, 8.6 to 9.6 ns after ring edge 46, and with no reset its done sets
# at ring edge 52 or 53. A ring reset from edge 46 drops the request at edge
# 47, and 13 shifts of the region by one clk edge move the copy from before
# that edge to past the ring cycle after it, whatever the phase of the clocks.
BUSY_RING                = 110
RESET_LEAD               = 4
BEHIND_BSEQ_DONE_RING    = 10
BEHIND_BSEQ_SIDE_CLK     = 78
BEHIND_COMMIT_RESET_RING = 46
BEHIND_COMMIT_DONE_RING  = 52
BEHIND_COMMIT_SHIFTS     = 13
BEHIND_WORD              = 37
BEHIND_VALUES            = ((-21000, 17000), (9000, -26000))


def clk_after(ring_edges):
    """First clk edge that is sure to come after the given ring edge."""
    return -(-ring_edges * RING_PS // CLK_PS)


def ring_span(done):
    """Ring edges from one before the write to one after done."""
    return range(-1, done + 2)


def clk_span(last):
    return range(-1, last + 2)


class Sweep:
    """One reset kind and anchor, stepped over the three handshakes."""

    def __init__(self, s, kind, anchor, probe, probes, bseq_configs):
        self.s = s
        self.kind = kind
        self.anchor = anchor
        self.probe = probe
        self.probes = probes
        self.bseq_configs = bseq_configs
        self.open_words = {}
        self.busy = None
        self.stub = malformed(probe, beats=1)

    @property
    def ring_known(self):
        """The ring edge of the reset is known, so a lost write can be told."""
        return self.kind & RESET_RING and self.anchor == ANCHOR_RING

    # -------------------------------------------------------------------------
    # Steps shared by the handshakes
    # -------------------------------------------------------------------------

    def start(self, first, address, data):
        """The write that starts a handshake, with the reset placed against it.
        The ring takes a write in its first reset cycle but drops the response."""
        s = self.s
        s.sync()
        s.reset_at(self.kind, first, self.anchor)
        lost = self.ring_known and first <= -1
        echo = not (self.ring_known and first <= 0)
        s.write(address, data, lost=lost, echo=echo)
        s.op(OP_RESET_WAIT)
        return lost

    def busy_read_side(self, shift=0):
        """Sends the busy region at a ring edge, behind `shift` one-beat
        regions that are dropped, so that it starts `shift` clk edges later,
        and waits until the next write is sampled BUSY_RING ring edges after
        that edge. A ring reset alone leaves the region to be read whole."""
        s = self.s
        if self.busy is None:
            self.busy = channel_region(s.rng, s.block.base_sequence, 1)
        s.sync()
        s.wait_ring(1)
        for _ in range(shift):
            s.send(self.stub)
        s.send(self.busy, read=False)
        s.wait_ring(BUSY_RING - RESET_LEAD - 1)
        if not self.kind & RESET_COMPUTE:
            assert not s.block.read_region(self.busy)

    def cleared_registers(self):
        """After a ring reset: status, shadow, counters and snapshot copies read 0."""
        s = self.s
        port = self.probes[0].window_port(PROBE_COMB, 0)
        for address in (REG_STATUS, REG_SHIFTS, REG_BSEQ_I, REG_DROP_SHADOW, REG_DROP_BSEQ_BUSY,
                        REG_DROP_BSEQ_MAPPED, REG_DROP_REGIONS, REG_REGIONS_READ, REG_REPORTS_SENT,
                        REG_PORT_MAP + WINDOWS * PROBE_COMB, REG_HOP_COUNT + port):
            s.read(address)

    def verdict(self, first, lost, ack_clk, done_ring, early, late):
        """Outcomes that the interface allows for a reset landing at `first`."""
        if self.anchor == ANCHOR_RING:
            if lost:
                return [early]
            if first >= done_ring:
                return [late]
        elif self.kind == RESET_COMPUTE:
            if first < ack_clk:
                return [early]
            if first >= clk_after(done_ring):
                return [late]
        return [early, late]

    def works_again(self, config):
        """A commit and a region whose reports are checked."""
        s = self.s
        s.commit(config)
        s.send(self.probe)
        s.drain(timeout=6000, quiet=50)

    def other_probe(self):
        active = self.s.block.active.port_map
        return self.probes[1] if active == self.probes[0].port_map else self.probes[0]

    # -------------------------------------------------------------------------
    # Commit
    # -------------------------------------------------------------------------

    def commit(self, first, shift=None):
        """shift: the commit waits behind the busy region, started `shift`
        clk edges after a ring edge."""
        s = self.s
        target = self.other_probe()
        s.load_shadow(target)
        if shift is not None:
            self.busy_read_side(shift)
        lost = self.start(first, REG_CONTROL, 1)
        done = COMMIT_DONE_RING if shift is None else BEHIND_COMMIT_DONE_RING

        # before: abandoned, or served after the compute reset
        # after: applied, then kept or cleared
        before = copy.deepcopy(s.block)
        after = copy.deepcopy(s.block)
        if self.kind == RESET_RING:
            before.abandon_commit()
            after.apply_commit()
        elif self.kind == RESET_COMPUTE:
            before.compute_reset()
            before.apply_commit()
            after.apply_commit()
            after.compute_reset()
        else:
            before.abandon_commit()
            before.compute_reset()
            after.compute_reset()
            if not lost:
                after.apply_commit()
        if self.kind & RESET_RING:
            before.ring_reset()
            after.ring_reset()
        if self.kind == RESET_BOTH:
            # nothing kept, or the commit served between the two resets
            ended = self.ring_known and first >= done
            allowed = [before] if lost or ended else [before, after]
        else:
            allowed = self.verdict(first, lost, COMMIT_ACK_CLK, done, before, after)

        # the region that shows the active configuration, offered in the
        # first cycle after a compute reset
        s.op(OP_COLLECT)
        s.send(self.probe, read=False)
        outcomes = probe_outcomes(s, self.probe, allowed)
        s.block, s.counters_known = settle(allowed, allowed[0])
        if self.kind & RESET_RING:
            self.cleared_registers()
        else:
            s.poll(REG_STATUS, 0x2, 0x3)
            s.read(REG_SHIFTS)
            s.read(REG_PORT_MAP + WINDOWS * PROBE_COMB)
        s.wait_ingress()
        s.alternatives(outcomes, PROBE_QUIET)
        self.works_again(self.other_probe())

    # -------------------------------------------------------------------------
    # Snapshot
    # -------------------------------------------------------------------------

    def snapshot(self, first, dropped=False):
        """dropped: a one-beat region, offered in the first cycle after a
        compute reset, is dropped before the snapshot may be taken."""
        s = self.s
        config = self.other_probe()
        if self.kind == RESET_COMPUTE:
            # every counter away from 0, so that a copy from before the reset shows
            s.send(malformed(self.probe, beats=5))
            s.write(REG_BASE_SEQ + 64 * PROBE_COMB + 63, 0x5A5A)
            s.poll(REG_STATUS, 0, 0x10)
            s.block.apply_bseq()
            s.wait_ingress()
            assert s.counters_known
        counters = [s.block.drop_bseq_mapped, s.block.drop_regions, s.block.regions_read,
                    s.block.reports_sent]
        lost = self.start(first, REG_CONTROL, 2)
        if self.kind & RESET_COMPUTE:
            s.block.compute_reset()
            s.counters_known = True
            if dropped:
                s.send(self.stub)
            s.send(self.probe, read=False)
        if self.kind & RESET_RING:
            s.block.ring_reset()
            self.cleared_registers()
            s.commit(config)
        else:
            since = [s.block.drop_bseq_mapped, s.block.drop_regions, s.block.regions_read,
                     s.block.reports_sent]
            allowed = self.verdict(first, lost, SNAPSHOT_ACK_CLK, SNAPSHOT_DONE_RING, since, counters)
            s.write(REG_CONTROL, 1)
            s.poll(REG_STATUS, 0xA, 0xF)
            s.block.apply_commit()
            s.block.snapshot_busy = False
            s.block.snapshot_done = True
            s.read_group([(REG_DROP_BSEQ_MAPPED + i, allowed[0][i], allowed[-1][i]) for i in range(4)])
            s.block.snapshot_values = allowed[0]
            s.block.snapshot_known = len(allowed) == 1
        if self.kind == RESET_RING:
            s.send(self.probe)
        else:
            s.read_region(self.probe)
        s.drain(timeout=6000, quiet=50)
        if self.kind & RESET_RING:
            s.snapshot()

    # -------------------------------------------------------------------------
    # Base-sequence write
    # -------------------------------------------------------------------------

    def bseq(self, first, behind=False):
        """behind: the write waits behind the LS reads of the busy region."""
        s = self.s
        mapped = [comb for comb in BSEQ_COMBS if s.block.active.comb_mapped(comb)]
        comb = BSEQ_COMBS[1] if BSEQ_COMBS[0] in mapped else BSEQ_COMBS[0]
        config = self.bseq_configs[comb]

        # a word that an earlier reset left open is written again first
        if comb in self.open_words:
            m = self.open_words.pop(comb)
            word = (s.rng.randrange(-30000, 30000), s.rng.randrange(-30000, 30000))
            s.write(REG_BSEQ_I, word[0])
            s.write(REG_BASE_SEQ + 64 * comb + m, word[1])
            s.poll(REG_STATUS, 0, 0x10)
            s.block.apply_bseq()

        if behind:
            # The same word and change every time, so that the expected
            # reports repeat and the run fits the bench's expected table.
            m = BEHIND_WORD
            address = 64 * comb + m
            old, word = BEHIND_VALUES
            if s.block.base_sequence[address] != old:
                s.write(REG_BSEQ_I, old[0])
                s.write(REG_BASE_SEQ + address, old[1])
                s.poll(REG_STATUS, 0, 0x10)
                s.block.apply_bseq()
        else:
            m = s.rng.randrange(60)
            address = 64 * comb + m
            word = (s.rng.randrange(-30000, 30000), s.rng.randrange(-30000, 30000))
            if s.block.base_sequence[address] == word:
                word = (word[0] ^ 0x100, word[1])
            old = s.block.base_sequence[address]
        s.write(REG_BSEQ_I, word[0])
        if behind:
            self.busy_read_side()
        lost = self.start(first, REG_BASE_SEQ + address, word[1])
        done = BEHIND_BSEQ_DONE_RING if behind else BSEQ_DONE_RING
        if not lost:
            s.block.apply_bseq()
        if self.kind & RESET_COMPUTE:
            s.block.compute_reset()
        if self.kind & RESET_RING:
            s.block.ring_reset()
        if self.kind == RESET_COMPUTE:
            words = [word]
        else:
            words = self.verdict(first, lost, 0, done, old, word)

        # the comb is mapped and a region read with it, offered in the first
        # cycle after a compute reset
        if self.kind & RESET_COMPUTE:
            s.op(OP_COLLECT)
            s.send(self.probe, read=False)
        if self.kind & RESET_RING:
            self.cleared_registers()
        s.load_shadow(config)
        s.write(REG_CONTROL, 1)
        s.poll(REG_STATUS, 0x2, 0x13)
        s.block.apply_commit()
        if self.kind == RESET_RING:
            s.op(OP_COLLECT)
            s.send(self.probe, read=False)
        allowed = []
        for value in words:
            block = copy.deepcopy(s.block)
            block.base_sequence[address] = value
            allowed.append(block)
        outcomes = probe_outcomes(s, self.probe, allowed)
        beats = [[report.beats for report in reports] for reports in outcomes]
        assert len(beats) == 1 or beats[0] != beats[1]
        s.block = allowed[0]
        s.wait_ingress()
        s.alternatives(outcomes, PROBE_QUIET)
        if len(words) > 1:
            self.open_words[comb] = m

    def close_words(self):
        """Writes again every word that a reset left open, with no comb mapped."""
        s = self.s
        s.commit(Config())
        for comb, m in sorted(self.open_words.items()):
            word = (s.rng.randrange(-30000, 30000), s.rng.randrange(-30000, 30000))
            s.write(REG_BSEQ_I, word[0])
            s.write(REG_BASE_SEQ + 64 * comb + m, word[1])
            s.poll(REG_STATUS, 0, 0x10)
            s.block.apply_bseq()
        self.open_words = {}

    # -------------------------------------------------------------------------
    # Datapath
    # -------------------------------------------------------------------------

    def datapath(self, first):
        """A compute reset at clk edge `first` after the region's last beat,
        and a beat offered in the first cycle after it."""
        s = self.s
        s.op(OP_COLLECT)
        s.op(OP_MARK_TLAST)
        s.send(self.probe, read=False)
        reports = s.block.read_region(self.probe)
        s.reset_at(RESET_COMPUTE, first, ANCHOR_TLAST, 1)
        s.op(OP_RESET_WAIT)
        s.block.compute_reset()
        s.send(self.probe, read=False)
        s.write(REG_CONTROL, 1)
        start, count = s.add_expected(reports)
        s.op(OP_PREFIX_CHECK, start, count, 10)
        s.poll(REG_STATUS, 0x2, 0x3)
        s.block.apply_commit()
        s.read_region(self.probe)
        s.drain(timeout=6000, quiet=50)


def sweep_setup(s):
    """Probe configurations on comb 1, and one for each comb that the
    base-sequence sweep writes. Their ports keep a hop count of 1."""
    ports = s.rng.sample(range(1, 63), 24)
    probes = [comb_config(PROBE_COMB, ports[:12]), comb_config(PROBE_COMB, ports[12:])]
    bseq_configs = {comb: comb_config(comb, ports[:12]) for comb in BSEQ_COMBS}
    for config in probes + list(bseq_configs.values()):
        for port in ports:
            config.hop_count[port] = 1
    return probes, bseq_configs


def sweep(s, kind, anchor, probe, spans, note):
    """Steps the reset over each handshake; spans gives the edges for each."""
    probes, bseq_configs = sweep_setup(s)
    run = Sweep(s, kind, anchor, probe, probes, bseq_configs)
    s.commit(probes[0])
    s.sync()
    s.note(note)
    for first in spans[0]:
        run.commit(first)
    s.note(note + 1)
    for first in spans[1]:
        run.snapshot(first)
    s.note(note + 2)
    for first in spans[2]:
        run.bseq(first)
    s.note(note + 3)
    for first in spans[3]:
        run.bseq(first, behind=True)
    run.close_words()
    s.commit(probes[0])
    return run


def finish(s, config):
    s.commit(config)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()
    s.snapshot()
    return s


def run_reset_ring():
    s = Scenario("reset_ring", 10, 400)
    config = full_config(hop_rule=lambda port: 1)
    sequences = {comb: base_words(s.rng) for comb in range(4)}
    s.setup([0, 1, 2, 3], config, sequences)
    s.egress(0)

    # mid-traffic: the active configuration and the reports are untouched
    s.note(1)
    regions = [channel_region(s.rng, s.block.base_sequence, 0) for _ in range(3)]
    mid_traffic(s, RESET_RING, regions, config)
    s.snapshot()

    # a word during the reset is lost, one in the first cycle after is served
    s.note(2)
    s.write(REG_BSEQ_I, 0x4321)
    s.sync()
    s.reset(RESET_RING, 1500, wait=False)
    s.wait_ring(4)
    s.block.ring_reset()
    s.write(REG_SHIFTS, 0x0203, lost=True)
    s.write(REG_BSEQ_I, 0x0405, lost=True)
    s.op(OP_RESET_WAIT)
    s.read(REG_SHIFTS)
    s.read(REG_BSEQ_I)
    s.write(REG_SHIFTS, 0x0607)
    s.read(REG_SHIFTS)
    s.sync()

    # each ring cycle of the three handshakes
    probe = channel_region(s.rng, s.block.base_sequence, 0)
    spans = (ring_span(COMMIT_DONE_RING), ring_span(SNAPSHOT_DONE_RING), ring_span(BSEQ_DONE_RING),
             ring_span(BEHIND_BSEQ_DONE_RING))
    run = sweep(s, RESET_RING, ANCHOR_RING, probe, spans, 3)

    # a commit behind the busy region, copied at each clk edge of one ring
    # cycle after the edge that clears the request
    s.note(7)
    for shift in range(BEHIND_COMMIT_SHIFTS):
        run.commit(BEHIND_COMMIT_RESET_RING, shift)
    return finish(s, config)


# The probe region's timing with one comb mapped and the read side idle, in
# clk edges after its last beat: the last sample of frame f enters the IFFT
# at edge 73 + 64 f, and the first report's history read is pending from
# edge 612 on, the next ones every five or six edges.
IFFT_LAST_SAMPLE = 73
FRAME_EDGES      = 64
REPORT_READ      = 612


def run_reset_compute():
    s = Scenario("reset_compute", 11, 1800)
    config = full_config(hop_rule=lambda port: 1 if port % 3 else 2)
    sequences = {comb: base_words(s.rng) for comb in range(4)}
    s.setup([0, 1, 2, 3], config, sequences)
    s.egress(0)

    # mid-traffic: reports before the reset are whole, the one in flight stops
    s.note(1)
    for delay in (700, 23, 310, 1111, 1530, 1999):
        regions = [channel_region(s.rng, s.block.base_sequence, hop) for hop in (0, 1, 0)]
        mid_traffic(s, RESET_COMPUTE, regions, config, delay)
        s.snapshot()

    # each clk cycle of the three handshakes
    probe = channel_region(s.rng, s.block.base_sequence, 0)
    spans = (clk_span(clk_after(COMMIT_DONE_RING)), clk_span(clk_after(SNAPSHOT_DONE_RING)),
             clk_span(clk_after(BSEQ_DONE_RING)), clk_span(clk_after(BEHIND_BSEQ_DONE_RING)))
    run = sweep(s, RESET_COMPUTE, ANCHOR_CLK, probe, spans, 2)

    # the snapshot again, with a region dropped in the first cycle after the
    # reset, so that a copy taken before the 16-cycle wait shows
    s.note(6)
    for first in spans[1]:
        run.snapshot(first, dropped=True)

    # the last sample of the first and last frames entering the IFFT, and
    # the first three report reads
    s.note(7)
    for centre in (IFFT_LAST_SAMPLE, IFFT_LAST_SAMPLE + 7 * FRAME_EDGES):
        for first in range(centre - 2, centre + 3):
            run.datapath(first)
    for first in range(REPORT_READ - 3, REPORT_READ + 12):
        run.datapath(first)
    return finish(s, config)


def run_reset_both():
    s = Scenario("reset_both", 12, 1500)
    config = full_config(hop_rule=lambda port: 1)
    sequences = {comb: base_words(s.rng) for comb in range(4)}
    s.setup([0, 1, 2, 3], config, sequences)
    s.egress(0)

    # mid-traffic, both pins together
    s.note(1)
    for delay in (700, 77, 1234):
        regions = [channel_region(s.rng, s.block.base_sequence, 0) for _ in range(3)]
        mid_traffic(s, RESET_BOTH, regions, probe_config(s.rng, 60), delay)
        s.snapshot()
        s.commit(config)
        s.send(channel_region(s.rng, s.block.base_sequence, 0))
        s.drain()

    # commit handshake, the compute pin ahead of, with and behind the ring pin
    s.note(2)
    probe_region = channel_region(s.rng, s.block.base_sequence, 0)
    s.commit(probe_config(s.rng, 0))
    orders = [0, 0, 0, 0, 0, 0, 0, 0, -30000, -30000, 3000, 3000, 40000, 40000]
    for step, offset in enumerate(orders):
        target = probe_config(s.rng, step + 1)
        s.load_shadow(target)
        s.sync()
        s.write(REG_CONTROL, 1)
        s.reset(RESET_BOTH, (step % 8) * RING_PS + 1700, offset)
        empty = copy.deepcopy(s.block)
        empty.abandon_commit()
        empty.compute_reset()
        empty.ring_reset()
        served = copy.deepcopy(s.block)
        served.apply_commit()
        served.compute_reset()
        served.shadow = target.copy()
        served.commit_busy = True
        served.apply_commit()
        served.ring_reset()
        s.op(OP_COLLECT)
        s.send(probe_region, read=False)
        outcomes = probe_outcomes(s, probe_region, (empty, served))
        s.block, s.counters_known = settle((empty, served), empty)
        s.read(REG_STATUS)
        s.wait_ingress()
        s.alternatives(outcomes, 1600)
        s.commit(probe_config(s.rng, step + 20))
        s.sync()
    s.counters_known = True

    # both resets held together well past the ring clear
    s.note(3)
    s.load_shadow(probe_config(s.rng, 50))
    s.write(REG_CONTROL, 1)
    s.reset(RESET_BOTH, 1300, 0, 90, 9)
    s.block.abandon_commit()
    s.block.compute_reset()
    s.block.ring_reset()
    s.read(REG_STATUS)
    s.op(OP_COLLECT)
    s.send(probe_region)
    s.wait_ingress()
    s.alternatives([[]], 1600)
    s.commit(config)
    s.send(channel_region(s.rng, s.block.base_sequence, 0))
    s.drain()
    s.snapshot()

    # each ring cycle of the three handshakes, then each clk cycle of their
    # compute-side part
    spans = (ring_span(COMMIT_DONE_RING), ring_span(SNAPSHOT_DONE_RING), ring_span(BSEQ_DONE_RING),
             ring_span(BEHIND_BSEQ_DONE_RING))
    sweep(s, RESET_BOTH, ANCHOR_RING, probe_region, spans, 4)
    spans = (clk_span(COMMIT_SIDE_CLK), clk_span(SNAPSHOT_SIDE_CLK), clk_span(BSEQ_SIDE_CLK),
             clk_span(BEHIND_BSEQ_SIDE_CLK))
    sweep(s, RESET_BOTH, ANCHOR_CLK, probe_region, spans, 8)
    return finish(s, config)


RUNS = [run_workload, run_idle, run_quarter, run_backpressure, run_malformed, run_commit,
        run_bseq, run_saturate, run_ring, run_reset_ring, run_reset_compute, run_reset_both]


def main(names):
    for run in RUNS:
        name = run.__name__[4:]
        if names and name not in names:
            continue
        run().write_files()


if __name__ == "__main__":
    main(sys.argv[1:])
