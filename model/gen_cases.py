#!/usr/bin/env python3
"""Testbench cases.

Each case directory holds config.hex, samples.hex, reports.hex, sums.hex and scores.hex.
Config words 23 to 31 are case-specific:

  23  ERROR word compare mask, bits 63:32 (a set bit is compared)
  24  ERROR word compare mask, bits 31:0
  25  lowest accepted write_index field of an ERROR word
  26  highest accepted write_index field of an ERROR word
  27  cell identity of the generated signal, or 0xFFFFFFFF without NSSS
  28  subframe-5 start of the NPSS that pass 0 should find, or 0xFFFFFFFF without NPSS
  29 to 31  0, except in the two cases below

Case abort_config holds the words of its own search, then those of a second search of the same
samples with FRAMES - 1, THRESHOLD and WINDOW_LENGTH from words 29, 30 and 31. Case abort_nsss
holds the words of its search (NSSS_AUTO off), then those of NSSS jobs from its NSSS_BASE, then
those of jobs with NSSS_BASE, NSSS_FWORD and NSSS_SHIFT from words 29, 30 and 31.

Words 23 and 24 are 0xFFFFFFFF in every case without a partly masked ERROR word. The
write_index of a pass overrun depends on how the sample and core clocks line up, so the
overrun case compares it only against the range in words 25 and 26.
"""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model  # noqa: E402
import signals  # noqa: E402

CORE_PER_SAMPLE_CLOCK = 115.0 / 7.68
NONE = 0xFFFFFFFF

# Carrier hypotheses, about 1 kHz apart
NCO_WORDS = [(-273) & 0xFFFF, 0, 273, 546]


def power_shift_for(samples, starts, fwords, target=3000):
    """Smallest shift that keeps the largest single-frame power near target."""
    largest = 0
    for fword in fwords:
        c_re, c_im = model.lane_offset(samples, np.asarray(starts), fword)
        largest = max(largest, int((c_re * c_re + c_im * c_im).max()))
    return max(0, math.ceil(math.log2(max(largest, 1) / target)))


def nsss_shift_for(samples, base, fword, target=50000):
    largest = 0
    for candidate in range(2):
        start = base + 960 + candidate * model.FRAME_SAMPLES
        acc_re, acc_im = model.nsss_accumulators(*model.nsss_corrected(samples, start, fword))
        largest = max(largest, int((acc_re * acc_re + acc_im * acc_im).max()))
    return max(0, math.ceil(math.log2(max(largest, 1) / target)))


def arrival(index, prefill, pace):
    """Core cycle at which a sample index is in the ring, both clocks from cycle 0."""
    if index < prefill:
        smp_cycles = index + 1
    else:
        smp_cycles = prefill + (index - prefill + 1) * pace
    word_end = (index | 3) - index
    return (smp_cycles + word_end) * CORE_PER_SAMPLE_CLOCK + 8


def first_overrun(begin, end, oldest, prefill, pace, count):
    """First ring write in [begin, end) that would overwrite oldest(cycle), else None."""
    for last in range(3, count, 4):
        written = arrival(last, prefill, pace)
        if written < begin:
            continue
        if written >= end:
            break
        if last - 4096 - oldest(written) >= 0:
            return last, written
    return None


def timeline(config, count, prefill, pace, jobs_after_first=None, jobs_auto=None):
    """Rough cycle plan of the search: passes and jobs, ring margin and any overrun."""
    length = model.clamp_window(config["window_length"])
    frames = config["frames_m1"] + 1
    clock = 0.0
    for n in range(frames):
        start = model.pass_start(config["window_start"], n, config["frame_advance"])
        begin = max(clock, arrival(start + length + model.LAST_SAMPLE, prefill, pace))
        end = begin + model.OFFSET_SAMPLES * length
        hit = first_overrun(begin, end, lambda cycle: start + int((cycle - begin) // 176),
                            prefill, pace, count)
        if hit:
            return {"overrun": hit, "pass": n}
        clock = end
        if n == 0 and jobs_after_first is not None:
            jobs = jobs_after_first
        elif n == frames - 1 and jobs_auto is not None:
            jobs = jobs_auto
        else:
            jobs = []
        clock += 400
        for job_start in jobs:
            begin = max(clock, arrival(job_start + model.LAST_SAMPLE, prefill, pace))
            end = begin + model.ROOTS * model.OFFSET_SAMPLES
            hit = first_overrun(begin, end, lambda cycle: job_start, prefill, pace, count)
            if hit:
                return {"overrun": hit, "job": job_start}
            clock = end
    return {"overrun": None, "cycles": clock}


def config_words(config, count, reports, sums, scores, prefill, pace, command, extra):
    words = [
        config["window_start"] & 0xFFFF,
        config["window_length"],
        config["frames_m1"],
        config["frame_advance"] & 0xFFFFFF,
        config["power_shift"],
        config["threshold"],
        config["nsss_distance"],
        config["nsss_shift"],
        config["nsss_auto"],
        config["nsss_base"] & 0xFFFF,
        config["nsss_fword"] & 0xFFFF,
    ]
    words += [config["nco"][k] if k < len(config["nco"]) else 0 for k in range(5)]
    words += [count, reports, prefill, pace, sums, scores, command]
    words += extra
    words += [0] * (32 - len(words))
    return words


def write_case(root, name, samples, config, result, prefill, pace, command, extra):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    i, q = samples
    count = len(i)
    sum_words = [w for lane in result.get("sum_words", []) for w in lane]
    scores = result.get("scores") or []
    words = config_words(config, count, len(result["reports"]), len(sum_words), len(scores),
                         prefill, pace, command, extra)

    # write the five files
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.writelines("%08x\n" % w for w in words)
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        handle.writelines("%02x%02x\n" % (int(b) & 0xFF, int(a) & 0xFF) for a, b in zip(i, q))
    for file_name, values in (("reports.hex", result["reports"]), ("sums.hex", sum_words),
                              ("scores.hex", scores)):
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.writelines("%016x\n" % v for v in values)

    types = ",".join(str(model.word_type(w)) for w in result["reports"])
    print("case %-13s samples %5d  reports %d (types %s)  sum words %d  score words %d"
          % (name, count, len(result["reports"]), types, len(sum_words), len(scores)))


def whole_words(count):
    return (count + 3) // 4 * 4 + 8


def make_config(**values):
    config = dict(model.DEFAULT_CONFIG)
    config["nco"] = list(NCO_WORDS)
    config.update(values)
    return config


def describe(result):
    for lane, (peak, peak_t, total) in enumerate(result["results"]):
        print("  lane %d  peak %7d at t %4d  total %10d  above %d"
              % (lane, peak, peak_t, total, result["above"][lane]))


def case_short(root):
    t0 = 500
    npss = t0 + 37
    count = whole_words(t0 + 64 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, float(npss), 97, frame_number=2,
                                                carrier=signals.carrier_of(273), snr_db=3.0,
                                                seed=11))
    config = make_config(window_start=t0, window_length=64)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    result = model.search(samples, config)
    describe(result)
    assert result["detected"] == 2 and result["base"] == npss
    assert timeline(config, count, count, 1)["overrun"] is None
    extra = [NONE, NONE, 0, 0, NONE, npss]
    write_case(root, "short", samples, config, result, count, 1, 1, extra)


def case_workload(root):
    t0 = 40
    npss = t0 + 2350
    cell = 311
    count = whole_words(npss + 960 + 2400 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, float(npss), cell, frame_number=6,
                                                carrier=signals.carrier_of(546), snr_db=0.0,
                                                seed=21))
    config = make_config(window_start=t0, window_length=2400, nsss_auto=1)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(2400), NCO_WORDS)
    config["nsss_shift"] = nsss_shift_for(samples, npss, 546)
    result = model.search(samples, config)
    describe(result)
    assert result["detected"] == 3 and result["base"] == npss
    best = [(w >> 48) & 0x7FF for w in result["reports"][-2:]]
    assert model.cell_identity(best[0])[0] == cell
    prefill = t0 + 2640
    plan = timeline(config, count, prefill, 12, jobs_auto=[npss + 960, npss + 3360])
    assert plan["overrun"] is None
    print("  planned length %.0f core cycles" % plan["cycles"])
    extra = [NONE, NONE, 0, 0, cell, npss]
    write_case(root, "workload", samples, config, result, prefill, 12, 1, extra)


def nsss_case(root, name, frame_number, candidate):
    base = 200
    cell = 422 if candidate == 0 else 135
    count = whole_words(base + 960 + 2400 + model.LAST_SAMPLE)
    fword = (-273) & 0xFFFF
    samples = signals.quantize(signals.baseband(count, float(base), cell,
                                                frame_number=frame_number,
                                                carrier=signals.carrier_of(fword), snr_db=0.0,
                                                seed=31 + candidate))
    config = make_config(nsss_base=base, nsss_fword=fword)
    config["nsss_shift"] = nsss_shift_for(samples, base, fword)
    result = model.nsss_search(samples, config)
    result = {"reports": result["reports"], "scores": result["store"]}
    best = (result["reports"][candidate] >> 48) & 0x7FF
    frame = frame_number + candidate
    assert best == model.hypothesis_of(cell, frame)
    print("  candidate %d best h %d (cell %d, ramp %d)"
          % ((candidate,) + (best,) + model.cell_identity(best)))
    extra = [NONE, NONE, 0, 0, cell, NONE]
    write_case(root, name, samples, config, result, count, 1, 2, extra)


def case_nsss_between(root):
    npss = 2500
    t0 = npss - 20
    base = npss - 2400
    cell = 250
    pace = 8
    count = whole_words(t0 + 2400 + 64 + model.LAST_SAMPLE)
    prefill = base + 3360 + model.LAST_SAMPLE + 21
    samples = signals.quantize(signals.baseband(count, float(npss), cell, frame_number=10,
                                                carrier=0.0, snr_db=3.0, seed=41))
    config = make_config(window_start=t0, window_length=64, frames_m1=1, nsss_base=base,
                         nsss_fword=0)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    config["nsss_shift"] = nsss_shift_for(samples, base, 0)
    result = model.search(samples, config, nsss_between=True)
    plain = model.search(samples, config)
    describe(result)
    assert result["sum_words"] == plain["sum_words"]
    assert result["detected"] == 1
    best = (result["reports"][1] >> 48) & 0x7FF
    assert best == model.hypothesis_of(cell, 10)
    plan = timeline(config, count, prefill, pace, jobs_after_first=[base + 960, base + 3360])
    assert plan["overrun"] is None
    extra = [NONE, NONE, 0, 0, cell, npss]
    write_case(root, "nsss_between", samples, config, result, prefill, pace, 3, extra)


def drift_case(root, name, advance):
    t0 = 200
    npss = t0 + 30.25
    count = whole_words(t0 + 7202 + 64 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, npss, 64, frame_number=0, carrier=0.0,
                                                snr_db=3.0, frame_period=2400.5, seed=51))
    config = make_config(window_start=t0, window_length=64, frames_m1=3, frame_advance=advance)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    result = model.search(samples, config)
    describe(result)
    sums = result["sums"][1]
    peak_t = result["results"][1][1]
    neighbour = max(sums[peak_t - 1], sums[peak_t + 1])
    print("  lane 1 peak %d, larger neighbour %d (%.1f dB)"
          % (sums[peak_t], neighbour, 10 * math.log10(sums[peak_t] / neighbour)))
    assert timeline(config, count, count, 1)["overrun"] is None
    extra = [NONE, NONE, 0, 0, NONE, int(npss)]
    write_case(root, name, samples, config, result, count, 1, 1, extra)
    return sums[peak_t], neighbour


def case_overrun(root):
    t0 = 0
    count = whole_words(t0 + 4600)
    samples = signals.quantize(signals.baseband(count, 1000.0, 7, snr_db=3.0, seed=61))
    config = make_config(window_start=t0, window_length=2400, power_shift=20)
    plan = timeline(config, count, count, 1)
    last, _ = plan["overrun"]
    print("  planned overrun at sample %d" % last)
    reports = [model.error_word(model.ERROR_PASS_OVERRUN, 0, 0)]
    low = t0 + 4096
    high = t0 + 4400
    assert low <= last < high and high < count
    extra = [0xFFFF0000, NONE, low, high, NONE, NONE]
    write_case(root, "overrun", samples, config, {"reports": reports}, count, 1, 1, extra)


def case_saturate(root):
    t0 = 300
    count = whole_words(t0 + 2400 + 64 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, 330.0, 5, snr_db=10.0, seed=71))
    config = make_config(window_start=t0, window_length=64, frames_m1=1, power_shift=0)
    result = model.search(samples, config)
    describe(result)
    assert all(peak == 8190 and peak_t == 0 for peak, peak_t, _ in result["results"])
    assert result["detected"] is None
    extra = [NONE, NONE, 0, 0, NONE, 330]
    write_case(root, "saturate", samples, config, result, count, 1, 1, extra)


def case_noise(root):
    t0 = 100
    count = whole_words(t0 + 64 + model.LAST_SAMPLE)
    rng = np.random.default_rng(81)
    noise = rng.normal(size=count) + 1j * rng.normal(size=count)
    samples = signals.quantize(noise)
    config = make_config(window_start=t0, window_length=64)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    result = model.search(samples, config)
    describe(result)
    assert result["detected"] is None
    extra = [NONE, NONE, 0, 0, NONE, NONE]
    write_case(root, "noise", samples, config, result, count, 1, 1, extra)


def case_medium(root):
    t0 = 300
    npss = t0 + 371
    count = whole_words(t0 + 400 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, float(npss), 143, frame_number=8,
                                                carrier=signals.carrier_of(546), snr_db=3.0,
                                                seed=101))
    config = make_config(window_start=t0, window_length=400)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(400), NCO_WORDS)
    result = model.search(samples, config)
    describe(result)
    assert result["detected"] == 3 and result["base"] == npss

    # 176 x 400 cycles has bit 16 set, which W 64 and W 2400 both leave clear
    assert (model.OFFSET_SAMPLES * 400) >> 16 & 1
    assert timeline(config, count, count, 1)["overrun"] is None
    extra = [NONE, NONE, 0, 0, NONE, npss]
    write_case(root, "medium", samples, config, result, count, 1, 1, extra)


def case_nsss_saturate(root):
    base = 40
    distance = 64
    cell = 377
    count = whole_words(base + distance + 2400 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, float(base + distance - 960), cell,
                                                frame_number=2, carrier=0.0, snr_db=20.0,
                                                seed=111), backoff_db=3.0)
    config = make_config(nsss_base=base, nsss_fword=0, nsss_distance=distance)

    # pick the smallest shift that leaves between 1% and 5% of the scores saturated
    for shift in range(40):
        config["nsss_shift"] = shift
        result = model.nsss_search(samples, config)
        saturated = sum(int((s == 65535).sum()) for s in result["scores"])
        if saturated <= 2 * model.HYPOTHESES // 20:
            break
    print("  NSSS shift %d, %d of %d candidate scores saturated"
          % (shift, saturated, 2 * model.HYPOTHESES))
    assert 2 * model.HYPOTHESES // 100 <= saturated
    best = (result["reports"][0] >> 48) & 0x7FF
    assert result["reports"][0] & 0xFFFF == 65535
    print("  candidate 0 best h %d (cell %d, ramp %d)" % ((best,) + model.cell_identity(best)))
    result = {"reports": result["reports"], "scores": result["store"]}
    extra = [NONE, NONE, 0, 0, NONE, NONE]
    write_case(root, "nsss_saturate", samples, config, result, count, 1, 2, extra)


def nsss_auto_signal():
    t0 = 400
    npss = t0 + 41
    cell = 188
    count = whole_words(npss + 960 + 2400 + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, float(npss), cell, frame_number=13,
                                                carrier=signals.carrier_of(546), snr_db=3.0,
                                                seed=121))
    return t0, npss, cell, count, samples


def case_nsss_auto(root):
    t0, npss, cell, count, samples = nsss_auto_signal()
    config = make_config(window_start=t0, window_length=64, nsss_auto=1)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    config["nsss_shift"] = nsss_shift_for(samples, npss, 546)
    result = model.search(samples, config)
    describe(result)
    assert result["detected"] == 3 and result["base"] == npss
    best = (result["reports"][-1] >> 48) & 0x7FF
    assert best == model.hypothesis_of(cell, 14)

    # candidate 0 must still wait for its samples when the DETECT word leaves
    prefill = t0 + 64 + model.OFFSET_SPAN + 8
    pace = 2
    plan = timeline(config, count, prefill, pace, jobs_auto=[npss + 960, npss + 3360])
    assert plan["overrun"] is None
    assert arrival(npss + 960 + model.LAST_SAMPLE, prefill, pace) > 2 * 176 * 64
    for candidate in range(2):
        start = npss + 960 + candidate * model.FRAME_SAMPLES
        assert model.job_start_error(start + model.OFFSET_SPAN, start, npss) is None
    extra = [NONE, NONE, 0, 0, cell, npss]
    write_case(root, "nsss_auto", samples, config, result, prefill, pace, 1, extra)


def case_abort_config(root):
    t0 = 500
    npss = t0 + 37
    frames_m1 = 1
    threshold = 0x60
    length = 80
    count = whole_words(t0 + frames_m1 * model.FRAME_SAMPLES + length + model.LAST_SAMPLE)
    samples = signals.quantize(signals.baseband(count, float(npss), 97, frame_number=2,
                                                carrier=signals.carrier_of(273), snr_db=3.0,
                                                seed=11))
    config = make_config(window_start=t0, window_length=64)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    first = model.search(samples, config)
    describe(first)
    assert first["detected"] == 2 and first["base"] == npss

    # search the same samples again with other FRAMES, THRESHOLD and WINDOW_LENGTH
    later = dict(config, frames_m1=frames_m1, threshold=threshold, window_length=length)
    second = model.search(samples, later)
    describe(second)
    assert second["detected"] is not None and second["base"] == npss + frames_m1 * model.FRAME_SAMPLES
    assert len(first["reports"]) == len(second["reports"]) == model.LANES + 1
    assert timeline(later, count, count, 1)["overrun"] is None
    extra = [NONE, NONE, 0, 0, NONE, npss, frames_m1, threshold, length]
    result = {"reports": first["reports"] + second["reports"]}
    write_case(root, "abort_config", samples, config, result, count, 1, 1, extra)


def case_abort_nsss(root):
    t0, npss, cell, count, samples = nsss_auto_signal()
    fword = NCO_WORDS[3]
    config = make_config(window_start=t0, window_length=64, nsss_base=npss, nsss_fword=fword)
    config["power_shift"] = power_shift_for(samples, t0 + np.arange(64), NCO_WORDS)
    config["nsss_shift"] = nsss_shift_for(samples, npss, fword)
    search = model.search(samples, config)
    describe(search)
    assert search["detected"] == 3 and search["base"] == npss
    job = model.nsss_search(samples, config)
    assert (job["reports"][1] >> 48) & 0x7FF == model.hypothesis_of(cell, 14)

    # jobs from an earlier base with their own carrier word and a larger shift
    other = dict(config, nsss_base=npss - 160, nsss_fword=0, nsss_shift=config["nsss_shift"] + 4)
    other_job = model.nsss_search(samples, other)
    for word in other_job["reports"]:
        print("  other job: candidate %d best h %d score %d"
              % ((word >> 59) & 1, (word >> 48) & 0x7FF, word & 0xFFFF))
    extra = [NONE, NONE, 0, 0, cell, npss, other["nsss_base"], other["nsss_fword"],
             other["nsss_shift"]]
    result = {"reports": search["reports"] + job["reports"] + other_job["reports"],
              "scores": job["store"]}
    write_case(root, "abort_nsss", samples, config, result, count, 1, 2, extra)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases")
    root = os.path.normpath(root)
    print("gen_cases: writing to %s" % root)
    case_short(root)
    case_workload(root)
    nsss_case(root, "nsss_first", 4, 0)
    nsss_case(root, "nsss_second", 13, 1)
    case_nsss_between(root)
    whole, _ = drift_case(root, "drift_on", 0x008000)
    split, _ = drift_case(root, "drift_off", 0)
    assert whole > split
    case_overrun(root)
    case_saturate(root)
    case_noise(root)
    case_medium(root)
    case_nsss_saturate(root)
    case_nsss_auto(root)
    case_abort_config(root)
    case_abort_nsss(root)
    print("gen_cases: done")


if __name__ == "__main__":
    main()
