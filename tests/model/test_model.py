# Reference model tests

import dataclasses
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import eldfell_model as model  # noqa: E402
import gen_cases  # noqa: E402


def make_bank(**fields):
    base = dict(prbs=273, crb0=0, slot=3, first_symbol=2, two_symbols=1, two_identities=0,
                nid=((100, 200), (300, 400)), nscid=(0, 1), layer_mask=0xFFFF, lane_mask=0xF,
                coef=(102, 51, 26))
    base.update(fields)
    return model.Bank(**base)


def in_phase_beats(bank, chunk, identity, value, lanes=model.LANES):
    """Beats of y = value (a + jb) on every RE, so that e = 2 value."""
    prbs = model.chunk_prbs(bank, chunk)
    a, b = model.pilot_grid(bank, chunk, identity, prbs)
    beats = np.zeros((a.size, lanes, 2), dtype=np.int64)
    beats[:, :, 0] = (value * a).reshape(-1, 1)
    beats[:, :, 1] = (value * b).reshape(-1, 1)
    return beats


def tap_values(result, identity=0):
    """Taps of a job as layer values (I, Q) per beat of the identity."""
    return [model.unpack_tap_word(beat["data"]) for beat in result.beats if beat["identity"] == identity]


def serial_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    while len(x1) < 1600 + length:
        n = len(x1) - 31
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


# Scale and saturation

@pytest.mark.parametrize("two_symbols", [1, 0])
def test_full_scale_pilot_gives_unclipped_tap(two_symbols):
    bank = make_bank(two_symbols=two_symbols)
    result = model.process(bank, 0, 0, in_phase_beats(bank, 0, 0, 28284))
    for word in tap_values(result):
        assert word[0] == (28284, 0)
        assert all(value == (0, 0) for value in word[1:])


@pytest.mark.parametrize("symbols", [1, 2])
def test_largest_in_phase_sample_reaches_full_scale_exactly(symbols):
    e = np.full((1, symbols, 48), 2 * 32767, dtype=np.int64)
    smoothed = model.smooth(model.despread(e, symbols), (102, 51, 26))
    raw = model.round_shift(smoothed, model.estimate_shift(symbols))
    assert raw[0, :, 0, 0, 0].tolist() == [32767] * 12


def test_random_full_scale_input_stays_within_one_lsb():
    rng = np.random.default_rng(7)
    bank = make_bank()
    a, b = model.pilot_grid(bank, 0, 0, 16)
    for _ in range(20):
        y_i = rng.choice([-32768, -32767, 32767, 0], size=(4, 2, 192))
        y_q = rng.choice([-32768, -32767, 32767, 0], size=(4, 2, 192))
        for part in model.conjugate_multiply(y_i, y_q, a, b):
            raw = model.round_shift(model.smooth(model.despread(part, 2), bank.coef), 11)
            assert raw.min() >= -32768 and raw.max() <= 32768


def test_most_negative_sample_saturates_by_one():
    bank = make_bank()
    a, b = model.pilot_grid(bank, 0, 0, 16)
    y = np.full((1, 2, 192), -32768, dtype=np.int64)
    e_i, _ = model.conjugate_multiply(y, y, a, b)
    aligned = (a == -1) & (b == -1)
    assert np.all(e_i[0][aligned] == 65536)

    e = np.full((1, 2, 192), 65536, dtype=np.int64)
    raw = model.round_shift(model.smooth(model.despread(e, 2), bank.coef), 11)
    assert raw[0, :, 0, 0, 0].max() == 32768
    assert model.sat16(raw).max() == 32767


def test_extreme_coefficients_saturate_both_ways():
    bank = make_bank(coef=(511, -512, 511))
    rng = np.random.default_rng(3)
    beats = rng.choice([-32768, 32767], size=(384, 4, 2))
    values = [value for word in tap_values(model.process(bank, 0, 0, beats)) for layer in word for value in layer]
    assert max(values) == 32767 and min(values) == -32768


# Rounding

@pytest.mark.parametrize("value, shift, expected", [
    (1024, 11, 1), (-1024, 11, 0), (3072, 11, 2), (-3072, 11, -1),
    (512, 10, 1), (-512, 10, 0), (1535, 10, 1), (-1536, 10, -1), (2, 2, 1), (-2, 2, 0),
])
def test_rounding_goes_half_up(value, shift, expected):
    assert model.round_shift(np.int64(value), shift) == expected


@pytest.mark.parametrize("scale, expected", [(1, 1), (-1, 0), (3, 2), (-3, -1), (5, 3), (-5, -2)])
def test_estimate_ties_go_half_up(scale, expected):
    # c0 = 0.5 and one symbol put every tap of y = scale (a + jb) exactly on a half
    bank = make_bank(two_symbols=0, coef=(128, 0, 0))
    result = model.process(bank, 0, 0, in_phase_beats(bank, 0, 0, scale))
    assert {word[0] for word in tap_values(result)} == {(expected, 0)}
    if scale in (1, 5):
        assert expected != np.round(scale / 2)


def test_cancellation_rounds_half_up():
    p = np.array([[[1, -1, 3, -3] * 3]], dtype=np.int64)
    zero = np.zeros((1, 2, 4, 3), dtype=np.int64)
    signs = np.ones((1, 12), dtype=np.int64)
    out_i, _ = model.cancel(p, p, zero, zero, signs, signs, [True] * 8, 1)
    assert out_i[0, 0].tolist() == [1, -1, 3, -3] * 3

    # U along comb 0 is 4, 2, -2, -2, 2, 4, so y' = -U / 4 rounds -0.5 to 0 and 0.5 to 1
    taps_i = zero.copy()
    taps_i[0, 0, 0] = [1, -1, 1]
    out_i, out_q = model.cancel(p * 0, p * 0, taps_i, zero, signs, signs, [True] * 8, 1)
    assert out_i[0, 0, 0::2].tolist() == [-1, 0, 1, 1, 0, -1]
    assert out_q[0, 0, 0::2].tolist() == [-1, 0, 1, 1, 0, -1]
    assert not out_i[0, 0, 1::2].any()


def test_cancellation_saturates():
    p = np.full((1, 1, 12), -32768, dtype=np.int64)
    taps = np.full((1, 2, 4, 3), 32767, dtype=np.int64)
    signs = np.ones((1, 12), dtype=np.int64)
    out_i, out_q = model.cancel(p, -p - 1, taps, -taps, signs, signs, [True] * 8, 1)
    assert out_i.min() == -32768 and out_q.max() == 32767


# Smoother edges

@pytest.mark.parametrize("n_count", [3, 4, 12, 48])
def test_mirror_matches_whole_sample_reflection(n_count):
    rng = np.random.default_rng(n_count)
    coef = (102, 51, 26)
    raw = rng.integers(-200000, 200000, size=(1, n_count))
    padded = np.pad(raw[0], 2, mode="reflect")
    window = np.array([coef[2], coef[1], coef[0], coef[1], coef[2]])
    expected = np.convolve(padded, window, mode="valid")
    assert model.smooth(raw, coef)[0].tolist() == expected.tolist()


def test_mirror_edge_impulses():
    coef = (102, 51, 26)
    impulse = np.zeros((1, 48), dtype=np.int64)
    impulse[0, 1] = 1
    # the mirror folds n = 1 into both outer taps of n = 0 and the far tap of n = 1
    assert model.smooth(impulse, coef)[0, :4].tolist() == [2 * 51, 102 + 26, 51, 26]
    impulse = np.zeros((1, 48), dtype=np.int64)
    impulse[0, 2] = 1
    assert model.smooth(impulse, coef)[0, :5].tolist() == [2 * 26, 51, 102, 51, 26]
    impulse = np.zeros((1, 48), dtype=np.int64)
    impulse[0, 46] = 1
    assert model.smooth(impulse, coef)[0, 44:].tolist() == [26, 51, 102 + 26, 2 * 51]
    assert model.mirror_index(np.array([-2, -1, 48, 49]), 48).tolist() == [2, 1, 46, 45]


# Pilot sequence

@pytest.mark.parametrize("c_init", [0, 1, 131072, 1211891913, 998115280, (1 << 31) - 1])
@pytest.mark.parametrize("start", [0, 1, 12, 12 * 274, 12 * 1007])
def test_gold_jump_matches_bit_serial(c_init, start):
    assert model.gold_bits(c_init, start, 48).tolist() == serial_gold(c_init, start + 48)[start:]


def test_c_init_hand_examples():
    # slot 0, symbol 0, N_ID 0: 2^17 x 1 x 1
    assert model.c_init(make_bank(slot=0, first_symbol=0, nid=((0, 0), (0, 0))), 0, 0, 0) == 131072

    # slot 3, l = 3, N_ID 200 for n_SCID 1: 2^17 x 46 x 401 = 2417754112, less 2^31, plus 401
    bank = make_bank(slot=3, first_symbol=2, nid=((100, 200), (0, 0)), nscid=(1, 0))
    assert model.c_init(bank, 0, 0, 1) == 270270865

    # slot 10, l = 2, N_ID 1000: 143 x 2001 = 286143, which is 7615 mod 2^14
    bank = make_bank(slot=10, first_symbol=2, nid=((1000, 0), (0, 0)), nscid=(0, 0))
    assert model.c_init(bank, 0, 0, 0) == 7615 * 131072 + 2000 == 998115280


def test_low_papr_comb_one_takes_other_scrambling_pair():
    bank = make_bank(low_papr=1, nid=((100, 200), (300, 400)), nscid=(0, 1))
    assert model.scrambling(bank, 0, 0) == (100, 0)
    assert model.scrambling(bank, 0, 1) == (200, 1)
    assert model.scrambling(bank, 1, 0) == (400, 1)
    assert model.scrambling(bank, 1, 1) == (300, 0)
    plain = dataclasses.replace(bank, low_papr=0)
    assert model.scrambling(plain, 0, 1) == (100, 0)
    assert model.scrambling(plain, 1, 1) == (400, 1)
    assert model.c_init(bank, 0, 1, 0) == (131072 * (14 * 3 + 3) * 401 + 401) % (1 << 31)


def test_pilot_index_counts_from_common_resource_block_zero():
    bank = make_bank(crb0=2)
    a, b = model.pilot_signs(bank, 17, 0, 0, 1, 1)
    bits = serial_gold(model.c_init(bank, 0, 0, 1), 12 * (2 + 272) + 12)[-12:]
    assert a.tolist() == [1 - 2 * bit for bit in bits[0::2]]
    assert b.tolist() == [1 - 2 * bit for bit in bits[1::2]]


def test_combs_share_sequence_without_low_papr():
    bank = make_bank()
    a, b = model.pilot_grid(bank, 1, 0, 16)
    assert np.array_equal(a[:, 0::4], a[:, 1::4]) and np.array_equal(b[:, 2::4], b[:, 3::4])


# Despreading and cancellation

@pytest.mark.parametrize("layer", range(16))
def test_cover_codes_separate_every_layer(layer):
    identity, comb, j = layer >> 3, (layer >> 2) & 1, layer & 3
    bank = make_bank(two_identities=1, two_rounds=0, threshold=0xFFFF)
    y = gen_cases.constant_pilots(bank, 0, 4, {(identity, comb, j): [8000] * 4})
    result = model.process(bank, 0, 0, gen_cases.to_beats(y, bank, 4))
    taps_i, taps_q = result.taps[identity]
    assert np.all(taps_i[:, comb, j] == 4000) and np.all(taps_q[:, comb, j] == 0)
    others = np.ones((2, 4), dtype=bool)
    others[comb, j] = False
    assert np.all(taps_i[:, others] == 0) and np.all(taps_q[:, others] == 0)


def test_cancellation_removes_flat_layers_exactly():
    bank = make_bank(two_identities=1, two_rounds=1)
    values = {(0, 0, 0): [6000, -2000, 800, 1200], (0, 0, 3): [-4000, 1000, 600, 2400],
              (0, 1, 1): [2000, 3000, -1600, 400]}
    y = gen_cases.constant_pilots(bank, 0, 4, values)
    p_i = y.real.astype(np.int64)
    p_q = y.imag.astype(np.int64)
    a, b = model.pilot_grid(bank, 0, 0, 16)
    taps = model.estimate(p_i, p_q, a, b, bank, 0)
    s_i, s_q = model.cancel(p_i, p_q, *taps, a, b, [True] * 8, 2)
    assert not s_i.any() and not s_q.any()


def test_excluded_layer_is_not_cancelled():
    bank = make_bank(two_identities=1)
    y = gen_cases.constant_pilots(bank, 0, 4, {(0, 0, 0): [6000] * 4})
    p_i = y.real.astype(np.int64)
    p_q = y.imag.astype(np.int64)
    a, b = model.pilot_grid(bank, 0, 0, 16)
    taps = model.estimate(p_i, p_q, a, b, bank, 0)
    s_i, s_q = model.cancel(p_i, p_q, *taps, a, b, [False] + [True] * 7, 2)
    assert np.array_equal(s_i, p_i) and np.array_equal(s_q, p_q)


# Power and ranking

def test_threshold_scales_with_estimates_and_lanes():
    bank = make_bank(layer_mask=0xFFFF, threshold=100)
    totals = [100 * 48 * 4, 100 * 48 * 4 - 1] + [0] * 14
    _, include = model.rank(totals, bank, 48, 4)
    assert include[:2] == [True, False]
    _, include = model.rank(totals, bank, 3, 4)
    assert include[:2] == [True, True]
    totals = [100 * 3 * 2, 100 * 3 * 2 - 1] + [0] * 14
    _, include = model.rank(totals, bank, 3, 2)
    assert include[:2] == [True, False]
    _, include = model.rank(totals, dataclasses.replace(bank, layer_mask=0xFFFE), 3, 2)
    assert include[:2] == [False, False]


def test_ties_go_to_identity_zero():
    bank = make_bank()
    totals = [5, 900, 3, 0, 0, 0, 0, 0] + [900, 0, 0, 0, 0, 0, 0, 899]
    assert model.rank(totals, bank, 3, 1)[0] == (0, 1)
    totals[8] = 901
    assert model.rank(totals, bank, 3, 1)[0] == (1, 0)


def test_power_counts_written_taps_only():
    bank = make_bank(two_identities=1, layer_mask=0xFFFE)
    y = gen_cases.constant_pilots(bank, 0, 4, {(0, 0, 0): [8000] * 4, (1, 1, 0): [2000] * 4})
    result = model.process(bank, 0, 0, gen_cases.to_beats(y, bank, 4), lanes=4)
    assert result.totals[0:4] == [0, 0, 0, 0]
    assert result.totals[12] == 4 * 48 * 1000


def test_one_symbol_has_no_time_cover_layers():
    bank = make_bank(two_symbols=0)
    rng = np.random.default_rng(5)
    result = model.process(bank, 0, 0, rng.integers(-20000, 20000, size=(192, 4, 2)))
    for word in tap_values(result):
        assert word[2] == (0, 0) and word[3] == (0, 0)


# Job framing and drain

def test_chunk_17_of_273_prb_carrier():
    bank = make_bank(prbs=273, crb0=2, two_identities=1, two_rounds=1)
    assert model.chunk_prbs(bank, 17) == 1
    rng = np.random.default_rng(11)
    result = model.process(bank, 17, 9, rng.integers(-9000, 9000, size=(24, 4, 2)), lanes=4)
    assert len(result.beats) == 3 * 4 * 2 * 2
    assert [beat["n"] for beat in result.beats[::16]] == [0, 1, 2]
    assert not result.error and result.beats[-1]["last"] == 1


def test_drain_order_and_sideband():
    bank = make_bank(prbs=4, two_identities=1, lane_mask=0b11010)
    rng = np.random.default_rng(12)
    result = model.process(bank, 0, 6, rng.integers(-9000, 9000, size=(96, 4, 2)), lanes=4)
    order = [(beat["n"], beat["lane"], beat["identity"], beat["comb"]) for beat in result.beats]
    expected = [(n, lane, identity, comb) for n in range(12) for lane in (1, 3)
                for identity in (0, 1) for comb in (0, 1)]
    assert order == expected
    assert [beat["last"] for beat in result.beats] == [0] * (len(expected) - 1) + [1]
    assert {(beat["chunk"], beat["tag"], beat["error"]) for beat in result.beats} == {(0, 6, 0)}


def test_masked_lanes_are_ignored():
    bank = make_bank(prbs=4, lane_mask=0b0101)
    rng = np.random.default_rng(13)
    beats = rng.integers(-9000, 9000, size=(96, 4, 2))
    other = beats.copy()
    other[:, 1] = rng.integers(-32768, 32767, size=(96, 2))
    other[:, 3] = 0
    assert model.process(bank, 0, 0, beats).beats == model.process(bank, 0, 0, other).beats


@pytest.mark.parametrize("case", ["beyond", "next", "uncommitted", "no_lane", "lane_above"])
def test_empty_job_gives_one_error_beat(case):
    bank = make_bank(prbs=272)
    chunk, committed = 3, True
    if case == "beyond":
        chunk = 17
    elif case == "next":
        chunk = 18
    elif case == "uncommitted":
        committed = False
    elif case == "no_lane":
        bank = dataclasses.replace(bank, lane_mask=0)
    else:
        bank = dataclasses.replace(bank, lane_mask=0b10000)
    result = model.process(bank, chunk, 7, np.ones((24, 4, 2), dtype=np.int64), committed=committed)
    assert result.beats == [dict(data=0, chunk=chunk, tag=7, lane=0, n=0, identity=0, comb=0,
                                 last=1, error=1)]
    assert model.out_line(result.beats[0]) == f"{(1 << 149) | (1 << 148) | (7 << 133) | (chunk << 128):040x}"


def test_short_job_reads_zero_and_long_job_drops_extra():
    bank = make_bank(prbs=4, two_identities=1)
    rng = np.random.default_rng(14)
    beats = rng.integers(-9000, 9000, size=(96, 4, 2))
    exact = model.process(bank, 0, 0, beats)

    padded = beats.copy()
    padded[-1] = 0
    short = model.process(bank, 0, 0, beats[:-1])
    assert short.error and all(beat["error"] == 1 for beat in short.beats)
    assert [beat["data"] for beat in short.beats] == [beat["data"] for beat in model.process(bank, 0, 0, padded).beats]

    long = model.process(bank, 0, 0, np.concatenate([beats, beats[:1] * 3]))
    assert long.error and all(beat["error"] == 1 for beat in long.beats)
    assert [beat["data"] for beat in long.beats] == [beat["data"] for beat in exact.beats]


def test_hex_line_formats():
    assert model.in_line(1, [(-1, 2), (0x1234, -0x8000), (0, 0), (5, 6)]) == \
        "1" + "00060005" + "00000000" + "80001234" + "0002ffff"
    beat = dict(data=0xABC, chunk=31, tag=15, lane=7, n=63, identity=1, comb=1, last=1, error=1)
    assert int(model.out_line(beat), 16) == (1 << 150) - 1 - ((1 << 128) - 1) + 0xABC
    assert model.tap_word([1, -1, 0, -32768], [2, 0, -2, 32767]) == \
        0x7FFF8000_FFFE0000_0000FFFF_00020001


# Generated cases

@pytest.mark.parametrize("lanes", [model.LANES, 4])
def test_committed_cases_match_the_generator(tmp_path, lanes):
    folder = gen_cases.case_folder(lanes)
    for name, (build, seed) in gen_cases.RUNS.items():
        print(f"regenerating {name} at {lanes} lanes")
        jobs = build(np.random.default_rng(seed), lanes)
        gen_cases.write_run(name, jobs, lanes, tmp_path)
        for file_name in ("jobs.txt", "in.hex", "out.hex"):
            committed = (folder / name / file_name).read_text()
            assert (tmp_path / name / file_name).read_text() == committed, f"{name}/{file_name}"


def test_case_folders():
    assert gen_cases.case_folder(model.LANES) == ROOT / "tests" / "cases"
    assert gen_cases.case_folder(4) == ROOT / "tests" / "cases" / "lanes4"


def test_four_lane_workload_takes_four_streams_in_one_job():
    jobs = gen_cases.run_workload(np.random.default_rng(gen_cases.RUNS["workload"][1]), 4)
    first = jobs[0]
    assert first.beats.shape[1] == 4 and first.bank.lane_mask & 0xF == 0xF
    result = model.process(first.bank, first.chunk, first.tag, first.beats, lanes=4)
    assert sorted({beat["lane"] for beat in result.beats}) == [0, 1, 2, 3]
    assert len(result.beats) == 48 * 4 * 2 * 2


def test_four_lane_length_run_ends_with_exact_empty_jobs():
    jobs = gen_cases.run_length(np.random.default_rng(gen_cases.RUNS["length"][1]), 4)
    no_lanes, uncommitted = jobs[-2:]
    assert no_lanes.beats.shape[0] == 1 and model.active_lanes(no_lanes.bank, 4) == []
    assert uncommitted.event == 3 and uncommitted.beats.shape[0] == 12 * 4 * 2
    for job in (no_lanes, uncommitted):
        result = model.process(job.bank, job.chunk, job.tag, job.beats, committed=job.event != 3, lanes=4)
        assert [beat["error"] for beat in result.beats] == [1]


def test_four_lane_ranking_run_puts_layer_15_at_the_threshold_product():
    job = gen_cases.run_ranking(np.random.default_rng(gen_cases.RUNS["ranking"][1]), 4)[-1]
    scale = 3 * model.chunk_prbs(job.bank, job.chunk) * 4
    total = gen_cases.measure_totals(job, 4)[15]
    alone = dataclasses.replace(job, bank=dataclasses.replace(job.bank, lane_mask=0b0010))
    share = gen_cases.measure_totals(alone, 4)[15]
    assert (total == job.bank.threshold * scale and share % 2 == 1) or \
        (total == job.bank.threshold * scale - 1 and share % 2 == 0)


def test_four_lane_extremes_run_uses_every_upper_digit():
    job = gen_cases.run_extremes(np.random.default_rng(gen_cases.RUNS["extremes"][1]), 4)[-1]
    assert job.bank.coef[0] + 2 * job.bank.coef[1] + 2 * job.bank.coef[2] == 256
    for value in job.bank.coef:
        code = value & 0x3FF
        for digit in (3, 4):
            assert (code >> (2 * digit - 1) ^ code >> (2 * digit)) & 1, f"{value} digit {digit}"


def test_four_lane_partial_run_enables_two_lanes():
    jobs = gen_cases.run_partial(np.random.default_rng(gen_cases.RUNS["partial"][1]), 4)
    for job in jobs:
        assert model.active_lanes(job.bank, 4) == [0, 1]
        assert not job.beats[:, 2:].any()
