# =============================================================================
# srs_model.py
# Bit-exact reference model of Clarinet-SRS
# =============================================================================

import math

# =============================================================================
# Sizes and register map
# =============================================================================

SUBCARRIERS     = 240
ANTENNAS        = 8
COMBS           = 4
WINDOWS         = 12
BINS            = 4
PORTS           = 64
MAX_HOPS        = 12
FRAME           = 64
USED_SAMPLES    = 60
REGION_BEATS    = SUBCARRIERS * 4

REG_CONTROL          = 0x000
REG_STATUS           = 0x001
REG_SHIFTS           = 0x002
REG_BSEQ_I           = 0x003
REG_DROP_SHADOW      = 0x010
REG_DROP_BSEQ_BUSY   = 0x011
REG_DROP_BSEQ_MAPPED = 0x012
REG_DROP_REGIONS     = 0x013
REG_REGIONS_READ     = 0x014
REG_REPORTS_SENT     = 0x015
REG_PORT_MAP         = 0x040
REG_HOP_COUNT        = 0x080
REG_BASE_SEQ         = 0x100

WINDOW_STARTS = [16 * w // 3 for w in range(WINDOWS)]


class AmbiguousCase(Exception):
    """Raised where the specification leaves the outcome to timing."""


# =============================================================================
# Fixed-point helpers
# =============================================================================

def sat_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def round_half(value):
    return sat_signed((value + 1) >> 1, 18)


def bitrev6(value):
    result = 0
    for bit in range(6):
        if value & (1 << bit):
            result |= 1 << (5 - bit)
    return result


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


TWIDDLES = [(round_away(32767 * math.cos(2 * math.pi * e / 64)),
             round_away(32767 * math.sin(2 * math.pi * e / 64))) for e in range(64)]


# =============================================================================
# LS estimate
# =============================================================================

def ls_estimate(y, x):
    y_i, y_q = y
    x_i, x_q = x
    p_i = y_i * x_i + y_q * x_q
    p_q = y_q * x_i - y_i * x_q
    return (sat_signed((p_i + (1 << 13)) >> 14, 18),
            sat_signed((p_q + (1 << 13)) >> 14, 18))


# =============================================================================
# IFFT
# =============================================================================

def rotate_j(z):
    return (sat_signed(-z[1], 18), z[0])


def twiddle(e, z):
    c, s = TWIDDLES[e]
    r_i = z[0] * c - z[1] * s
    r_q = z[0] * s + z[1] * c
    return (sat_signed((r_i + (1 << 14)) >> 15, 18),
            sat_signed((r_q + (1 << 14)) >> 15, 18))


def ifft64(samples, stages=6):
    """Natural-order input; returns the frame in bit-reversed output order.

    With stages below 6 the frame is returned after that stage's multiplier,
    as the next stage's butterflies read it.
    """
    z = [tuple(s) for s in samples]
    for stage in range(1, stages + 1):
        span = 64 >> stage
        for block in range(0, 64, 2 * span):
            for i in range(block, block + span):
                a = z[i]
                b = z[i + span]
                z[i] = (round_half(a[0] + b[0]), round_half(a[1] + b[1]))
                z[i + span] = (round_half(a[0] - b[0]), round_half(a[1] - b[1]))
        for p in range(64):
            bits = [(p >> k) & 1 for k in range(6)]
            if stage in (1, 3, 5):
                high = 5 - (stage - 1)
                if bits[high] and bits[high - 1]:
                    z[p] = rotate_j(z[p])
            elif stage == 2:
                z[p] = twiddle((p & 15) * (bits[5] + 2 * bits[4]), z[p])
            elif stage == 4:
                z[p] = twiddle(4 * (p & 3) * (bits[3] + 2 * bits[2]), z[p])
    return z


def reorder(frame):
    return [frame[bitrev6(t)] for t in range(64)]


# =============================================================================
# Window DFT and power
# =============================================================================

def window_bins(taps, window):
    start = WINDOW_STARTS[window]
    x0, x1, x2, x3 = taps[start:start + 4]
    a_i = x0[0] - x2[0]
    a_q = x0[1] - x2[1]
    b_i = x1[0] - x3[0]
    b_q = x1[1] - x3[1]
    return [
        (x0[0] + x1[0] + x2[0] + x3[0], x0[1] + x1[1] + x2[1] + x3[1]),
        (a_i + b_q, a_q - b_i),
        (x0[0] - x1[0] + x2[0] - x3[0], x0[1] - x1[1] + x2[1] - x3[1]),
        (a_i - b_q, a_q + b_i),
    ]


def window_powers(taps):
    return [[xi * xi + xq * xq for xi, xq in window_bins(taps, w)] for w in range(WINDOWS)]


def frame_taps(ls_samples):
    """Delay profile of one frame: 60 LS samples, four zeros, IFFT, reorder."""
    padded = list(ls_samples) + [(0, 0)] * (FRAME - len(ls_samples))
    return reorder(ifft64(padded))


# =============================================================================
# Region
# =============================================================================

class Region:
    """One hop region: res[n][a] = (I, Q) for subcarrier n and antenna a."""

    def __init__(self, res, hop, beats=REGION_BEATS, tuser_tail=None):
        self.res = res
        self.hop = hop
        self.beats = beats
        self.tuser_tail = hop if tuser_tail is None else tuser_tail

    def beat_words(self):
        words = []
        for n in range(SUBCARRIERS):
            for j in range(4):
                low = self.res[n][2 * j]
                high = self.res[n][2 * j + 1]
                words.append(encode_re(low) | (encode_re(high) << 32))
        return words

    def stimulus(self):
        """Beats as sent, with tuser and tlast: list of (tdata, tuser, tlast)."""
        words = self.beat_words()
        beats = []
        for index in range(self.beats):
            data = words[index % REGION_BEATS]
            tuser = self.hop if index == 0 else self.tuser_tail
            beats.append((data, tuser & 0xF, index == self.beats - 1))
        return beats

    def accepted(self):
        return self.beats == REGION_BEATS and self.hop < MAX_HOPS


def encode_re(re):
    return (re[0] & 0xFFFF) | ((re[1] & 0xFFFF) << 16)


# =============================================================================
# Configuration
# =============================================================================

class Config:
    def __init__(self):
        self.port_map = [0] * (COMBS * WINDOWS)
        self.hop_count = [0] * PORTS
        self.sb_shift = 0
        self.wb_shift = 0

    def copy(self):
        other = Config()
        other.port_map = list(self.port_map)
        other.hop_count = list(self.hop_count)
        other.sb_shift = self.sb_shift
        other.wb_shift = self.wb_shift
        return other

    def shifts_word(self):
        return self.sb_shift | (self.wb_shift << 8)

    def comb_mapped(self, comb):
        return any(self.port_map[WINDOWS * comb + w] & 0x40 for w in range(WINDOWS))

    def window_port(self, comb, window):
        entry = self.port_map[WINDOWS * comb + window]
        return entry & 0x3F if entry & 0x40 else None

    def comb_ports(self, comb):
        ports = set()
        for w in range(WINDOWS):
            port = self.window_port(comb, w)
            if port is not None:
                ports.add(port)
        return ports


# =============================================================================
# Accumulation and history words
# =============================================================================

def accumulate(antenna_powers):
    """Loads antenna 0 and adds antennas 1 to 7, saturating at 40 bits."""
    sums = [[0] * BINS for _ in range(WINDOWS)]
    saturated = [[False] * BINS for _ in range(WINDOWS)]
    for antenna, powers in enumerate(antenna_powers):
        for w in range(WINDOWS):
            for b in range(BINS):
                if antenna == 0:
                    sums[w][b] = powers[w][b]
                    saturated[w][b] = False
                else:
                    total = sums[w][b] + powers[w][b]
                    if total > (1 << 40) - 1:
                        total = (1 << 40) - 1
                        saturated[w][b] = True
                    sums[w][b] = total
    return sums, saturated


def comb_powers(region, comb, base_sequence):
    """Window powers of the eight antenna frames of one comb."""
    frames = []
    for antenna in range(ANTENNAS):
        ls = []
        for m in range(USED_SAMPLES):
            x = base_sequence[64 * comb + m]
            ls.append(ls_estimate(region.res[4 * m + comb][antenna], x))
        frames.append(window_powers(frame_taps(ls)))
    return frames


def history_word(sums, saturated, sb_shift, wb_shift):
    """Subband powers, wideband power and the word's saturation."""
    flag = any(saturated)
    subbands = []
    for value in sums:
        shifted = value >> sb_shift
        if shifted > (1 << 24) - 1:
            flag = True
        subbands.append(sat_unsigned(shifted, 24))
    wide = sum(sums) >> wb_shift
    if wide > (1 << 32) - 1:
        flag = True
    return subbands, sat_unsigned(wide, 32), flag


def report_length(hops):
    return 2 + (3 * hops + 1) // 2


# =============================================================================
# Block
# =============================================================================

class Block:
    """Clarinet-SRS as seen at its ports, one transaction at a time.

    The caller orders the transactions as the hardware does: regions are read
    by read_region() with the configuration active when their reading begins,
    and a commit takes effect at apply_commit().
    """

    def __init__(self):
        self.shadow = Config()
        self.bseq_i = 0
        self.commit_busy = False
        self.commit_done = False
        self.snapshot_busy = False
        self.snapshot_done = False
        self.bseq_busy = False
        self.bseq_request = None
        self.drop_shadow = 0
        self.drop_bseq_busy = 0
        self.snapshot_values = [0, 0, 0, 0]
        self.snapshot_known = True
        self.base_sequence = [None] * 256
        self.history = [[None] * 256 for _ in range(3)]
        self.reports = []
        self.accumulator_saturations = 0
        self.max_accumulator = 0
        self.clear_compute()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def clear_compute(self):
        self.active = Config()
        self.next_hop = [0] * PORTS
        self.incomplete = [False] * PORTS
        self.saturation = [False] * PORTS
        self.pending = [False] * PORTS
        self.drop_bseq_mapped = 0
        self.drop_regions = 0
        self.regions_read = 0
        self.reports_sent = 0

    def compute_reset(self):
        """History words are kept but count as undefined from now on."""
        self.clear_compute()
        self.history = [[None] * 256 for _ in range(3)]

    def ring_reset(self):
        self.shadow = Config()
        self.bseq_i = 0
        self.commit_busy = False
        self.commit_done = False
        self.snapshot_busy = False
        self.snapshot_done = False
        self.bseq_busy = False
        self.bseq_request = None
        self.drop_shadow = 0
        self.drop_bseq_busy = 0
        self.snapshot_values = [0, 0, 0, 0]
        self.snapshot_known = True

    # -------------------------------------------------------------------------
    # Ring registers
    # -------------------------------------------------------------------------

    def ring_write(self, address, data):
        data &= 0xFFFF
        shadow_write = (address == REG_SHIFTS
                        or REG_PORT_MAP <= address < REG_PORT_MAP + COMBS * WINDOWS
                        or REG_HOP_COUNT <= address < REG_HOP_COUNT + PORTS)
        if shadow_write and self.commit_busy:
            self.drop_shadow = min(self.drop_shadow + 1, 0xFFFF)
        elif address == REG_SHIFTS:
            self.shadow.sb_shift = data & 0x1F
            self.shadow.wb_shift = (data >> 8) & 0x1F
        elif REG_PORT_MAP <= address < REG_PORT_MAP + COMBS * WINDOWS:
            self.shadow.port_map[address - REG_PORT_MAP] = data & 0x7F
        elif REG_HOP_COUNT <= address < REG_HOP_COUNT + PORTS:
            self.shadow.hop_count[address - REG_HOP_COUNT] = data & 0xF
        elif address == REG_BSEQ_I:
            self.bseq_i = data
        elif address == REG_CONTROL:
            if data & 1 and not self.commit_busy:
                self.commit_busy = True
                self.commit_done = False
            if data & 2 and not self.snapshot_busy:
                self.snapshot_busy = True
                self.snapshot_done = False
        elif REG_BASE_SEQ <= address < REG_BASE_SEQ + 256:
            if self.bseq_busy:
                self.drop_bseq_busy = min(self.drop_bseq_busy + 1, 0xFFFF)
            else:
                self.bseq_busy = True
                self.bseq_request = (address - REG_BASE_SEQ, (data << 16) | self.bseq_i)
        return data

    def ring_read(self, address):
        """Register value, or None where it is not known."""
        if address == REG_STATUS:
            return (int(self.commit_busy) | int(self.commit_done) << 1
                    | int(self.snapshot_busy) << 2 | int(self.snapshot_done) << 3
                    | int(self.bseq_busy) << 4)
        if address == REG_SHIFTS:
            return self.shadow.shifts_word()
        if address == REG_BSEQ_I:
            return self.bseq_i
        if address == REG_DROP_SHADOW:
            return self.drop_shadow
        if address == REG_DROP_BSEQ_BUSY:
            return self.drop_bseq_busy
        if REG_DROP_BSEQ_MAPPED <= address <= REG_REPORTS_SENT:
            if not self.snapshot_known:
                return None
            return self.snapshot_values[address - REG_DROP_BSEQ_MAPPED]
        if REG_PORT_MAP <= address < REG_PORT_MAP + COMBS * WINDOWS:
            return self.shadow.port_map[address - REG_PORT_MAP]
        if REG_HOP_COUNT <= address < REG_HOP_COUNT + PORTS:
            return self.shadow.hop_count[address - REG_HOP_COUNT]
        if address in (REG_CONTROL,) or REG_BASE_SEQ <= address < REG_BASE_SEQ + 256:
            return None
        return 0

    # -------------------------------------------------------------------------
    # Compute side of the handshakes
    # -------------------------------------------------------------------------

    def apply_commit(self):
        old = self.active
        new = self.shadow.copy()
        touched = set()
        ambiguous = set()
        for port in range(PORTS):
            if old.hop_count[port] != new.hop_count[port]:
                touched.add(port)
        for entry in range(COMBS * WINDOWS):
            if old.port_map[entry] == new.port_map[entry]:
                continue
            for value in (old.port_map[entry], new.port_map[entry]):
                if value & 0x40:
                    touched.add(value & 0x3F)
                elif self.next_hop[value & 0x3F]:
                    ambiguous.add(value & 0x3F)
        # Whether a disabled entry names its port is left open, so such a
        # commit is only accepted where it cannot change a next-hop count.
        if ambiguous - touched:
            raise AmbiguousCase("disabled entry names live ports %s" % sorted(ambiguous - touched))
        for port in touched:
            self.next_hop[port] = 0
        self.active = new
        self.commit_busy = False
        self.commit_done = True
        return touched

    def abandon_commit(self):
        self.commit_busy = False

    def apply_snapshot(self):
        self.snapshot_values = [self.drop_bseq_mapped, self.drop_regions,
                                self.regions_read, self.reports_sent]
        self.snapshot_known = True
        self.snapshot_busy = False
        self.snapshot_done = True

    def apply_bseq(self):
        address, word = self.bseq_request
        comb = address // 64
        if self.active.comb_mapped(comb):
            self.drop_bseq_mapped = min(self.drop_bseq_mapped + 1, 0xFFFF)
        else:
            self.base_sequence[address] = (to_signed16(word), to_signed16(word >> 16))
        self.bseq_busy = False
        self.bseq_request = None

    # -------------------------------------------------------------------------
    # Ingress and datapath
    # -------------------------------------------------------------------------

    def ingress(self, region):
        if not region.accepted():
            self.drop_regions = min(self.drop_regions + 1, 0xFFFF)
            return False
        return True

    def read_region(self, region):
        """Processes an accepted region; returns the reports it queues."""
        config = self.active
        first_report = len(self.reports)
        for comb in range(COMBS):
            if not config.comb_mapped(comb):
                continue
            for port in config.comb_ports(comb):
                self.pending[port] = False
            for m in range(USED_SAMPLES):
                if self.base_sequence[64 * comb + m] is None:
                    raise AmbiguousCase("comb %d read with an unwritten base sequence" % comb)
            sums, saturated = accumulate(comb_powers(region, comb, self.base_sequence))
            for w in range(WINDOWS):
                for b in range(BINS):
                    self.max_accumulator = max(self.max_accumulator, sums[w][b])
                    self.accumulator_saturations += int(saturated[w][b])
            written_this_comb = set()
            for w in range(WINDOWS):
                port = config.window_port(comb, w)
                if port is None:
                    continue
                word = history_word(sums[w], saturated[w], config.sb_shift, config.wb_shift)
                self.history_write(config, port, region.hop, word, written_this_comb)
        self.regions_read = min(self.regions_read + 1, 0xFFFF)
        return self.reports[first_report:]

    def history_write(self, config, port, hop, word, written_this_comb):
        count = config.hop_count[port]
        if count == 0 or count > MAX_HOPS or hop >= count:
            return
        if self.pending[port]:
            if port in written_this_comb:
                raise AmbiguousCase("port %d pending within one comb" % port)
            return
        subbands, wide, flag = word
        if hop == 0:
            self.incomplete[port] = False
            self.saturation[port] = flag
        else:
            if hop != self.next_hop[port]:
                self.incomplete[port] = True
            self.saturation[port] = self.saturation[port] or flag
        self.next_hop[port] = hop + 1
        self.history[hop // 4][4 * port + hop % 4] = (subbands, wide)
        written_this_comb.add(port)
        if hop == count - 1:
            self.pending[port] = True
            self.reports.append(self.build_report(port, count))
            self.reports_sent = min(self.reports_sent + 1, 0xFFFF)

    def build_report(self, port, count):
        """Report beats as (data, mask); mask bits are 1 where data is defined."""
        header = port | (count << 8) | (int(self.incomplete[port]) << 16) \
            | (int(self.saturation[port]) << 17)
        string = 0
        string_mask = 0
        total = 0
        total_known = True
        for hop in range(count):
            word = self.history[hop // 4][4 * port + hop % 4]
            if word is None:
                total_known = False
                continue
            subbands, wide = word
            for b in range(BINS):
                offset = 96 * hop + 24 * b
                string |= subbands[b] << offset
                string_mask |= 0xFFFFFF << offset
            total += wide
        data_beats = (3 * count + 1) // 2
        full = (1 << 64) - 1
        beats = [(header, full)]
        for d in range(data_beats):
            field = (string >> (64 * d)) & full
            known = (string_mask >> (64 * d)) & full
            end = 96 * count - 64 * d
            if end < 64:
                known |= full ^ ((1 << end) - 1)
            beats.append((field, known))
        trailer = sat_unsigned(total, 32)
        beats.append((trailer if total_known else 0, full if total_known else full ^ 0xFFFFFFFF))
        return Report(port, beats)


class Report:
    def __init__(self, port, beats):
        self.port = port
        self.beats = beats

    def __len__(self):
        return len(self.beats)
