#!/usr/bin/env python3
"""NB-IoT downlink baseband at 240 ksps."""

import numpy as np

SAMPLE_RATE = 240000.0
FRAME_SAMPLES = 2400
SUBFRAME_SAMPLES = 240
SLOT_SAMPLES = 120
SYMBOL_SAMPLES = 16
FIRST_PREFIX = 1.25
PREFIX = 1.125

COVER = [1, 1, 1, 1, -1, -1, 1, 1, 1, -1, 1]
HADAMARD_ROW = [0, 31, 63, 127]


def npss_sequence():
    """NPSS symbols 3 to 13 on subcarriers 0 to 10 (3GPP TS 36.211, section 10.2.7.1)."""
    n = np.arange(11)
    chirp = np.exp(-1j * np.pi * 5 * n * (n + 1) / 11)
    return np.array([sign * chirp for sign in COVER])


def nsss_sequence(cell_id, frame_number):
    """NSSS of 132 resource elements (3GPP TS 36.211, section 10.2.7.2)."""
    n = np.arange(132)
    wrapped = n % 131
    root = cell_id % 126 + 3
    row = HADAMARD_ROW[cell_id // 126]
    scramble = np.array([1 - 2 * (bin(row & (m % 128)).count("1") & 1) for m in n])
    shift = (33.0 / 132.0) * ((frame_number // 2) % 4)
    return (scramble * np.exp(-2j * np.pi * shift * n)
            * np.exp(-1j * np.pi * root * wrapped * (wrapped + 1) / 131))


def frame_grid(cell_id, frame_number, data, rng):
    """Resource grid of one frame, shape (subframe, symbol, subcarrier)."""
    grid = np.zeros((10, 14, 12), dtype=complex)

    # fill data at unit power
    if data:
        bits = rng.integers(0, 2, size=(10, 14, 12, 2))
        grid[:] = ((1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])) / np.sqrt(2)
        grid[5, :3, :] = 0
        grid[9, :3, :] = 0

    # place NPSS in subframe 5
    grid[5, 3:, :] = 0
    grid[5, 3:, :11] = npss_sequence()

    # place NSSS in subframe 9 of even frames
    if frame_number % 2 == 0:
        grid[9, 3:, :] = nsss_sequence(cell_id, frame_number).reshape(11, 12)
    return grid


def symbol_position(offset):
    """Symbol number in the subframe and time after its useful-part start."""
    slot = np.floor(offset / SLOT_SAMPLES).astype(int)
    inside = offset - SLOT_SAMPLES * slot
    first_length = FIRST_PREFIX + SYMBOL_SAMPLES
    other_length = PREFIX + SYMBOL_SAMPLES
    later = np.floor((inside - first_length) / other_length).astype(int) + 1
    symbol = np.where(inside < first_length, 0, later)
    useful = np.where(symbol == 0, FIRST_PREFIX,
                      first_length + other_length * (symbol - 1) + PREFIX)
    return 7 * slot + symbol, inside - useful


def baseband(count, npss_start, cell_id, frame_number=0, carrier=0.0, snr_db=None,
             frame_period=2400.0, data=True, seed=1):
    """Complex baseband of count samples.

    npss_start is the (fractional) sample at which subframe 5 of frame frame_number begins,
    carrier is in Hz, and frame_period sets the sample-clock drift (samples per frame).
    """
    rng = np.random.default_rng(seed)
    scale = FRAME_SAMPLES / frame_period
    origin = npss_start - 5 * SUBFRAME_SAMPLES / scale

    # map each sample onto the transmit time grid
    time = (np.arange(count) - origin) * scale
    frame = np.floor(time / FRAME_SAMPLES).astype(int)
    inside = time - FRAME_SAMPLES * frame
    subframe = np.floor(inside / SUBFRAME_SAMPLES).astype(int)
    symbol, after = symbol_position(inside - SUBFRAME_SAMPLES * subframe)

    # build grids for the frames touched
    first = frame.min()
    grids = np.array([frame_grid(cell_id, (frame_number + index) % 1024, data, rng)
                      for index in range(first, frame.max() + 1)])
    values = grids[frame - first, subframe, symbol]

    # sum subcarriers with the half-subcarrier shift, cyclic prefix included
    tone = np.arange(12) - 6 + 0.5
    signal = (values * np.exp(2j * np.pi * tone[None, :] * after[:, None] / SYMBOL_SAMPLES)).sum(axis=1)

    # apply carrier offset and noise
    signal = signal * np.exp(2j * np.pi * carrier * np.arange(count) / SAMPLE_RATE)
    if snr_db is not None:
        noise_power = np.mean(np.abs(signal) ** 2) / 10 ** (snr_db / 10)
        noise = rng.normal(size=count) + 1j * rng.normal(size=count)
        signal = signal + noise * np.sqrt(noise_power / 2)
    return signal


def quantize(signal, backoff_db=12.0):
    """Signed 8-bit I and Q with the RMS of each component backoff_db below full scale."""
    rms = np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    gain = 127 * 10 ** (-backoff_db / 20) / rms
    i = np.clip(np.floor(signal.real * gain + 0.5), -128, 127).astype(np.int64)
    q = np.clip(np.floor(signal.imag * gain + 0.5), -128, 127).astype(np.int64)
    return i, q


def carrier_of(fword):
    """Carrier offset in Hz that NCO word fword removes."""
    fword = fword - 65536 if fword >= 32768 else fword
    return fword * SAMPLE_RATE / 65536
