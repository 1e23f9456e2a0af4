#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Self-test of the Clarinet-SRS reference model
# =============================================================================

import cmath
import math
import random
import sys

import numpy

from srs_model import (Block, Config, REGION_BEATS, WINDOW_STARTS, accumulate,
                       bitrev6, frame_taps, history_word, ifft64, ls_estimate,
                       report_length, window_powers)
from stage5_bound import analytic_bound, pattern_rows, peaks, rails_frame

# =============================================================================
# Checks
# =============================================================================
# Each check takes its input as arguments, so that the negative controls below
# can hand it a wrong one and see it fail.


def check_ls(y, x, expected):
    assert ls_estimate(y, x) == expected, "LS %s" % (ls_estimate(y, x),)


def check_ifft(samples, reference_transform):
    frame = ifft64(samples)
    natural = numpy.array([complex(*frame[bitrev6(t)]) for t in range(64)])
    exact = reference_transform(numpy.array([complex(*s) for s in samples]))
    error = numpy.max(numpy.abs(natural - exact))
    assert error < 4.0, "IFFT error %.2f LSB" % error


def phase_ramp(tap, amplitude=60000):
    samples = []
    for m in range(60):
        value = amplitude * cmath.exp(-2j * math.pi * m * tap / 64)
        samples.append((round(value.real), round(value.imag)))
    return samples


def check_window(samples, window):
    powers = window_powers(frame_taps(samples))
    totals = [sum(p) for p in powers]
    others = max(t for w, t in enumerate(totals) if w != window)
    assert totals[window] > 10 * others, "window %d holds %d, next %d" % (
        window, totals[window], others)


def check_report_length(hops, built_hops):
    block = Block()
    for hop in range(built_hops):
        block.history[hop // 4][4 * 5 + hop % 4] = ([hop, 1, 2, 3], 7)
    report = block.build_report(5, built_hops)
    expected = 2 + math.ceil(1.5 * hops)
    assert len(report) == expected == report_length(hops), "report of %d hops: %d beats" % (
        hops, len(report))


def check_report_format(subbands, wide, expected_beats):
    block = Block()
    block.history[0][4 * 9] = (subbands, wide)
    beats = [data for data, _ in block.build_report(9, 1).beats]
    assert beats == expected_beats, "beats %s" % [hex(b) for b in beats]


def check_accumulator(antenna_powers):
    sums, saturated = accumulate(antenna_powers)
    peak = max(max(row) for row in sums)
    assert not any(any(row) for row in saturated), "accumulator saturated"
    assert peak <= (15 << 36), "sum %d above 15/16 of 2^40" % peak
    return peak


def check_stage5(frames):
    peak_i, peak_q, reached = peaks(frames)
    assert not reached, "stage-5 difference limited, |a-b| I %d Q %d" % (peak_i, peak_q)
    assert max(peak_i, peak_q) <= analytic_bound(), "|a-b| I %d Q %d above the bound" % (
        peak_i, peak_q)
    return max(peak_i, peak_q)


def check_history_saturation(sums, sb_shift, wb_shift, expected):
    assert history_word(sums, [False] * 4, sb_shift, wb_shift) == expected, "history word %s" % (
        history_word(sums, [False] * 4, sb_shift, wb_shift),)


def check_hop_tracking(hops, remap_between, expected_incomplete):
    block = Block()
    block.shadow.port_map[0] = 0x40 | 7
    block.shadow.hop_count[7] = 2
    block.shadow.hop_count[8] = 2
    block.apply_commit()
    word = ([1, 2, 3, 4], 10, False)
    block.history_write(block.active, 7, hops[0], word, set())
    if remap_between:
        block.shadow.port_map[0] = 0x40 | 8
        block.shadow.port_map[1] = 0x40 | 7
        block.apply_commit()
    block.history_write(block.active, 7, hops[1], word, set())
    header = block.reports[-1].beats[0][0]
    assert (header >> 16) & 1 == expected_incomplete, "header %#x" % header


# =============================================================================
# Inputs
# =============================================================================

def adversarial_frames(window, bin_index):
    """LS samples at full scale that steer one frame's energy into one bin."""
    start = WINDOW_STARTS[window]
    samples = []
    for m in range(60):
        field = sum(cmath.exp(2j * math.pi * (m * (start + d) / 64 - bin_index * d / 4))
                    for d in range(4))
        phase = cmath.phase(field)
        value = 131071 * math.sqrt(2) * cmath.exp(-1j * phase)
        samples.append((max(-131072, min(131071, round(value.real))),
                        max(-131072, min(131071, round(value.imag)))))
    return [window_powers(frame_taps(samples))] * 8


def random_samples(generator, limit=131071):
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(64)]


def good_inputs():
    generator = random.Random(7)
    return {
        "ls_hand": ((1000, -2000), (3000, 4000), (-305, -610)),
        "ls_saturation": ((-32768, -32768), (-32768, -32768), (131071, 0)),
        "ifft": (random_samples(generator), numpy.fft.ifft),
        "window": (phase_ramp(WINDOW_STARTS[7] + 1), 7),
        "report_length": [(n, n) for n in range(1, 13)],
        "report_format": ([1, 2, 3, 4], 10,
                          [9 | 1 << 8, 1 | 2 << 24 | 3 << 48, 4 << 8, 10]),
        "accumulator": adversarial_frames(3, 1),
        "stage5": [frame for _, frames in pattern_rows() for frame in frames],
        "history_saturation": ([1 << 30, 5, 6, 7], 6, 2,
                               ([(1 << 24) - 1, 0, 0, 0], (1 << 28) + 4, True)),
        "hop_tracking": ((0, 1), True, 1),
    }


WRONG = {
    "ls_hand": ((1000, -2000), (3000, -4000), (-305, -610)),
    "ls_saturation": ((-32768, -32768), (-32768, -32767), (131071, 0)),
    "ifft": (random_samples(random.Random(7)), numpy.fft.fft),
    "window": (phase_ramp(WINDOW_STARTS[8] + 1), 7),
    "report_length": [(12, 11)],
    "report_format": ([1, 2, 3, 4], 10, [9 | 1 << 8, 1 | 2 << 24 | 3 << 48, 4 << 7, 10]),
    "accumulator": [[[1 << 39] * 4] * 12] * 8,
    "stage5": [rails_frame()],
    "history_saturation": ([1 << 30, 5, 6, 7], 6, 2,
                           ([(1 << 24) - 1, 0, 0, 0], (1 << 28) + 4, False)),
    "hop_tracking": ((0, 1), False, 1),
}


def run_check(name, value):
    if name in ("ls_hand", "ls_saturation"):
        check_ls(*value)
    elif name == "ifft":
        check_ifft(*value)
    elif name == "window":
        check_window(*value)
    elif name == "report_length":
        for hops, built in value:
            check_report_length(hops, built)
    elif name == "report_format":
        check_report_format(*value)
    elif name == "accumulator":
        return check_accumulator(value)
    elif name == "stage5":
        return check_stage5(value)
    elif name == "history_saturation":
        check_history_saturation(*value)
    elif name == "hop_tracking":
        check_hop_tracking(*value)
    return None


def extra_ifft_trials():
    generator = random.Random(11)
    for _ in range(200):
        check_ifft(random_samples(generator), numpy.fft.ifft)


def accumulator_search():
    peak = 0
    for window in range(12):
        for bin_index in range(4):
            peak = max(peak, check_accumulator(adversarial_frames(window, bin_index)))
    return peak


# =============================================================================
# Main
# =============================================================================

def main(arguments):
    if arguments[:1] == ["--wrong"]:
        name = arguments[1]
        print("check %s with a wrong input" % name)
        run_check(name, WRONG[name])
        print("check %s passed a wrong input" % name)
        return 1

    for name, value in good_inputs().items():
        run_check(name, value)
        print("pass  %s" % name)
    extra_ifft_trials()
    print("pass  ifft, 200 random frames within 4 LSB of numpy")
    peak = accumulator_search()
    print("pass  accumulator, adversarial peak %d = %.4f of 2^40" % (peak, peak / 2.0 ** 40))

    # Negative controls: every check must fail on its wrong input.
    for name, value in WRONG.items():
        try:
            run_check(name, value)
        except AssertionError as error:
            print("fail  %s on a wrong input, as it must (%s)" % (name, error))
            continue
        raise AssertionError("check %s cannot fail" % name)
    print("model self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
