#!/usr/bin/env python3
"""Correlator reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tables as tables  # noqa: E402

LANES = 4
WINDOW_START = np.array(tables.WINDOW_START, dtype=np.int64)
WINDOWS = 11
WINDOW_SAMPLES = 16
OFFSET_SAMPLES = WINDOWS * WINDOW_SAMPLES
FRAME_SAMPLES = 2400
RING_SAMPLES = 4096
LAST_SAMPLE = 239
OFFSET_SPAN = LAST_SAMPLE + 1
MIN_WINDOW = 64
MAX_WINDOW = 2400
ROOTS = 126
HYPOTHESES = 2016
SCORE_WORDS = 504
HALF_SUBCARRIER = 2048

WORD_LANE = 1
WORD_DETECT = 2
WORD_NSSS = 3
WORD_ERROR = 4

ERROR_PASS_OVERRUN = 1
ERROR_SAMPLE_RESET = 2
ERROR_NSSS_OVERRUN = 3

# NCO levels by octant
COSINE_LEVEL = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE_LEVEL = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# Tables as arrays
REPLICA_RE = np.array([v[0] for v in tables.REPLICA], dtype=np.int64).reshape(WINDOWS, 11)
REPLICA_IM = np.array([v[1] for v in tables.REPLICA], dtype=np.int64).reshape(WINDOWS, 11)
CORRECTION_RE = np.array([v[0] for v in tables.CORRECTION], dtype=np.int64)
CORRECTION_IM = np.array([v[1] for v in tables.CORRECTION], dtype=np.int64)
CHIRP_RE = np.array([v[0] for v in tables.CHIRP], dtype=np.int64)
CHIRP_IM = np.array([v[1] for v in tables.CHIRP], dtype=np.int64)
CHIRP_BASE = np.array(tables.CHIRP_BASE, dtype=np.int64)
TWIDDLE_RE = np.array([v[0] for v in tables.TWIDDLE], dtype=np.int64)
TWIDDLE_IM = np.array([v[1] for v in tables.TWIDDLE], dtype=np.int64)

# FFT twiddle exponent and output order
TWIDDLE_BLOCK = [0, 2, 1, 3]
TWIDDLE_EXPONENT = np.array([(i % 4) * TWIDDLE_BLOCK[i // 4] for i in range(16)], dtype=np.int64)
BIT_REVERSE = np.array([int("{:04b}".format(p)[::-1], 2) for p in range(16)], dtype=np.int64)

# Used bins
NPSS_BIN = np.array([(n - 6) % 16 for n in range(11)], dtype=np.int64)
NSSS_BIN = np.array([(k - 6) % 16 for k in range(12)], dtype=np.int64)

# NSSS scrambling rows (3GPP TS 36.211, section 10.2.7.2)
HADAMARD_ROW = [0, 31, 63, 127]
RE_INDEX = np.arange(132, dtype=np.int64)
SCRAMBLE = np.array([[1 - 2 * (bin(row & (n % 128)).count("1") & 1) for n in range(132)]
                     for row in HADAMARD_ROW], dtype=np.int64)

DEFAULT_CONFIG = {
    "window_start": 0,
    "window_length": 2400,
    "frames_m1": 0,
    "frame_advance": 0,
    "power_shift": 0,
    "threshold": 0x80,
    "nsss_distance": 960,
    "nsss_shift": 0,
    "nsss_auto": 0,
    "nsss_base": 0,
    "nsss_fword": 0,
    "nco": [0] * LANES,
}


def round_half(value):
    # A difference of +1023 after a saturated twiddle would round to +512, so clamp as the RTL does.
    return np.minimum((value + 1) >> 1, 511)


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Capture and ring

def pack_words(i, q):
    """Ring words of four samples, oldest in the low bits; a partial last word is dropped."""
    words = []
    for start in range(0, len(i) - len(i) % 4, 4):
        word = 0
        for j in range(4):
            field = (int(i[start + j]) & 0xFF) | ((int(q[start + j]) & 0xFF) << 8)
            word |= field << (16 * j)
        words.append(word)
    return words


def ring_address(index):
    """Ring memory, macro address and lane of an absolute sample index."""
    return (index >> 11) & 1, (index >> 2) & 0x1FF, index & 3


# Schedule

def pass_start(window_start, n, frame_advance):
    """Unwrapped start of pass n; the hardware keeps it mod 2^16."""
    advance = signed(frame_advance, 24)
    return window_start + ((n * (FRAME_SAMPLES * 65536 + advance) + 32768) >> 16)


def window_indices(a):
    """Absolute indices of the 176 samples streamed for subframe start a, shape (..., 11, 16)."""
    a = np.asarray(a, dtype=np.int64)
    return a[..., None, None] + WINDOW_START[:, None] + np.arange(16, dtype=np.int64)


def clamp_window(length):
    return min(max(length, MIN_WINDOW), MAX_WINDOW)


# NCO and mixer

def mix(i, q, index, fword):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    step = (fword + HALF_SUBCARRIER) & 0xFFFF
    phase = ((np.asarray(index, dtype=np.int64) & 0xFFFF) * step) & 0xFFFF
    octant = phase >> 13
    cosine = COSINE_LEVEL[octant]
    sine = SINE_LEVEL[octant]
    return cosine * i + sine * q, cosine * q - sine * i


# FFT16

def fft16(x_re, x_im, order="position"):
    """Transform along the last axis; order "position" as the pipeline emits, or "bin"."""
    xr = np.asarray(x_re, dtype=np.int64)
    xi = np.asarray(x_im, dtype=np.int64)

    # add and subtract at span 8
    ar, br = xr[..., :8], xr[..., 8:]
    ai, bi = xi[..., :8], xi[..., 8:]
    s1r = np.concatenate([round_half(ar + br), round_half(ar - br)], axis=-1)
    s1i = np.concatenate([round_half(ai + bi), round_half(ai - bi)], axis=-1)

    # combine at span 4, turning the lower half by -j
    s2r = np.empty_like(s1r)
    s2i = np.empty_like(s1i)
    s2r[..., 0:4] = round_half(s1r[..., 0:4] + s1r[..., 4:8])
    s2i[..., 0:4] = round_half(s1i[..., 0:4] + s1i[..., 4:8])
    s2r[..., 4:8] = round_half(s1r[..., 0:4] - s1r[..., 4:8])
    s2i[..., 4:8] = round_half(s1i[..., 0:4] - s1i[..., 4:8])
    s2r[..., 8:12] = round_half(s1r[..., 8:12] + s1i[..., 12:16])
    s2i[..., 8:12] = round_half(s1i[..., 8:12] - s1r[..., 12:16])
    s2r[..., 12:16] = round_half(s1r[..., 8:12] - s1i[..., 12:16])
    s2i[..., 12:16] = round_half(s1i[..., 8:12] + s1r[..., 12:16])

    # apply twiddles
    cosine = TWIDDLE_RE[TWIDDLE_EXPONENT]
    sine = TWIDDLE_IM[TWIDDLE_EXPONENT]
    ur = saturate((s2r * cosine - s2i * sine + 128) >> 8, -512, 511)
    ui = saturate((s2r * sine + s2i * cosine + 128) >> 8, -512, 511)

    # finish spans 2 and 1 in each block of four
    shape = ur.shape[:-1] + (4, 4)
    ur = ur.reshape(shape)
    ui = ui.reshape(shape)
    t0r, t0i = round_half(ur[..., 0] + ur[..., 2]), round_half(ui[..., 0] + ui[..., 2])
    t2r, t2i = round_half(ur[..., 0] - ur[..., 2]), round_half(ui[..., 0] - ui[..., 2])
    t1r, t1i = round_half(ur[..., 1] + ur[..., 3]), round_half(ui[..., 1] + ui[..., 3])
    t3r, t3i = round_half(ur[..., 1] - ur[..., 3]), round_half(ui[..., 1] - ui[..., 3])
    vr = np.stack([round_half(t0r + t1r), round_half(t0r - t1r),
                   round_half(t2r + t3i), round_half(t2r - t3i)], axis=-1)
    vi = np.stack([round_half(t0i + t1i), round_half(t0i - t1i),
                   round_half(t2i - t3r), round_half(t2i + t3r)], axis=-1)
    vr = vr.reshape(xr.shape)
    vi = vi.reshape(xi.shape)

    if order == "bin":
        return to_bin_order(vr), to_bin_order(vi)
    return vr, vi


def to_bin_order(values):
    values = np.asarray(values)
    result = np.empty_like(values)
    result[..., BIT_REVERSE] = values
    return result


# NPSS lane

def window_bins(samples, a, fword):
    """Mixed and transformed windows in bin order, shape (..., 11, 16)."""
    i, q = samples
    index = window_indices(a)
    yi, yq = mix(np.asarray(i)[index], np.asarray(q)[index], index, fword)
    return fft16(yi, yq, order="bin")


def correlate(bins_re, bins_im):
    """Coherent sum of the 121 replica products of one offset."""
    xr = bins_re[..., NPSS_BIN]
    xi = bins_im[..., NPSS_BIN]
    product_re = xr * REPLICA_RE - xi * REPLICA_IM
    product_im = xr * REPLICA_IM + xi * REPLICA_RE
    return product_re.sum(axis=(-2, -1)), product_im.sum(axis=(-2, -1))


def lane_offset(samples, a, fword):
    """Coherent sum (Cr, Ci) of the offset whose subframe starts at a."""
    return correlate(*window_bins(samples, a, fword))


def power(c_re, c_im, shift):
    c_re = np.asarray(c_re, dtype=np.int64)
    c_im = np.asarray(c_im, dtype=np.int64)
    return saturate((c_re * c_re + c_im * c_im) >> shift, 0, 4095)


def lane_pass(samples, start, length, fword, shift):
    """Power of every offset of one pass."""
    starts = start + np.arange(length, dtype=np.int64)
    c_re, c_im = lane_offset(samples, starts, fword)
    return power(c_re, c_im, shift)


def track_peak(sums):
    """Largest sum (first on ties), its offset and the 32-bit total."""
    peak = 0
    peak_t = 0
    total = 0
    for t, value in enumerate(int(v) for v in sums):
        if value > peak:
            peak = value
            peak_t = t
        total = (total + value) & 0xFFFFFFFF
    return peak, peak_t, total


def pack_sums(sums, length):
    """Sum words of one lane, three 20-bit fields a word."""
    words = [0] * ((length + 2) // 3)
    for t in range(length):
        words[t // 3] |= (int(sums[t]) & 0xFFFFF) << (20 * (t % 3))
    return words


# Report words

def lane_word(lane, above, peak_t, peak, total):
    return ((WORD_LANE << 60) | ((lane & 7) << 57) | ((1 if above else 0) << 56)
            | ((peak_t & 0xFFF) << 44) | ((peak & 0xFFFFF) << 24) | ((total >> 8) & 0xFFFFFF))


def detect_word(lane, peak_t, base, frames_m1, peak):
    return ((WORD_DETECT << 60) | ((lane & 7) << 57) | ((peak_t & 0xFFF) << 44)
            | ((base & 0xFFFF) << 28) | ((frames_m1 & 0xFF) << 20) | (peak & 0xFFFFF))


def nsss_word(candidate, hypothesis, start, score):
    return ((WORD_NSSS << 60) | ((candidate & 1) << 59) | ((hypothesis & 0x7FF) << 48)
            | ((start & 0xFFFF) << 32) | (score & 0xFFFF))


def error_word(code, pass_number, write_index):
    return ((WORD_ERROR << 60) | ((code & 0xF) << 56) | ((pass_number & 0xFF) << 48)
            | ((write_index & 0xFFFF) << 32))


def word_type(word):
    return (word >> 60) & 0xF


# Peak search

def peak_search(results, length, threshold):
    """Above flags and the detected lane (None when no lane is above)."""
    above = [16 * length * peak > threshold * total for peak, _, total in results]
    detected = None
    for lane, (peak, _, _) in enumerate(results):
        if above[lane] and (detected is None or peak > results[detected][0]):
            detected = lane
    return above, detected


# NSSS

def rotate_quarter(re, im, turns):
    """Multiply by j^turns elementwise."""
    turns = turns % 4
    out_re = np.where(turns == 0, re, np.where(turns == 1, -im, np.where(turns == 2, -re, im)))
    out_im = np.where(turns == 0, im, np.where(turns == 1, re, np.where(turns == 2, -im, -re)))
    return out_re, out_im


def nsss_corrected(samples, start, fword):
    """Resource elements after the symbol correction, index 12 * symbol + subcarrier."""
    bins_re, bins_im = window_bins(samples, start, fword)
    xr = bins_re[:, NSSS_BIN].reshape(132)
    xi = bins_im[:, NSSS_BIN].reshape(132)
    v_re = (xr * CORRECTION_RE - xi * CORRECTION_IM + 16) >> 5
    v_im = (xr * CORRECTION_IM + xi * CORRECTION_RE + 16) >> 5
    return v_re, v_im


def nsss_accumulators(v_re, v_im):
    """Accumulators A[r][q][f] as (re, im), shape (126, 4, 4)."""
    roots = np.arange(ROOTS, dtype=np.int64)[:, None] + 3
    phase = (roots * CHIRP_BASE[None, :]) % 131
    z_re = (v_re * CHIRP_RE[phase] - v_im * CHIRP_IM[phase] + 16) >> 5
    z_im = (v_re * CHIRP_IM[phase] + v_im * CHIRP_RE[phase] + 16) >> 5
    acc_re = np.zeros((ROOTS, 4, 4), dtype=np.int64)
    acc_im = np.zeros((ROOTS, 4, 4), dtype=np.int64)
    for f in range(4):
        rot_re, rot_im = rotate_quarter(z_re, z_im, f * RE_INDEX)
        for q in range(4):
            acc_re[:, q, f] = (SCRAMBLE[q] * rot_re).sum(axis=-1)
            acc_im[:, q, f] = (SCRAMBLE[q] * rot_im).sum(axis=-1)
    return acc_re, acc_im


def nsss_candidate(samples, start, fword, shift):
    """Scores of one candidate by hypothesis h = 16 r + 4 q + f."""
    acc_re, acc_im = nsss_accumulators(*nsss_corrected(samples, start, fword))
    scores = saturate((acc_re * acc_re + acc_im * acc_im) >> shift, 0, 65535)
    return scores.reshape(HYPOTHESES)


def score_words(scores):
    words = []
    for word in range(SCORE_WORDS):
        value = 0
        for f in range(4):
            value |= int(scores[4 * word + f]) << (16 * f)
        words.append(value)
    return words


def nsss(samples, base, fword, shift, distance=960):
    """Both candidate jobs: per-candidate scores, the score store and the two NSSS words."""
    candidate_scores = []
    reports = []
    for candidate in range(2):
        start = base + distance + candidate * FRAME_SAMPLES
        scores = nsss_candidate(samples, start, fword, shift)
        best = int(np.argmax(scores))
        candidate_scores.append(scores)
        reports.append(nsss_word(candidate, best, start, int(scores[best])))
    store = np.maximum(candidate_scores[0], candidate_scores[1])
    return {"scores": candidate_scores, "store": score_words(store), "reports": reports}


def cell_identity(hypothesis):
    """Cell identity and frame ramp of a hypothesis."""
    root = hypothesis // 16
    scramble = (hypothesis // 4) % 4
    ramp = hypothesis % 4
    return 126 * scramble + root, ramp


def hypothesis_of(cell_id, frame_number):
    root = cell_id % 126
    scramble = cell_id // 126
    ramp = (frame_number // 2) % 4
    return 16 * root + 4 * scramble + ramp


# Search

def search(samples, config, nsss_between=False):
    """Whole search as the block runs it after START, assuming no overrun or reset.

    samples is (i, q), indexed by absolute sample index. With nsss_between the NSSS jobs from
    NSSS_BASE run after the first pass.
    """
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    length = clamp_window(settings["window_length"])
    frames = settings["frames_m1"] + 1
    lanes = len(settings["nco"])
    shift = settings["power_shift"]

    reports = []
    sums = [np.zeros(length, dtype=np.int64) for _ in range(lanes)]
    store = None
    starts = []
    for n in range(frames):
        start = pass_start(settings["window_start"], n, settings["frame_advance"])
        starts.append(start)

        # accumulate every lane
        for lane in range(lanes):
            powers = lane_pass(samples, start, length, settings["nco"][lane], shift)
            sums[lane] = powers if n == 0 else sums[lane] + powers

        # run commanded jobs between passes
        if nsss_between and n == 0:
            job = nsss(samples, settings["nsss_base"], settings["nsss_fword"],
                       settings["nsss_shift"], settings["nsss_distance"])
            reports += job["reports"]
            store = job["store"]

    # report lanes
    results = [track_peak(sums[lane]) for lane in range(lanes)]
    above, detected = peak_search(results, length, settings["threshold"])
    for lane, (peak, peak_t, total) in enumerate(results):
        reports.append(lane_word(lane, above[lane], peak_t, peak, total))

    # report detection
    base = None
    if detected is not None:
        peak, peak_t, _ = results[detected]
        base = starts[-1] + peak_t
        reports.append(detect_word(detected, peak_t, base, frames - 1, peak))

    # follow with NSSS
    if detected is not None and settings["nsss_auto"]:
        job = nsss(samples, base, settings["nco"][detected], settings["nsss_shift"],
                   settings["nsss_distance"])
        reports += job["reports"]
        store = job["store"]

    return {
        "reports": reports,
        "sums": [[int(v) for v in lane_sums] for lane_sums in sums],
        "sum_words": [pack_sums(lane_sums, length) for lane_sums in sums],
        "results": results,
        "above": above,
        "detected": detected,
        "base": base,
        "starts": starts,
        "scores": store,
    }


# Start checks

def start_lag(write_index, start):
    """Samples from start to write_index as a signed 16-bit number; negative means ahead."""
    return signed(write_index - start, 16)


def pass_start_error(write_index, start):
    """Error code of a pass whose first offset the ring has already overwritten, else None."""
    return ERROR_PASS_OVERRUN if start_lag(write_index, start) > RING_SAMPLES else None


def job_start_error(write_index, start, base, resume=None):
    """Error code with which a candidate job ends before it streams, else None.

    resume is the write_index at which capture last resumed after a sample reset (0 after a
    core reset), or None when that lies 32,768 or more samples back. A resume point after base
    and no later than the candidate's last sample breaks the time scale of the job.
    """
    if resume is not None:
        gap = (resume - base) & 0xFFFF
        span = (start + OFFSET_SPAN - base) & 0xFFFF
        if 0 < gap < span:
            return ERROR_SAMPLE_RESET
    if start_lag(write_index, start) > RING_SAMPLES:
        return ERROR_NSSS_OVERRUN
    return None


def nsss_search(samples, config):
    """NSSS_START while idle: both jobs from NSSS_BASE with NSSS_FWORD."""
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    return nsss(samples, settings["nsss_base"], settings["nsss_fword"], settings["nsss_shift"],
                settings["nsss_distance"])


# Self-check

def check_fft(rng):
    x_re = rng.integers(-384, 385, size=(20000, 16))
    x_im = rng.integers(-384, 385, size=(20000, 16))
    bins_re, bins_im = fft16(x_re, x_im, order="bin")
    exact = np.fft.fft(x_re + 1j * x_im, axis=-1) / 16
    error = np.abs(bins_re + 1j * bins_im - exact)
    largest = int(max(np.abs(bins_re).max(), np.abs(bins_im).max()))
    print("check: FFT16 against numpy, 20000 blocks: max error %.2f, rms %.2f LSB, largest %d"
          % (error.max(), np.sqrt(np.mean(error ** 2)), largest))
    return error.max() < 3.0 and largest <= 511


def check_npss(signals):
    start = 400
    truth = start + 45
    fword = 273
    count = start + 64 + LAST_SAMPLE + 8
    samples = signals.quantize(signals.baseband(count, float(truth), 17,
                                                carrier=signals.carrier_of(fword), snr_db=0.0,
                                                seed=2))
    config = {"window_start": start, "window_length": 64, "power_shift": 20,
              "nco": [0, fword, 546, (-273) & 0xFFFF]}
    result = search(samples, config)
    print("check: NPSS at offset %d on lane 1: detected lane %s, base %s"
          % (truth - start, result["detected"], result["base"]))
    return result["detected"] == 1 and result["base"] == truth


def check_nsss(signals):
    base = 300
    fword = (-546) & 0xFFFF
    passed = True
    for candidate, frame_number in ((0, 6), (1, 3)):
        cell = 17 + 200 * candidate
        count = base + 960 + FRAME_SAMPLES + LAST_SAMPLE + 8
        samples = signals.quantize(signals.baseband(count, float(base), cell,
                                                    frame_number=frame_number,
                                                    carrier=signals.carrier_of(fword),
                                                    snr_db=0.0, seed=3))
        result = nsss(samples, base, fword, 16)
        best = (result["reports"][candidate] >> 48) & 0x7FF
        expected = hypothesis_of(cell, frame_number + candidate)
        print("check: NSSS of cell %d in candidate %d: best hypothesis %d, expected %d"
              % (cell, candidate, best, expected))
        passed = passed and best == expected
    return passed


def check_starts():
    base = 1000
    start = base + 960
    cases = [
        (job_start_error(start + 100, start, base), None),
        (job_start_error(start + 4096, start, base), None),
        (job_start_error(start + 4097, start, base), ERROR_NSSS_OVERRUN),
        (job_start_error(start - 30000, start, base), None),
        (job_start_error(start + 100, start, base, resume=base), None),
        (job_start_error(start + 100, start, base, resume=base + 1), ERROR_SAMPLE_RESET),
        (job_start_error(start + 100, start, base, resume=start + LAST_SAMPLE), ERROR_SAMPLE_RESET),
        (job_start_error(start + 300, start, base, resume=start + OFFSET_SPAN), None),
        (job_start_error(5, 70, (-500) & 0xFFFF, resume=0), ERROR_SAMPLE_RESET),
        (pass_start_error(5000, 904), None),
        (pass_start_error(5000, 903), ERROR_PASS_OVERRUN),
    ]
    passed = all(seen == expected for seen, expected in cases)
    print("check: start rules on %d cases: %s" % (len(cases), "pass" if passed else "FAIL"))
    return passed


def main():
    import signals

    rng = np.random.default_rng(1)
    results = [check_fft(rng), check_npss(signals), check_nsss(signals), check_starts()]
    if not all(results):
        print("check: FAIL")
        sys.exit(1)
    print("check: PASS")


if __name__ == "__main__":
    main()
