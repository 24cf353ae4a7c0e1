#!/usr/bin/env python3
"""NSSS accumulator bound."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model  # noqa: E402

GROUP_LIMIT = 1 << 16
ELEMENT_LIMIT = 1 << 11


def window_norm():
    """Largest l2 norm of the 16 transform outputs of one window."""

    # The mixer scales by sqrt(c^2 + s^2) = sqrt(5) and turns, so only |i + jq| matters.
    levels = model.COSINE_LEVEL ** 2 + model.SINE_LEVEL ** 2
    largest_sample = math.sqrt(levels.max() * 2 * 128 ** 2)
    norm = 4 * largest_sample
    print("mixer: |x| <= %.1f, window norm <= %.1f" % (largest_sample, norm))

    # Each rounding adds at most 0.5 to each of the 32 real parts, and a clamp only shrinks.
    rounding = math.sqrt(32 * 0.25)
    twiddle = np.hypot(model.TWIDDLE_RE, model.TWIDDLE_IM).max() / 256
    for stage in ("span 8", "span 4", "twiddle", "span 2", "span 1"):
        norm = (twiddle * norm if stage == "twiddle" else norm / math.sqrt(2)) + rounding
        print("%-8s norm <= %.1f" % (stage, norm))
    return norm


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bit", type=int, default=28, help="power bit that must stay 0")
    power_bit = parser.parse_args().bit
    bins = window_norm()
    correction = np.hypot(model.CORRECTION_RE, model.CORRECTION_IM)
    chirp = np.hypot(model.CHIRP_RE, model.CHIRP_IM)

    # bound each root by Cauchy-Schwarz over each symbol, plus the two roundings
    worst = 0.0
    worst_root = 0
    largest_element = 0.0
    for root in range(model.ROOTS):
        phase = ((root + 3) * model.CHIRP_BASE) % 131
        gain = correction * chirp[phase] / 1024
        symbols = np.sqrt((gain.reshape(model.WINDOWS, 12) ** 2).sum(axis=1))
        errors = (chirp[phase] / 32 + 1) * math.sqrt(0.5)
        bound = bins * symbols.sum() + errors.sum()
        largest_element = max(largest_element, (bins * gain + errors).max())
        if bound > worst:
            worst, worst_root = bound, root
    print("largest gain %.4f, element |z| <= %.1f" % (correction.max() * chirp.max() / 1024, largest_element))
    print("accumulator |A| <= %.1f (root %d), power < %.0f" % (worst, worst_root + 3, worst ** 2))

    # compare with the largest accumulator of the saturating case
    here = os.path.dirname(os.path.abspath(__file__))
    folder = os.path.join(here, "..", "tests", "cases", "nsss_saturate")
    with open(os.path.join(folder, "samples.hex")) as handle:
        fields = [int(line, 16) for line in handle if line.strip()]
    i = np.array([model.signed(f & 0xFF, 8) for f in fields], dtype=np.int64)
    q = np.array([model.signed(f >> 8, 8) for f in fields], dtype=np.int64)
    with open(os.path.join(folder, "config.hex")) as handle:
        config = [int(line, 16) for line in handle if line.strip()]
    seen = 0.0
    for candidate in range(2):
        start = config[9] + config[6] + candidate * model.FRAME_SAMPLES
        acc_re, acc_im = model.nsss_accumulators(*model.nsss_corrected((i, q), start, config[10]))
        seen = max(seen, float(np.hypot(acc_re, acc_im).max()))
    print("case nsss_saturate: largest |A| %.1f" % seen)

    # check the widths and the power bit
    failed = False
    if 33 * largest_element >= GROUP_LIMIT or largest_element >= ELEMENT_LIMIT:
        print("FAIL  an element or a group sum can leave its register")
        failed = True
    if seen > worst:
        print("FAIL  the case exceeds the bound")
        failed = True
    if worst ** 2 >= 2 ** power_bit:
        print("FAIL  power can reach 2^%d" % power_bit)
        failed = True
    if failed:
        sys.exit(1)
    print("PASS  power stays below 2^%d for every input, so bit %d of the scaled power is 0"
          % (power_bit, power_bit))


if __name__ == "__main__":
    main()
