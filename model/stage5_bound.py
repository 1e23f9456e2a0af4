#!/usr/bin/env python3
# =============================================================================
# stage5_bound.py
# IFFT stage-5 differences under extreme port values
# =============================================================================

import math
import sys

from srs_model import FRAME, USED_SAMPLES, ifft64, ls_estimate, round_half, to_signed16

# =============================================================================
# Limits
# =============================================================================

# R(a - b) leaves 18 bits only for a - b = 2^18 - 1, that is a = 2^17 - 1 and
# b = -2^17 exactly.
LIMIT = (1 << 18) - 1

PROBE = 1 << 16

FULL_SCALE_WORDS = (0x8000, 0x7FFF)
CORNERS = [(to_signed16(i), to_signed16(q)) for i in FULL_SCALE_WORDS for q in FULL_SCALE_WORDS]


def analytic_bound():
    """Largest |a - b| that the LS range, the zero inputs and rounding allow."""
    ls_magnitude = 2 ** 31 / 2 ** 14 + 0.5 * math.sqrt(2)
    ideal = 15 / 16 * ls_magnitude

    # four R and two T in stages 1 to 4, each within half an LSB per component
    rounding = 6 * 0.5 * math.sqrt(2)
    return 2 * math.floor(ideal + rounding)


# =============================================================================
# Stage-5 butterflies
# =============================================================================

def stage4_output(pairs):
    """Stage-5 input frame for 60 (y, x) pairs of 16-bit port values."""
    samples = [ls_estimate(y, x) for y, x in pairs]
    samples += [(0, 0)] * (FRAME - USED_SAMPLES)
    return ifft64(samples, stages=4)


def butterfly_differences(frame):
    """(a - b for I, a - b for Q) of every stage-5 butterfly."""
    return [(frame[i][0] - frame[i + 2][0], frame[i][1] - frame[i + 2][1])
            for block in range(0, FRAME, 4) for i in (block, block + 1)]


def limited(difference):
    return round_half(difference) != (difference + 1) >> 1


def peaks(frames):
    """Largest |a - b| for I and Q, and whether any difference was limited."""
    peak = [0, 0]
    reached = False
    for frame in frames:
        for differences in butterfly_differences(frame):
            for component, difference in enumerate(differences):
                peak[component] = max(peak[component], abs(difference))
                reached = reached or limited(difference)
    return peak[0], peak[1], reached


# =============================================================================
# Extreme inputs
# =============================================================================

def constant_frames():
    return [stage4_output([(y, x)] * USED_SAMPLES) for y in CORNERS for x in CORNERS]


def stage4_responses():
    """Stage-4 output of a real and an imaginary impulse on each subcarrier."""
    responses = []
    for m in range(USED_SAMPLES):
        pair = []
        for impulse in ((PROBE, 0), (0, PROBE)):
            samples = [(0, 0)] * FRAME
            samples[m] = impulse
            pair.append(ifft64(samples, stages=4))
        responses.append(pair)
    return responses


def aligned_pairs(responses, block, component, sign):
    """Port values that drive a and b of both butterflies of a block apart.

    Subcarrier m feeds only position m mod 4 of every block, so the upper
    inputs (positions 0 and 1) and the lower inputs (2 and 3) are set
    independently. Each takes the corner pair whose LS value moves its
    position furthest along sign and -sign of one component.
    """
    candidates = [((y, x), ls_estimate(y, x)) for y in CORNERS for x in CORNERS]
    pairs = []
    for m in range(USED_SAMPLES):
        position = 4 * block + m % 4
        direction = sign if m % 4 < 2 else -sign
        real, imaginary = responses[m]
        weight_i = direction * real[position][component]
        weight_q = direction * imaginary[position][component]
        best = max(candidates, key=lambda item: item[1][0] * weight_i + item[1][1] * weight_q)
        pairs.append(best[0])
    return pairs


def aligned_frames(responses, block):
    return [stage4_output(aligned_pairs(responses, block, component, sign))
            for component in (0, 1) for sign in (1, -1)]


def pattern_rows():
    rows = [("constant, 16 corner pairs", constant_frames())]
    responses = stage4_responses()
    for block in range(FRAME // 4):
        rows.append(("aligned, block %d" % block, aligned_frames(responses, block)))
    return rows


def rails_frame():
    """Hand-made stage-4 output with a and b of butterfly 0 at the rails."""
    frame = [(0, 0)] * FRAME
    frame[0] = ((1 << 17) - 1, (1 << 17) - 1)
    frame[2] = (-(1 << 17), -(1 << 17))
    return frame


# =============================================================================
# Main
# =============================================================================

def main(arguments):
    rows = pattern_rows()

    # Negative control: the check must fail on a frame at the rails.
    if arguments == ["--rails"]:
        rows.append(("hand-made rails frame", [rails_frame()]))
    elif arguments:
        print("usage: stage5_bound.py [--rails]")
        return 2

    bound = analytic_bound()
    print("%-28s %7s %9s %9s  %s" % ("pattern", "frames", "|a-b| I", "|a-b| Q", "limit reached"))
    worst = [0, 0]
    any_reached = False
    for name, frames in rows:
        peak_i, peak_q, reached = peaks(frames)
        worst = [max(worst[0], peak_i), max(worst[1], peak_q)]
        any_reached = any_reached or reached
        print("%-28s %7d %9d %9d  %s" % (name, len(frames), peak_i, peak_q, "yes" if reached else "no"))

    print()
    print("largest |a-b|      I %d, Q %d" % tuple(worst))
    print("analytic bound     %d" % bound)
    print("limit              %d" % LIMIT)
    failed = False
    if any_reached:
        print("FAIL  the stage-5 difference limit is reached")
        failed = True
    if max(worst) > bound:
        print("FAIL  a difference exceeds the analytic bound")
        failed = True
    if failed:
        return 1
    print("PASS  margin %d below the limit" % (LIMIT - max(worst)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
