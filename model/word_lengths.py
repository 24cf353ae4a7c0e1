#!/usr/bin/env python3
"""Word-length confirmation."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model  # noqa: E402
import signals  # noqa: E402

BACKOFF = 12.0
FWORD = 546
RESIDUAL = 250.0
DRIFT_PPM = 10.0
SNR = -6.0
GUARD = 2
USEFUL_START = np.array(model.tables.USEFUL_START)

# Nominal gain of the fixed-point path over floating point
NPSS_SCALE = math.sqrt(5) * 31
NSSS_SCALE = math.sqrt(5) * (31 / 32) ** 2


def sample_gain(signal):
    rms = np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    return 127 * 10 ** (-BACKOFF / 20) / rms


def float_bins(signal, starts, fword, shift=True):
    """Exact mixer and transform in bin order, shape (..., 11, 16)."""
    index = model.window_indices(starts)
    step = fword + (model.HALF_SUBCARRIER if shift else 0)
    mixed = signal[index] * np.exp(-2j * np.pi * index * step / 65536)
    return np.fft.fft(mixed, axis=-1) / 16


def float_npss(signal, starts, fword, shift=True, fold=True):
    """Coherent sums with the exact replica; without fold the replica is the bare sequence."""
    bins = float_bins(signal, starts, fword, shift)[..., model.NPSS_BIN]
    replica = signals.npss_sequence()
    if fold:
        symbol = np.arange(11)[:, None]
        delta = model.WINDOW_START[symbol] - USEFUL_START[symbol]
        phase = np.exp(2j * np.pi * (np.arange(11) - 6) * delta / 16
                       - 1j * np.pi * USEFUL_START[symbol] / 16)
        replica = replica * phase
    return (bins * np.conj(replica)).sum(axis=(-2, -1))


def fixed_npss(samples, starts, fword):
    c_re, c_im = model.lane_offset(samples, starts, fword)
    return c_re + 1j * c_im


def float_nsss(signal, start, fword):
    """Accumulators of every hypothesis with exact arithmetic, shape (2016,)."""
    bins = float_bins(signal, np.array(start), fword)[:, model.NSSS_BIN].reshape(132)
    useful = USEFUL_START
    symbol = np.arange(132) // 12
    tone = np.arange(132) % 12 - 6
    delta = model.WINDOW_START[symbol] - useful[symbol]
    corrected = bins * np.exp(-2j * np.pi * tone * delta / 16 + 1j * np.pi * useful[symbol] / 16)
    n = np.arange(132)
    wrapped = n % 131
    result = np.zeros((126, 4, 4), dtype=complex)
    for root in range(126):
        chirp = np.exp(1j * np.pi * (root + 3) * wrapped * (wrapped + 1) / 131)
        for q in range(4):
            for f in range(4):
                weight = model.SCRAMBLE[q] * 1j ** ((f * n) % 4)
                result[root, q, f] = (corrected * chirp * weight).sum()
    return result.reshape(2016)


def fixed_nsss(samples, start, fword):
    acc_re, acc_im = model.nsss_accumulators(*model.nsss_corrected(samples, start, fword))
    return (acc_re + 1j * acc_im).reshape(2016)


def decibels(value):
    return 10 * math.log10(value)


def npss_figures(values, true, scale, ideal):
    power = np.abs(values) ** 2
    others = np.delete(power, range(true - GUARD, true + GUARD + 1))
    return (20 * math.log10(abs(values[true]) / (scale * ideal)),
            decibels(power[true] / others.max()),
            decibels(power[true] / power.mean()))


def nsss_figures(values, true, scale, ideal):
    power = np.abs(values) ** 2
    others = np.delete(power, true)
    return (20 * math.log10(abs(values[true]) / (scale * ideal)),
            decibels(power[true] / others.max()),
            decibels(power[true] / power.mean()))


def scenario(snr, residual, drift_ppm, seed):
    """Signal with NPSS at offset 1200 of a full window and NSSS in the first candidate."""
    t0 = 100
    npss = t0 + 1200
    count = t0 + 2400 + model.LAST_SAMPLE + 16
    carrier = signals.carrier_of(FWORD) + residual
    period = 2400 * (1 + drift_ppm * 1e-6)
    signal = signals.baseband(count, float(npss), 200, frame_number=2, carrier=carrier,
                              snr_db=snr, frame_period=period, seed=seed)
    return t0, npss, signal


def table_rows():
    rows = []
    hypothesis = model.hypothesis_of(200, 2)
    for label, snr, residual, drift in (("clean", None, 0.0, 0.0),
                                        ("noisy", SNR, RESIDUAL, DRIFT_PPM)):
        t0, npss, signal = scenario(snr, residual, drift, seed=5)
        gain = sample_gain(signal)
        samples = signals.quantize(signal, BACKOFF)
        starts = t0 + np.arange(2400)

        # correlate NPSS over a full window
        print("word_lengths: NPSS %s" % label, flush=True)
        fixed = fixed_npss(samples, starts, FWORD)
        exact = float_npss(signal * gain, starts, FWORD)
        rows.append(("NPSS", label, "fixed") + npss_figures(fixed, npss - t0, NPSS_SCALE,
                                                             121 * gain))
        rows.append(("NPSS", label, "float") + npss_figures(exact, npss - t0, 1.0,
                                                             121 * gain))

        # score NSSS over every hypothesis
        print("word_lengths: NSSS %s" % label, flush=True)
        fixed = fixed_nsss(samples, npss + 960, FWORD)
        exact = float_nsss(signal * gain, npss + 960, FWORD)
        rows.append(("NSSS", label, "fixed") + nsss_figures(fixed, hypothesis, NSSS_SCALE,
                                                             132 * gain))
        rows.append(("NSSS", label, "float") + nsss_figures(exact, hypothesis, 1.0,
                                                             132 * gain))
    return rows


def half_subcarrier_rows():
    """Gain at the true offset with and without the half-subcarrier correction."""
    _, npss, clean = scenario(None, 0.0, 0.0, seed=6)
    gain = sample_gain(clean)
    samples = signals.quantize(clean, BACKOFF)
    start = np.array([npss])
    ideal = 121 * gain
    bare = float_npss(clean * gain, start, FWORD, shift=False, fold=False)[0]
    unfolded = float_npss(clean * gain, start, FWORD, fold=False)[0]
    exact = float_npss(clean * gain, start, FWORD)[0]
    fixed = fixed_npss(samples, start, FWORD)[0] / NPSS_SCALE
    return [("no shift, bare replica, float", 20 * math.log10(abs(bare) / ideal)),
            ("shift, bare replica, float", 20 * math.log10(abs(unfolded) / ideal)),
            ("shift, folded replica, float", 20 * math.log10(abs(exact) / ideal)),
            ("shift, folded replica, fixed", 20 * math.log10(abs(fixed) / ideal))]


def drift_rows(frames=256, span=24):
    """Accumulated peak over 256 frames of a 10 ppm drift, with and without d."""
    t0 = 100
    npss = t0 + span // 2
    count = npss + int(frames * 2400 * (1 + DRIFT_PPM * 1e-6)) + 400
    rows = []
    reference = None
    for label, ppm, advance in (("no drift", 0.0, 0),
                                ("10 ppm, d = 0", DRIFT_PPM, 0),
                                ("10 ppm, d set", DRIFT_PPM, None)):
        print("word_lengths: drift %s" % label, flush=True)
        period = 2400 * (1 + ppm * 1e-6)
        if advance is None:
            advance = round((period - 2400) * 65536) & 0xFFFFFF
        signal = signals.baseband(count, float(npss), 9, carrier=signals.carrier_of(FWORD),
                                  frame_period=period, snr_db=SNR, seed=7)
        samples = signals.quantize(signal, BACKOFF)
        sums = np.zeros(span)
        for n in range(frames):
            start = model.pass_start(t0, n, advance)
            c = fixed_npss(samples, start + np.arange(span), FWORD)
            sums += np.abs(c) ** 2
        peak = sums.max()
        reference = reference or peak
        rows.append((label, advance, int(np.argmax(sums)), decibels(peak / reference)))
    return rows


def main():
    rows = table_rows()
    half = half_subcarrier_rows()
    drift = drift_rows()

    print()
    print("Coherent gain and detection margin, 8-bit samples at %.0f dB backoff" % BACKOFF)
    print("(noisy: SNR %.0f dB, %.0f Hz residual carrier, %.0f ppm sample clock; margins in dB,"
          % (SNR, RESIDUAL, DRIFT_PPM))
    print(" NPSS over %d offsets outside +-%d of the true one, NSSS over the other 2015 hypotheses)"
          % (2400, GUARD))
    print()
    print("%-6s %-6s %-6s %10s %14s %14s" % ("signal", "case", "path", "gain dB",
                                            "over next dB", "over mean dB"))
    for name, label, path, gain, margin, mean in rows:
        print("%-6s %-6s %-6s %10.2f %14.2f %14.2f" % (name, label, path, gain, margin, mean))

    print()
    print("Half-subcarrier correction, NPSS gain at the true offset")
    for label, gain in half:
        print("  %-32s %7.2f dB" % (label, gain))

    print()
    print("Frame advance, NPSS accumulated over 256 frames at SNR %.0f dB" % SNR)
    print("  %-16s %10s %8s %14s" % ("case", "d", "peak t", "peak dB"))
    for label, advance, peak_t, level in drift:
        print("  %-16s %10s %8d %14.2f" % (label, "0x%06x" % advance, peak_t, level))

    fixed_gain = half[3][1]
    if fixed_gain < -1.0:
        print("word_lengths: FAIL, fixed-point gain %.2f dB is more than 1 dB below ideal"
              % fixed_gain)
        sys.exit(1)
    print("word_lengths: fixed-point gain within 1 dB of ideal")


if __name__ == "__main__":
    main()
