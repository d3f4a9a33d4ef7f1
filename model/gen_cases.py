#!/usr/bin/env python3
# Eldfell-CE testbench cases

import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eldfell_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FFT_SIZE = 4096
HEADROOM = 0.6


# Channel synthesis

def channel(rng, width, taps=4, max_delay=48):
    """Random smooth frequency response over width subcarriers, unit mean power."""
    delays = np.sort(rng.uniform(0, max_delay, taps))
    gains = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.exp(-delays / 24)
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
    k = np.arange(width)
    return np.exp(-2j * np.pi * np.outer(k, delays) / FFT_SIZE) @ gains


def transmitted_layers(bank):
    layers = []
    for identity in range(bank.identities):
        for index in range(8):
            layer = 8 * identity + index
            if (bank.layer_mask >> layer) & 1 and (bank.symbols == 2 or (index & 2) == 0):
                layers.append(layer)
    return layers


def received(rng, bank, chunk, lanes, amplitudes=None, snr_db=25.0):
    """Complex pilots y(lane, s, k) of every active layer through its own channel, plus noise."""
    prbs = model.chunk_prbs(bank, chunk)
    width = 12 * prbs
    symbols = bank.symbols
    k = np.arange(width)
    comb = k & 1
    k_prime = (k >> 1) & 1
    y = np.zeros((lanes, symbols, width), dtype=complex)
    pilots = [model.pilot_grid(bank, chunk, identity, prbs) for identity in range(bank.identities)]
    for layer in transmitted_layers(bank):
        identity, c, t, f = layer >> 3, (layer >> 2) & 1, (layer >> 1) & 1, layer & 1
        a, b = pilots[identity]
        gain = 1.0 if amplitudes is None else amplitudes.get(layer, 1.0)
        for lane in range(lanes):
            response = channel(rng, width) * gain
            for symbol in range(symbols):
                cover = model.WF[f, k_prime] * model.WT[t, symbol]
                pilot = (a[symbol] + 1j * b[symbol]) / np.sqrt(2)
                y[lane, symbol] += np.where(comb == c, response * pilot * cover, 0)
    power = np.mean(np.abs(y) ** 2) if np.any(y) else 1.0
    noise = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    y += noise * (rng.normal(size=y.shape) + 1j * rng.normal(size=y.shape))
    peak = max(np.max(np.abs(y.real)), np.max(np.abs(y.imag)))
    y = y * HEADROOM * model.SAMPLE_MAX / peak
    return np.round(y.real) + 1j * np.round(y.imag)


def to_beats(y, bank, lanes, rng=None):
    """Pilot beats of a job, shape (12 P S, lanes, 2). Masked lanes carry rng noise when given."""
    _, symbols, width = y.shape
    beats = np.zeros((symbols * width, lanes, 2), dtype=np.int64)
    for lane in range(lanes):
        if (bank.lane_mask >> lane) & 1:
            beats[:, lane, 0] = y[lane].real.reshape(-1).astype(np.int64)
            beats[:, lane, 1] = y[lane].imag.reshape(-1).astype(np.int64)
        elif rng is not None:
            beats[:, lane] = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (symbols * width, 2))
    return beats


# Bank and job helpers

def bank_with(**fields):
    base = dict(prbs=273, crb0=0, slot=0, first_symbol=2, two_symbols=1, two_identities=1,
                low_papr=0, two_rounds=1, nid=((17, 18), (301, 302)), nscid=(0, 1),
                layer_mask=0xFFFF, lane_mask=0xF, coef=(102, 51, 26), threshold=0)
    base.update(fields)
    return model.Bank(**base)


def realistic_job(rng, lanes, bank_index, chunk, tag, bank, amplitudes=None, junk=False, event=0):
    y = received(rng, bank, chunk, lanes, amplitudes)
    beats = to_beats(y, bank, lanes, rng if junk else None)
    return model.Job(bank_index, chunk, tag, bank, beats, event)


def measure_totals(job, lanes):
    free = dataclasses.replace(job.bank, threshold=0)
    return model.process(free, job.chunk, job.tag, job.beats, lanes=lanes).totals


def per_estimate(total, bank, chunk, lanes):
    n_count = 3 * model.chunk_prbs(bank, chunk)
    return total / (n_count * len(model.active_lanes(bank, lanes)))


def set_threshold_fraction(job, lanes, fraction):
    """Threshold at a fraction of the median per-estimate power of the transmitted layers."""
    totals = measure_totals(job, lanes)
    if totals is None:
        return job
    powers = [per_estimate(totals[layer], job.bank, job.chunk, lanes)
              for layer in transmitted_layers(job.bank)]
    job.bank = dataclasses.replace(job.bank, threshold=int(fraction * np.median(powers)))
    return job


def constant_pilots(bank, chunk, lanes, values):
    """Pilots whose conjugate product is the constant values[(identity, comb, j)][lane] on every RE."""
    prbs = model.chunk_prbs(bank, chunk)
    width = 12 * prbs
    k = np.arange(width)
    comb = k & 1
    k_prime = (k >> 1) & 1
    y = np.zeros((lanes, bank.symbols, width), dtype=complex)
    for (identity, c, j), per_lane in values.items():
        a, b = model.pilot_grid(bank, chunk, identity, prbs)
        t, f = j >> 1, j & 1
        for lane, value in enumerate(per_lane):
            for symbol in range(bank.symbols):
                cover = model.WF[f, k_prime] * model.WT[t, symbol]
                y[lane, symbol] += np.where(comb == c, value / 2 * (a[symbol] + 1j * b[symbol]) * cover, 0)
    return np.round(y.real) + 1j * np.round(y.imag)


# Runs

def run_workload(rng, lanes):
    jobs = []
    for index, chunk in enumerate((0, 1, 2)):
        bank_index = index % 2
        bank = bank_with(slot=4 + bank_index, crb0=0, nid=((17, 18), (301, 302)), nscid=(0, 1))
        amplitudes = {layer: rng.uniform(0.3, 1.0) for layer in range(16)}
        job = realistic_job(rng, lanes, bank_index, chunk, index + 1, bank, amplitudes)
        jobs.append(set_threshold_fraction(job, lanes, 0.6))
    return jobs


def run_partial(rng, lanes):
    jobs = []
    for index, chunk in enumerate((0, 1, 2)):
        bank_index = index % 2
        bank = bank_with(slot=4 + bank_index, two_symbols=0, two_rounds=0, layer_mask=0x3333,
                         lane_mask=0x3)
        amplitudes = {layer: rng.uniform(0.3, 1.0) for layer in range(16)}
        job = realistic_job(rng, lanes, bank_index, chunk, index + 1, bank, amplitudes)
        jobs.append(set_threshold_fraction(job, lanes, 0.6))
    return jobs


def run_idle(rng, lanes):
    return []


def run_stalls(rng, lanes):
    first = bank_with(prbs=136, crb0=5, slot=9, coef=(120, 48, 20))
    second = bank_with(prbs=100, crb0=0, slot=10, two_symbols=0, two_identities=0, two_rounds=0,
                       layer_mask=0x0033, lane_mask=0xA, first_symbol=3)
    third = bank_with(prbs=273, crb0=1, slot=11, two_rounds=0, lane_mask=0x7, layer_mask=0x0F0F)
    jobs = [realistic_job(rng, lanes, 0, 8, 3, first),
            realistic_job(rng, lanes, 1, 6, 4, second, junk=True),
            realistic_job(rng, lanes, 0, 17, 5, third)]
    return [set_threshold_fraction(job, lanes, 0.5) for job in jobs]


def run_core_reset(rng, lanes):
    bank = bank_with(prbs=136, slot=2)
    jobs = [realistic_job(rng, lanes, 0, 8, 1, bank, event=1),
            realistic_job(rng, lanes, 0, 5, 2, dataclasses.replace(bank, prbs=84)),
            realistic_job(rng, lanes, 0, 2, 3, dataclasses.replace(bank, prbs=36, two_rounds=0))]
    return [set_threshold_fraction(job, lanes, 0.5) for job in jobs]


def run_apb_reset(rng, lanes):
    bank = bank_with(prbs=72, slot=6)
    jobs = [realistic_job(rng, lanes, 0, 4, 1, bank, event=2),
            realistic_job(rng, lanes, 0, 1, 2, bank_with(prbs=20, slot=7, layer_mask=0x00FF)),
            realistic_job(rng, lanes, 1, 0, 3, bank_with(prbs=4, slot=8, two_identities=0,
                                                         two_rounds=0, layer_mask=0x000F))]
    return [set_threshold_fraction(job, lanes, 0.5) for job in jobs]


def run_banks(rng, lanes):
    zero = bank_with(prbs=52, crb0=3, slot=12, layer_mask=0xF0F0, lane_mask=0xF, coef=(110, 50, 23))
    one = bank_with(prbs=52, crb0=3, slot=13, layer_mask=0x0FFF, lane_mask=0x5, two_rounds=0,
                    nid=((40, 41), (500, 501)), nscid=(1, 0))
    jobs = [realistic_job(rng, lanes, 0, 3, 1, zero, junk=True),
            realistic_job(rng, lanes, 1, 3, 2, one, junk=True),
            realistic_job(rng, lanes, 0, 3, 3, zero, junk=True),
            realistic_job(rng, lanes, 1, 3, 4, one, junk=True)]
    return [set_threshold_fraction(job, lanes, 0.5) for job in jobs]


def run_length(rng, lanes):
    bank = bank_with(prbs=52, slot=1, two_rounds=0)
    beyond = bank_with(prbs=272, slot=1)
    short = set_threshold_fraction(realistic_job(rng, lanes, 0, 3, 1, bank), lanes, 0.5)
    short.beats = short.beats[:-1]
    long = set_threshold_fraction(realistic_job(rng, lanes, 0, 3, 2, bank), lanes, 0.5)
    extra = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (1, lanes, 2))
    long.beats = np.concatenate([long.beats, extra])
    seventeen = model.Job(0, 17, 3, beyond, rng.integers(-2000, 2000, (24, lanes, 2)))
    eighteen = model.Job(0, 18, 4, beyond, rng.integers(-2000, 2000, (12, lanes, 2)))
    uncommitted = model.Job(1, 0, 5, bank_with(prbs=52, slot=2),
                            rng.integers(-2000, 2000, (48, lanes, 2)), event=3)
    after = set_threshold_fraction(realistic_job(rng, lanes, 0, 2, 6, bank), lanes, 0.5)
    longer = set_threshold_fraction(realistic_job(rng, lanes, 0, 1, 7, bank), lanes, 0.5)
    extra = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, (2, lanes, 2))
    longer.beats = np.concatenate([longer.beats, extra])
    jobs = [short, long, seventeen, eighteen, uncommitted, after, longer]

    # An empty job of one beat with no lane enabled, and one of exactly 12 P S beats on an
    # uncommitted bank, whose est_error comes from the emptiness alone. The three-lane cases are
    # locked, so jobs added since go into the other lane counts only, after the locked list.
    if lanes > model.LANES:
        no_lanes = bank_with(prbs=52, slot=3, two_rounds=0, lane_mask=0)
        jobs.append(model.Job(0, 3, 8, no_lanes, rng.integers(-2000, 2000, (1, lanes, 2))))
        jobs.append(model.Job(1, 3, 9, bank_with(prbs=52, slot=4), rng.integers(-2000, 2000, (96, lanes, 2)),
                              event=3))
    return jobs


def run_short_chunk(rng, lanes):
    single = bank_with(prbs=64, crb0=2, slot=14, two_identities=0, two_rounds=0, layer_mask=0x00FF)
    last = bank_with(prbs=273, crb0=2, slot=14)
    far = bank_with(prbs=273, crb0=410, slot=15)
    jobs = [realistic_job(rng, lanes, 0, 3, 1, single), realistic_job(rng, lanes, 1, 17, 2, last),
            realistic_job(rng, lanes, 0, 17, 3, far)]
    return [set_threshold_fraction(job, lanes, 0.5) for job in jobs]


def outputs(job, lanes, **changes):
    bank = dataclasses.replace(job.bank, **{key: value for key, value in changes.items() if key != "order"})
    result = model.process(bank, job.chunk, job.tag, job.beats, lanes=lanes, force_order=changes.get("order"))
    return [beat["data"] for beat in result.beats]


def identity_a(totals):
    return 1 if max(totals[8:16]) > max(totals[0:8]) else 0


def run_ranking(rng, lanes):
    jobs = []

    # tie between the identities
    tie_bank = bank_with(prbs=36, crb0=0, slot=3, two_rounds=0, layer_mask=0x3333,
                         nid=((77, 78), (901, 902)), nscid=(0, 0))
    strong = [2 * int(value) for value in rng.integers(3000, 5000, lanes)]
    weak = [2 * int(value) for value in rng.integers(800, 1500, lanes)]
    y = constant_pilots(tie_bank, 2, lanes, {(0, 0, 0): strong, (0, 0, 1): weak,
                                             (1, 1, 0): strong, (1, 1, 1): weak})
    tie = model.Job(0, 2, 1, tie_bank, to_beats(y, tie_bank, lanes))
    totals = measure_totals(tie, lanes)
    assert max(totals[0:8]) == max(totals[8:16]), "identities do not tie"
    assert outputs(tie, lanes) != outputs(tie, lanes, order=(1, 0)), "order not observable"
    jobs.append(tie)

    # layer just under the threshold
    under_bank = bank_with(prbs=20, crb0=0, slot=5, two_rounds=1, nid=((12, 13), (14, 15)))
    scale = 3 * model.chunk_prbs(under_bank, 1) * len(model.active_lanes(under_bank, lanes))
    for attempt in range(1000):
        amplitudes = {layer: rng.uniform(0.3, 1.0) for layer in range(16)}
        under = realistic_job(rng, lanes, 1, 1, 2, under_bank, amplitudes)
        totals = measure_totals(under, lanes)
        first = identity_a(totals)
        weakest = min(range(8 * first, 8 * first + 8), key=lambda layer: totals[layer])
        if totals[weakest] % scale == scale - 1:
            break
    else:
        raise RuntimeError("no layer one below the threshold")
    threshold = totals[weakest] // scale + 1
    under.bank = dataclasses.replace(under_bank, threshold=threshold)
    assert outputs(under, lanes) != outputs(under, lanes, threshold=threshold - 1), "threshold not observable"
    jobs.append(under)

    # per-estimate threshold in a one-PRB chunk
    short_bank = bank_with(prbs=273, crb0=0, slot=5, two_rounds=0, layer_mask=0x0F0F)
    short = realistic_job(rng, lanes, 0, 17, 3, short_bank)
    totals = measure_totals(short, lanes)
    first = identity_a(totals)
    kept = min([layer for layer in transmitted_layers(short_bank) if layer >> 3 == first],
               key=lambda layer: totals[layer])
    active = len(model.active_lanes(short_bank, lanes))
    threshold = totals[kept] // (3 * active)
    assert threshold > 0 and totals[kept] < threshold * 48 * active
    short.bank = dataclasses.replace(short_bank, threshold=threshold)
    assert outputs(short, lanes) != outputs(short, lanes, threshold=threshold + 1), "kept layer not observable"
    jobs.append(short)

    # layer 13 ties identity 0 on lanes 0 to 2, its lanes' shares rotated against layer 0's
    cross_bank = bank_with(prbs=36, crb0=0, slot=6, two_rounds=0, layer_mask=0x3333, lane_mask=0x7,
                           nid=((21, 22), (611, 612)), nscid=(0, 0))
    strong = [2 * int(value) for value in rng.integers(3000, 5000, 3)]
    weak = [2 * int(value) for value in rng.integers(800, 1500, 3)]
    padding = [0] * (lanes - 3)
    y = constant_pilots(cross_bank, 2, lanes, {(0, 0, 0): strong + padding, (0, 0, 1): weak + padding,
                                               (1, 1, 0): weak[::-1] + padding,
                                               (1, 1, 1): strong[1:] + strong[:1] + padding})
    cross = model.Job(1, 2, 4, cross_bank, to_beats(y, cross_bank, lanes))
    totals = measure_totals(cross, lanes)
    assert totals[13] == max(totals[8:16]) == max(totals[0:8]), "layer 13 does not tie identity 0"
    assert outputs(cross, lanes) != outputs(cross, lanes, order=(1, 0)), "order not observable"
    jobs.append(cross)

    # layer 13 exactly at the threshold product, with identity 1 cancelled first
    limit_bank = bank_with(prbs=36, crb0=0, slot=7, two_rounds=0, layer_mask=0x3333, lane_mask=0x7,
                           nid=((33, 34), (733, 734)), nscid=(1, 0))
    leading = [2 * int(value) for value in rng.integers(5000, 7000, 3)]
    middle = [2 * int(value) for value in rng.integers(2000, 3000, 3)]
    shares = [int(value) for value in rng.integers(1500, 4000, 3)]
    shares[2] -= sum(shares) % 3
    y = constant_pilots(limit_bank, 2, lanes, {(0, 0, 0): middle + padding, (1, 1, 0): leading + padding,
                                               (1, 1, 1): [2 * value for value in shares] + padding})
    at_limit = model.Job(0, 2, 5, limit_bank, to_beats(y, limit_bank, lanes))
    totals = measure_totals(at_limit, lanes)
    scale = 3 * model.chunk_prbs(limit_bank, 2) * 3
    threshold = totals[13] // scale
    assert identity_a(totals) == 1 and totals[13] == threshold * scale, "layer 13 not at the threshold product"
    band = [layer for layer in range(16) if threshold * scale <= totals[layer] < (threshold + 1) * scale]
    assert band == [13], f"layers {band} share the threshold step"
    at_limit.bank = dataclasses.replace(limit_bank, threshold=threshold)
    assert outputs(at_limit, lanes) != outputs(at_limit, lanes, threshold=threshold + 1), "layer 13 not observable"
    jobs.append(at_limit)

    # layer 15 at the threshold step, decided by lane 1's share
    if lanes > model.LANES:
        jobs.append(lane_share_at_threshold(rng, lanes))
    return jobs


def lane_share_at_threshold(rng, lanes, layer=15, lane=1):
    """A job whose layer sits at the threshold step with the lane's share of its total set so that
    a share one off flips the layer: exactly at the product with an odd share, or one below it with
    an even share. Only that layer lies in the step, so the flip changes the output."""
    bank = bank_with(prbs=20, crb0=0, slot=8, two_rounds=1, nid=((51, 52), (653, 654)))
    scale = 3 * model.chunk_prbs(bank, 1) * len(model.active_lanes(bank, lanes))
    for attempt in range(2000):
        amplitudes = {index: rng.uniform(0.3, 1.0) for index in range(16)}
        job = realistic_job(rng, lanes, 0, 1, 6, bank, amplitudes)
        totals = measure_totals(job, lanes)
        total = totals[layer]
        alone = dataclasses.replace(job, bank=dataclasses.replace(bank, lane_mask=1 << lane))
        share = measure_totals(alone, lanes)[layer]
        if total % scale == 0 and share % 2 == 1:
            threshold, step = total // scale, total // scale
        elif total % scale == scale - 1 and share % 2 == 0:
            threshold, step = total // scale + 1, total // scale
        else:
            continue
        band = [index for index in range(16) if step * scale <= totals[index] < (step + 1) * scale]
        if band == [layer] and outputs(job, lanes, threshold=step) != outputs(job, lanes, threshold=step + 1):
            job.bank = dataclasses.replace(bank, threshold=threshold)
            return job
    raise RuntimeError(f"no job with layer {layer} at the threshold step")


def run_low_papr(rng, lanes):
    single = bank_with(prbs=40, slot=7, two_identities=0, two_rounds=0, low_papr=1,
                       nid=((100, 200), (0, 0)), nscid=(0, 0), layer_mask=0x00FF)
    double = bank_with(prbs=36, slot=8, low_papr=1, nid=((100, 200), (300, 400)), nscid=(0, 1),
                       layer_mask=0xF0F0)
    jobs = [realistic_job(rng, lanes, 0, 2, 1, single), realistic_job(rng, lanes, 1, 2, 2, double)]
    return [set_threshold_fraction(job, lanes, 0.5) for job in jobs]


def run_extremes(rng, lanes):
    jobs = []

    # full scale in phase with identity 0, coefficients summing to one
    bank = bank_with(prbs=40, slot=9, two_identities=0, two_rounds=0, layer_mask=0x0011)
    y = constant_pilots(bank, 2, lanes, {(0, 0, 0): [2 * 32767] * lanes, (0, 1, 0): [-2 * 28284] * lanes})
    jobs.append(model.Job(0, 2, 1, bank, to_beats(y, bank, lanes)))

    # random full-scale samples, extreme coefficients
    bank = bank_with(prbs=40, slot=9, coef=(511, -512, 511), two_rounds=1)
    samples = rng.choice([model.SAMPLE_MIN, model.SAMPLE_MAX, model.SAMPLE_MIN + 1, 0],
                         size=(12 * 8 * 2, lanes, 2))
    jobs.append(model.Job(1, 2, 2, bank, samples.astype(np.int64)))

    # most negative samples everywhere, opposite coefficient signs
    bank = bank_with(prbs=40, slot=10, coef=(-512, 511, -512), two_rounds=1, threshold=0xFFFF)
    jobs.append(model.Job(0, 2, 3, bank, np.full((12 * 8 * 2, lanes, 2), model.SAMPLE_MIN, np.int64)))

    # doubled realistic traffic, largest coefficients
    bank = bank_with(prbs=40, slot=11, coef=(511, 511, 511), two_rounds=1)
    job = realistic_job(rng, lanes, 1, 2, 4, bank)
    job.beats = np.clip(job.beats * 2, model.SAMPLE_MIN, model.SAMPLE_MAX)
    jobs.append(job)

    # a window whose upper radix-4 digits are +1 or -1 in all three coefficients, at a
    # quarter of the traffic's scale so that few taps clip
    if lanes > model.LANES:
        bank = bank_with(prbs=40, slot=12, coef=(160, -161, 209), two_rounds=1)
        job = realistic_job(rng, lanes, 0, 2, 5, bank)
        job.beats = job.beats // 4
        jobs.append(set_threshold_fraction(job, lanes, 0.5))
    return jobs


RUNS = {
    "workload": (run_workload, 101),
    "partial": (run_partial, 102),
    "idle": (run_idle, 103),
    "stalls": (run_stalls, 104),
    "core_reset": (run_core_reset, 105),
    "apb_reset": (run_apb_reset, 106),
    "banks": (run_banks, 107),
    "length": (run_length, 108),
    "short_chunk": (run_short_chunk, 109),
    "ranking": (run_ranking, 110),
    "low_papr": (run_low_papr, 111),
    "extremes": (run_extremes, 112),
}


# Output files

def job_fields(job, in_beats, out_beats):
    bank = job.bank
    return [job.bank_index, job.chunk, job.tag, bank.prbs, bank.crb0, bank.slot, bank.first_symbol,
            bank.two_symbols, bank.two_identities, bank.low_papr, bank.two_rounds,
            bank.nid[0][0], bank.nid[0][1], bank.nid[1][0], bank.nid[1][1],
            bank.nscid[0], bank.nscid[1], bank.layer_mask, bank.lane_mask,
            bank.coef[0], bank.coef[1], bank.coef[2], bank.threshold,
            in_beats, out_beats, job.event]


def write_run(name, jobs, lanes, folder):
    job_lines = []
    in_lines = []
    out_lines = []
    for job in jobs:
        beats = np.asarray(job.beats, dtype=np.int64)
        result = model.process(job.bank, job.chunk, job.tag, beats,
                               committed=job.event != 3, lanes=lanes)
        out_beats = [] if job.event == 1 else result.beats
        for index in range(beats.shape[0]):
            in_lines.append(model.in_line(index == beats.shape[0] - 1, beats[index]))
        out_lines.extend(model.out_line(beat) for beat in out_beats)
        job_lines.append(" ".join(str(value) for value in job_fields(job, beats.shape[0], len(out_beats))))

    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    for file_name, lines in (("jobs.txt", job_lines), ("in.hex", in_lines), ("out.hex", out_lines)):
        (target / file_name).write_text("".join(line + "\n" for line in lines))
    return len(jobs), len(in_lines), len(out_lines)


def case_folder(lanes):
    """The built lane count's cases stand in tests/cases, any other's in tests/cases/lanesN."""
    folder = ROOT / "tests" / "cases"
    return folder if lanes == model.LANES else folder / f"lanes{lanes}"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files from the model.")
    parser.add_argument("--lanes", type=int, default=model.LANES, choices=range(3, 6))
    parser.add_argument("--out", type=Path, help="case folder (default: the lane count's own)")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args()
    folder = options.out or case_folder(options.lanes)

    for name in options.runs:
        build, seed = RUNS[name]
        jobs = build(np.random.default_rng(seed), options.lanes)
        count, in_count, out_count = write_run(name, jobs, options.lanes, folder)
        print(f"{name:12s} {count} jobs, {in_count} pilot beats, {out_count} estimate beats")


if __name__ == "__main__":
    main()
