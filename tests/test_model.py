import copy
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dmd_model as dm  # noqa: E402
import gen_cases  # noqa: E402
import receiver as rx  # noqa: E402

# Every check below raises AssertionError on a fault, and each has a companion
# test that feeds it a broken unit or a bad input and expects it to fail.


# NCO table

def check_table(cos_table, sin_table):
    assert len(cos_table) == len(sin_table) == 256
    for p in range(256):
        assert abs(sin_table[p]) <= 127 and abs(cos_table[p]) <= 127
        assert sin_table[(p + 128) % 256] == -sin_table[p], p
        assert sin_table[(127 - p) % 256] == sin_table[p], p
        assert cos_table[p] == sin_table[(p + 64) % 256], p
        assert cos_table[(255 - p) % 256] == cos_table[p], p
        ideal = 127 * math.sin(2 * math.pi * (p + 0.5) / 256)
        assert abs(sin_table[p] - ideal) <= 0.5, p


def test_table_symmetry():
    check_table(dm.COS_TABLE, dm.SIN_TABLE)


def test_table_check_catches_fault():
    broken = list(dm.SIN_TABLE)
    broken[37] += 1
    with pytest.raises(AssertionError):
        check_table(dm.COS_TABLE, broken)


# mixer

def check_mixer(mix):
    generator = random.Random(1)
    for _ in range(3000):
        x_i = generator.randint(-512, 511)
        x_q = generator.randint(-512, 511)
        p = generator.randrange(256)
        cos, sin = dm.COS_TABLE[p], dm.SIN_TABLE[p]
        result = mix(x_i, x_q, cos, sin)
        assert result == (math.floor((x_i * cos + x_q * sin) / 128),
                          math.floor((x_q * cos - x_i * sin) / 128))
        assert all(-1024 <= value <= 1023 for value in result)

    # a sample at the NCO phase comes out on the positive real axis
    for p in range(256):
        angle = 2 * math.pi * (p + 0.5) / 256
        x_i = round(400 * math.cos(angle))
        x_q = round(400 * math.sin(angle))
        mix_i, mix_q = mix(x_i, x_q, dm.COS_TABLE[p], dm.SIN_TABLE[p])
        assert mix_i >= 390 and abs(mix_q) <= 4, p


def test_mixer_exact():
    check_mixer(dm.mix)
    samples_i = [-512, 511, 3]
    samples_q = [511, -512, -7]
    block_i, block_q = dm.mix(np.array(samples_i), np.array(samples_q), 127, -2)
    for index, (x_i, x_q) in enumerate(zip(samples_i, samples_q)):
        assert (block_i[index], block_q[index]) == dm.mix(x_i, x_q, 127, -2)


def test_mixer_check_catches_rounding():
    def rounding(x_i, x_q, cos, sin):
        return (x_i * cos + x_q * sin + 64) >> 7, (x_q * cos - x_i * sin + 64) >> 7
    with pytest.raises(AssertionError):
        check_mixer(rounding)


def test_mixer_check_catches_wrong_direction():
    def conjugate(x_i, x_q, cos, sin):
        return (x_i * cos - x_q * sin) >> 7, (x_q * cos + x_i * sin) >> 7
    with pytest.raises(AssertionError):
        check_mixer(conjugate)


# front end conversions

def test_adc_and_decimator():
    assert dm.adc_to_signed(0) == -512
    assert dm.adc_to_signed(512) == 0
    assert dm.adc_to_signed(1023) == 511
    assert dm.decimate(1023, 1023, 0) == (127, 7)
    assert dm.decimate(-1024, -1024, 3) == (-128, -8)
    assert dm.decimate(-1, 0, 3) == (-1, -1)
    assert dm.decimate(40, 40, 3) == (10, 2)


def test_xorshift_noise():
    # xorshift32 (13, 17, 5) from seed 1, drawn as n_i then n_q
    states = [270369, 67634689, 2647435461, 307599695, 2398689233]
    noise_i, noise_q = rx.noise_samples(1, 80, 2)
    assert list(noise_i) == [states[0] % 161 - 80, states[2] % 161 - 80]
    assert list(noise_q) == [states[1] % 161 - 80, states[3] % 161 - 80]


def format_sample(case, t):
    """One ADC sample straight from the case file format, noise left out."""
    q = case.start + t
    a = q >> 2
    length = case.length
    c = a % length
    frame_period = (case.frame_period + a // length) % 8
    symbols = length // case.taps
    k = c // case.taps
    if k >= symbols:
        symbol_bit = 0
    elif k % case.pilot_spacing == 0:
        i = frame_period * -(-symbols // case.pilot_spacing) + k // case.pilot_spacing
        symbol_bit = (case.pilot_words[(i % 4096) >> 4] >> (i % 16)) & 1
    else:
        symbol_bit = case.data_bits[(frame_period * symbols + k) % 4096]
    chip_bit = (case.code_words[c >> 6] >> (c % 64)) & 1
    s = (1 - 2 * chip_bit) * (1 - 2 * symbol_bit)
    angle = 2 * math.pi * ((t * case.offset) % 2**32) / 2**32

    def rounded(value):
        return int(math.copysign(math.floor(abs(value) + 0.5), value))
    sample_i = max(-512, min(511, rounded(case.amplitude * s * math.cos(angle))))
    sample_q = max(-512, min(511, rounded(case.amplitude * s * math.sin(angle))))
    return sample_i + 512, sample_q + 512


def check_signal(case, samples):
    adc_i, adc_q = samples(case, case.check_count)
    for t in list(range(0, 40)) + list(range(280, case.check_count, 97)) + \
            list(range(case.check_count - 40, case.check_count)):
        assert (adc_i[t], adc_q[t]) == format_sample(case, t), t


def tail_case():
    # starts inside the 32-chip tail of a 2048-chip period and crosses an epoch
    case = planned_case("taps96", noise=0, amplitude=600, start=4 * (2048 * 7 + 2020))
    case.check_count = 4 * 2048 + 600
    return case


def test_signal_follows_case_format():
    case = tail_case()
    check_signal(case, rx.adc_samples)
    adc_i, _ = rx.adc_samples(case, case.check_count)
    assert adc_i.min() == 0 and adc_i.max() == 1023


def test_signal_check_catches_symbol_in_tail(monkeypatch):
    original = rx.symbol_bits

    def tail_inverted(case, chip_count):
        bits, is_pilot = original(case, chip_count)
        in_tail = chip_count % case.length >= case.length // case.taps * case.taps
        return np.where(in_tail, 1, bits), is_pilot
    monkeypatch.setattr(rx, "symbol_bits", tail_inverted)
    with pytest.raises(AssertionError):
        check_signal(tail_case(), rx.adc_samples)


# CORDIC

def check_cordic(atan2q):
    for x, y, angle in ((1 << 20, 0, 0), (0, 1 << 20, 16384), (-(1 << 20), 0, 32768),
                        (0, -(1 << 20), 49152)):
        assert abs((atan2q(y, x) - angle + 32768) % 65536 - 32768) <= 4, (x, y)
    generator = random.Random(2)
    for bits, tolerance in ((26, 4), (16, 4), (10, 80)):
        for _ in range(2000):
            radius = 2**bits * (0.5 + generator.random() / 2)
            angle = generator.random() * 2 * math.pi
            x = int(radius * math.cos(angle))
            y = int(radius * math.sin(angle))
            reference = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (atan2q(y, x) - reference + 32768) % 65536 - 32768
            assert abs(error) <= tolerance, (x, y, atan2q(y, x), reference)


def test_cordic_against_atan2():
    check_cordic(dm.atan2q)
    assert dm.atan2q(0, 0) == sum(dm.ATAN_TABLE)


def test_cordic_check_catches_bad_table(monkeypatch):
    table = list(dm.ATAN_TABLE)
    table[0] = 8000
    monkeypatch.setattr(dm, "ATAN_TABLE", table)
    with pytest.raises(AssertionError):
        check_cordic(dm.atan2q)


# matched filter and Doppler combiner

def check_combiner(combine, taps):
    generator = random.Random(3)
    acq_i = np.array([generator.randrange(-8, 8) for _ in range(600)], dtype=np.int64)
    acq_q = np.array([generator.randrange(-8, 8) for _ in range(600)], dtype=np.int64)
    code = [generator.getrandbits(1) for _ in range(1024)]
    chips = dm.segment_chips(code, 1000, taps)
    sums = dm.partial_sums_block(acq_i, acq_q, 300, 64, chips)
    bins, magnitudes = combine(sums)
    for n in range(0, 64, 7):
        j = 300 + n
        scalar = dm.partial_sums(list(acq_i[j - 2 * taps + 2:j + 1]),
                                 list(acq_q[j - 2 * taps + 2:j + 1]), chips)
        assert scalar == [(sums[0][n, s], sums[1][n, s]) for s in range(8)]
        for d in range(8):
            direct = 0
            for k in range(taps):
                segment = k // (taps // 8)
                sample = complex(acq_i[j - 2 * (taps - 1 - k)], acq_q[j - 2 * (taps - 1 - k)])
                direct += chips[k] * sample * complex(
                    math.cos(2 * math.pi * segment * (d - 4) / 8),
                    -math.sin(2 * math.pi * segment * (d - 4) / 8))
            assert abs(bins[d][0][n] - direct.real) <= 4.5, (n, d)
            assert abs(bins[d][1][n] - direct.imag) <= 4.5, (n, d)
            assert magnitudes[d][n] == bins[d][0][n] ** 2 + bins[d][1][n] ** 2


@pytest.mark.parametrize("taps", [96, 128])
def test_matched_filter_and_combiner_against_correlation(taps):
    check_combiner(dm.combine, taps)


def test_combiner_check_catches_wrong_rotation():
    def mirrored(sums):
        bins, magnitudes = dm.combine(sums)
        return bins[::-1], magnitudes[::-1]
    with pytest.raises(AssertionError):
        check_combiner(mirrored, 96)


# shadow code and search start

def check_shadow(shadow_code):
    generator = random.Random(5)
    for taps, length in ((96, 1024), (128, 2048), (96, 128), (160, 256)):
        code = [generator.getrandbits(1) for _ in range(length)]
        for k_segment in (0, 384 % length, length - 128):
            active = dm.segment_chips(code, k_segment, taps)
            shadow = shadow_code(code, k_segment, taps)
            assert len(shadow) == taps + 128
            for step in (0, 128, 256):
                assert dm.step_code(active, shadow, step) == \
                    dm.segment_chips(code, k_segment + step, taps), (taps, length, step)


def test_shadow_code_serves_every_step():
    check_shadow(dm.shadow_code)


def test_shadow_check_catches_wrong_chips():
    def from_segment_start(code, k_segment, taps):
        return dm.segment_chips(code, k_segment, taps + 128)
    with pytest.raises(AssertionError):
        check_shadow(from_segment_start)


def check_search_start(rule):
    for enable, taps, start in ((0, 96, 256), (66, 96, 256), (67, 96, 512), (322, 96, 512),
                                (323, 96, 768), (2, 128, 256), (3, 128, 512), (258, 128, 512),
                                (8132, 96, 8448)):
        assert rule(enable, taps) == start, (enable, taps)


def test_search_start_rule():
    check_search_start(dm.search_start_sample)
    assert dm.search_start_sample(259 - 2 * 96, 96) == rx.SEARCH_SAMPLE
    assert dm.search_start_sample(514 - 2 * 96, 96) == rx.SEARCH_SAMPLE


def test_search_start_check_catches_off_by_one():
    def one_more(enable, taps):
        return dm.search_start_sample(enable + 1, taps)
    with pytest.raises(AssertionError):
        check_search_start(one_more)


# peak search and detection

def check_peak_search(peak_class):
    peak = peak_class()
    for value, n, d in ((10, 0, 0), (20, 1, 0), (15, 5, 3), (30, 6, 0), (25, 7, 1), (22, 8, 4),
                        (35, 8, 5), (12, 40, 2)):
        peak.update(value, n, d)
    assert (peak.maximum, peak.second, peak.n_max, peak.d_max) == (35, 20, 8, 5)
    assert peak.total == 169 and peak.mean() == 0


def test_peak_search_running_rule():
    check_peak_search(dm.PeakSearch)


def test_peak_search_check_catches_lobe_fault():
    class NoLobe(dm.PeakSearch):
        def update(self, value, n, d):
            if value > self.maximum:
                self.second = self.maximum
                self.maximum, self.n_max, self.d_max = value, n, d
            elif value > self.second:
                self.second = value
            self.total += value
    with pytest.raises(AssertionError):
        check_peak_search(NoLobe)


def test_detection_rule():
    assert dm.is_detection(601, 100, 100, 96)
    assert not dm.is_detection(600, 100, 100, 96)
    assert dm.is_detection(1000, 799, 10, 96)
    assert not dm.is_detection(1000, 800, 10, 96)
    assert dm.code_phase(128, 1000, 5, 128, 1024) == 1553
    assert dm.code_phase(128, 1000, 5, 96, 1024) == 1489


def check_verify_rule(match):
    detection = {"n_max": 128, "d_max": 5}
    for n_max, d_max, detect, expected in ((128, 5, True, True), (130, 6, True, True),
                                           (126, 4, True, True), (131, 5, True, False),
                                           (125, 5, True, False), (128, 7, True, False),
                                           (128, 3, True, False), (128, 5, False, False)):
        result = {"detect": detect, "n_max": n_max, "d_max": d_max}
        assert match(result, detection) == expected, (n_max, d_max, detect)


def test_verify_rule():
    check_verify_rule(dm.verify_match)


def test_verify_check_catches_same_bin_rule():
    def same_bin(result, detection):
        return (result["detect"] and abs(result["n_max"] - detection["n_max"]) <= 2
                and result["d_max"] == detection["d_max"])
    with pytest.raises(AssertionError):
        check_verify_rule(same_bin)


# code loop

def test_code_discriminator_truncates():
    assert dm.envelope((3, -7)) == 8
    assert dm.code_discriminator((10, 0), (30, 0), 64) == -320
    assert dm.code_discriminator((49, 0), (51, 0), 64) == -20
    assert dm.code_discriminator((0, 0), (3, 0), 64) == -48
    assert dm.code_discriminator((0, 0), (0, 0), 64) == 0
    assert dm.code_rate(-1, 0, 472, 16) == (1 << 31) - 1
    assert dm.code_rate(0, -1, 472, 16) == (1 << 31) - 16 * 256


# carrier loop, lock detector and symbols

def test_loop_arithmetic():
    assert dm.fll_error((6400, 0), (0, 6400)) == dm.wrap(dm.atan2q(10000, 0), 16)
    assert abs(dm.fll_error((6400, 0), (0, 6400)) - 16384) <= 4
    assert dm.fll_update(-5, -3, 64) == -197
    assert dm.costas_update(100, 1000, 64, 4) == (2100, 34100)
    assert dm.costas_update(0, -3, 1, 1) == (-2, -4)
    assert dm.costas_error((-500, 20), -1) == dm.wrap(dm.atan2q(-20, 500), 16)
    assert dm.bin_offset(7, 128) == 3 << 23
    assert dm.bin_offset(0, 96) == -44739242


def test_lock_detector_and_symbols():
    assert dm.good_window((300, 100), 256, True)
    assert not dm.good_window((300, 160), 256, True)
    assert dm.good_window((300, 160), 256, False)
    assert not dm.good_window((200, 100), 256, False)
    assert [dm.update_lock_count(count, good) for count, good in
            ((14, True), (15, True), (1, False), (8, False))] == [15, 15, 0, 6]
    assert dm.soft_symbol(64000, -1, 6) == -512
    assert dm.soft_symbol(64000, 1, 6) == 511
    assert dm.soft_symbol(-65, 1, 6) == -2


# code NCO and correlator windows

def check_windows(correlator_class, taps, length):
    code = [0] * length
    nco = dm.CodeNco(length)
    nco.load(2 * (length - 3), 0)
    correlators = correlator_class(taps, length)
    dumps = []
    for _ in range(2 * length + 4 * taps):
        early, prompt, late = nco.replica(code)
        dump = correlators.step(nco.chip, 1, -1, early, prompt, late, False)
        nco.step(1 << 31)
        if dump is not None:
            dumps.append(dump)
    symbols = length // taps
    assert [dump["symbol"] for dump in dumps[:symbols + 1]] == list(range(symbols)) + [0]
    for dump in dumps:
        assert dump["P"] == (2 * taps, -2 * taps)
        assert dump["P1"] == (taps, -taps)
        assert dump["P2"] == (taps, -taps)


def test_correlator_windows():
    check_windows(dm.Correlators, 128, 1024)
    check_windows(dm.Correlators, 96, 1024)
    check_windows(dm.Correlators, 96, 2048)


def test_window_check_catches_tail_accumulation():
    class KeepsTail(dm.Correlators):
        def __init__(self, taps, length):
            super().__init__(taps, length)
            self.symbols = -(-length // taps)
    with pytest.raises(AssertionError):
        check_windows(KeepsTail, 96, 1024)


def test_code_nco_replica():
    code = [0, 1, 1, 0] * 32
    nco = dm.CodeNco(128)
    nco.load(2 * 5 + 1, 0)
    assert (nco.chip, nco.frac) == (5, 1 << 31)
    assert nco.replica(code) == (code[6], code[5], code[5])
    nco.step(1 << 31)
    assert (nco.chip, nco.frac) == (6, 0)
    assert nco.replica(code) == (code[6], code[6], code[5])


# pilot sync

def run_pilot_sync(sync_class, pilots, candidate):
    # twelve pilots over four periods, across the end of the frame
    sync = sync_class(4)
    for index in range(2, 14):
        period, pilot = divmod(index, 4)
        bit = dm.pilot_bit(pilots, ((candidate + period) % 8) * 4 + pilot)
        sync.add(pilots, period, pilot, 100 if bit else -100)
    return sync.decide()


def check_pilot_sync(sync_class):
    generator = random.Random(4)
    pilots = [generator.getrandbits(16) for _ in range(256)]
    assert run_pilot_sync(sync_class, pilots, 6) == (6, -1)
    assert run_pilot_sync(sync_class, [0x5555] * 256, 6) == (0, -1)


def test_pilot_sync_picks_candidate_and_polarity():
    check_pilot_sync(dm.PilotSync)


def test_pilot_sync_check_catches_fixed_period():
    class FixedPeriod(dm.PilotSync):
        def add(self, pilot_words, period, pilot_index, prompt_i):
            super().add(pilot_words, 0, pilot_index, prompt_i)
    with pytest.raises(AssertionError):
        check_pilot_sync(FixedPeriod)


# receiver on the cases

def planned_case(name, **changes):
    case = next(case for case in gen_cases.cases() if case.name == name)
    for field, value in changes.items():
        setattr(case, field, value)
    return case


def check_search(case, result):
    detection = result.get("detection")
    assert detection is not None, "no detection"
    assert detection["window"] == case.planned_window
    assert abs(detection["n_max"] - gen_cases.TARGET_N) <= 1
    assert detection["d_max"] == 4 + round(case.offset * case.taps / 2**30)


def check_residuals(planned):
    for name, residual in (("pullin_0", 0), ("pullin_p20k", 20000), ("pullin_m27k", -27000)):
        case = planned[name]
        nearest = 4 + round(case.offset * case.taps / 2**30)
        offset = case.offset - dm.bin_offset(nearest, case.taps)
        assert abs(offset * gen_cases.CARRIER_UNIT_HZ - residual) < 1, name


def test_pullin_residuals():
    check_residuals({case.name: case for case in gen_cases.cases()})


def test_residual_check_catches_other_offset():
    planned = {case.name: case for case in gen_cases.cases()}
    planned["pullin_p20k"].offset += gen_cases.hertz(10000)
    with pytest.raises(AssertionError):
        check_residuals(planned)


def test_search_finds_planted_signal():
    case = planned_case("workload")
    check_search(case, rx.simulate(case, 8000, gen_cases.REGISTERS, stop_windows=0))


def test_search_check_catches_missing_signal():
    case = planned_case("workload", amplitude=0)
    with pytest.raises(AssertionError):
        check_search(case, rx.simulate(case, 8000, gen_cases.REGISTERS, stop_windows=0))


def check_lock(case, result):
    assert result["lock"] and result["final_state"] == "TRACK", result["final_state"]
    assert not result.get("losses")
    middle = rx.window_middle(case, result["first_pilot_sample"], result["first_pilot_symbol"])
    assert result["candidate"] == rx.truth(case, middle)["frame_period"]
    assert result["symbols_checked"] >= 50
    assert result["symbol_errors"] == 0


@pytest.mark.parametrize("name", ["clean", "pullin_p20k"])
def test_loops_lock(name):
    case = planned_case(name)
    check_lock(case, rx.simulate(case, 120000, gen_cases.REGISTERS, stop_windows=250))


def check_reacquisition(case, result):
    receiver = result["receiver"]
    assert result.get("losses", 0) >= 1
    assert len(receiver.restarts) == result["losses"]
    segments = max(case.dwell_segs, 1)
    for restart in receiver.restarts:
        assert restart["window"] == case.search_start
        assert restart["j0"] == dm.search_start_sample(restart["enable"], case.taps)
        first = next(dwell for dwell in receiver.dwells
                     if dwell["j0"] >= restart["j0"] + 256 * (segments - 1))
        assert first["window"] == case.search_start
        assert first["j0"] == restart["j0"] + 256 * (segments - 1)
    assert result["lock"] and result["final_state"] == "TRACK"


def lost_case():
    # with this noise seed the verify dwell peaks in the next Doppler bin, so
    # pull-in starts one bin off, fails, and the search starts again
    return planned_case("workload", seed=5)


def test_lost_returns_to_search():
    case = lost_case()
    check_reacquisition(case, rx.simulate(case, 160000, gen_cases.REGISTERS, stop_windows=150))


def test_reacquisition_check_catches_clean_run():
    case = planned_case("workload")
    with pytest.raises(AssertionError):
        check_reacquisition(case, rx.simulate(case, 60000, gen_cases.REGISTERS, stop_windows=80))


def test_reacquisition_check_catches_restart_at_detection(monkeypatch):
    def detected_window(receiver):
        return receiver.detection["window"]
    monkeypatch.setattr(rx.Receiver, "restart_window", detected_window)
    case = lost_case()
    with pytest.raises(AssertionError):
        check_reacquisition(case, rx.simulate(case, 160000, gen_cases.REGISTERS, stop_windows=150))


def test_lock_check_catches_wrong_pilots():
    case = planned_case("clean")
    result = rx.simulate(case, 120000, gen_cases.REGISTERS, stop_windows=250)
    shifted = copy.copy(case)
    shifted.frame_period = (case.frame_period + 1) % 8
    with pytest.raises(AssertionError):
        check_lock(shifted, result)


# case files

def check_case_file(path, case):
    assert rx.Case.read(path).to_words() == case.to_words()
    assert path.read_text().splitlines()[0].startswith("// generated by model/gen_cases.py")


@pytest.mark.parametrize("name", [case.name for case in gen_cases.cases()])
def test_case_files_are_current(name):
    case = planned_case(name)
    gen_cases.fill_expected(case, 400000, gen_cases.REGISTERS)
    check_case_file(gen_cases.CASE_DIR / f"{name}.hex", case)


def test_case_file_check_catches_edit(tmp_path):
    case = planned_case("clean")
    gen_cases.fill_expected(case, 400000, gen_cases.REGISTERS)
    original = (gen_cases.CASE_DIR / "clean.hex").read_text().splitlines()
    header = sum(1 for line in original if line.startswith("//"))
    original[header + 15] = f"{case.expected_n_max + 3:08x}"
    edited = tmp_path / "clean.hex"
    edited.write_text("\n".join(original) + "\n")
    with pytest.raises(AssertionError):
        check_case_file(edited, case)


# pull-in one bin off

def check_offbin(case, result):
    nearest = 4 + round(case.offset * case.taps / 2**30)
    pulled = result["first_verify"]["d_max"]
    residual = case.offset - dm.bin_offset(nearest, case.taps)
    assert abs(pulled - nearest) == 1
    toward = (pulled - nearest) * residual > 0
    if toward:
        assert not result.get("losses") and result["lock"]
    else:
        assert result.get("losses") == 1
        assert result["verify"]["d_max"] == nearest
        assert result["lock"] and result["final_state"] == "TRACK"


@pytest.mark.parametrize("name", ["offbin_p20k", "offbin_m20k", "offbin_lost"])
def test_pullin_one_bin_off(name):
    case = planned_case(name)
    check_offbin(case, rx.simulate(case, 200000, gen_cases.REGISTERS, stop_windows=150))


def test_offbin_check_catches_loss_toward_residual():
    case = planned_case("offbin_p20k")
    result = rx.simulate(case, 200000, gen_cases.REGISTERS, stop_windows=150)
    result["losses"] = 1
    with pytest.raises(AssertionError):
        check_offbin(case, result)


def test_case_check_refuses_offbin_on_wrong_side():
    case = planned_case("offbin_lost")
    case.outcome = "offbin"
    with pytest.raises(RuntimeError):
        gen_cases.fill_expected(case, 400000, gen_cases.REGISTERS)


# pull-in bound

def pullin_from_bin(case, shift, windows, registers=None):
    """Search as usual, then pull in from `shift` bins beside the verify dwell's bin."""
    receiver = rx.Receiver(case, registers)
    adc_i, adc_q = rx.adc_samples(case, 200000)
    front_end = rx.FrontEnd(adc_i, adc_q, receiver.registers["DEC_SHIFT"],
                            receiver.registers["CARRIER_FREQ"])
    dwell = receiver.search(front_end, case.search_start, rx.SEARCH_SAMPLE)
    receiver.track(front_end, dict(dwell, d_max=dwell["d_max"] + shift), windows)
    return receiver


def strong_case(code_log2, amplitude, residual, content):
    spacing = dict(pilot_spacing=3, sync_pilots=22) if code_log2 == 9 else {}
    return gen_cases.make_case("strong", code_log2, gen_cases.hertz(residual), amplitude, 0,
                               detect_dwell=1, content=content, **spacing)


def pullin_runs(windows):
    """PULLIN windows of each pull-in and the state that ended it."""
    runs = []
    count = 0
    for record in windows:
        if record["state"] != "PULLIN":
            continue
        count += 1
        if record["state_after"] != "PULLIN":
            runs.append((count, record["state_after"]))
            count = 0
    if count:
        runs.append((count, "PULLIN"))
    return runs


def check_pullin_bound(receiver):
    runs = pullin_runs(receiver.windows)
    assert runs, "no pull-in"
    for count, after in runs:
        assert count <= 16, runs
        assert after != "PULLIN" or count < 16, runs


# 1.11 bins off: the residual lies beyond the nearest bin, on the side away
# from the start. At these levels the prompt envelope passes LOCK_THRESH in
# most windows, so the lock count alone ends the first late and never the
# second.
BEYOND_RANGE = {"late": (10, 69, 7920, 1, -1), "held": (9, 104, -8250, 2, 1)}


@pytest.mark.parametrize("name", sorted(BEYOND_RANGE))
def test_pullin_beyond_range_lost_within_bound(name):
    code_log2, amplitude, residual, content, shift = BEYOND_RANGE[name]
    receiver = pullin_from_bin(strong_case(code_log2, amplitude, residual, content), shift, 60)
    check_pullin_bound(receiver)
    assert receiver.result["final_state"] == "LOST"


def test_pullin_bound_check_catches_unbounded_pullin(monkeypatch):
    monkeypatch.setattr(dm, "PULLIN_WINDOWS", 1000, raising=False)
    code_log2, amplitude, residual, content, shift = BEYOND_RANGE["held"]
    receiver = pullin_from_bin(strong_case(code_log2, amplitude, residual, content), shift, 60)
    with pytest.raises(AssertionError):
        check_pullin_bound(receiver)


def test_pullin_inside_range_hands_over():
    # 0.73 bin off
    receiver = pullin_from_bin(strong_case(9, 104, -20000, 1), -1, 150)
    check_pullin_bound(receiver)
    result = receiver.result
    assert result["lock"] and result["final_state"] == "TRACK" and not result.get("losses")


def edge_case():
    # the second verify dwell peaks in bin 4, so pull-in starts 0.96 bin off,
    # and the first updates step away from the signal
    return gen_cases.make_case("edge", 9, gen_cases.hertz(71940), 104, 0, detect_dwell=1,
                               pilot_spacing=3, sync_pilots=22, frame_period=3, content=83)


def test_pullin_at_range_edge_locks():
    case = edge_case()
    result = rx.simulate(case, 160000, {"VERIFY_DWELLS": 2}, stop_windows=150)
    assert result["first_verify"]["d_max"] == 4
    check_pullin_bound(result["receiver"])
    assert result["lock"] and result["final_state"] == "TRACK" and result.get("losses", 0) <= 1


# a weak signal pulled in from the nearest bin, whose |f| stays above
# FLL_THRESH in some window of every four, hands over at the 16th window

def weak_pullin():
    case = next(case for case in gen_cases.cases() if case.name == "pullin_0")
    return rx.simulate(case, 400000)


def check_weak_pullin(result):
    assert pullin_runs(result["receiver"].windows) == [(16, "PILOT_SYNC")]
    assert result["lock"] and result["final_state"] == "TRACK" and not result.get("losses")


def test_weak_pullin_hands_over_at_bound():
    check_weak_pullin(weak_pullin())


def test_weak_pullin_check_catches_loss_at_bound(monkeypatch):
    monkeypatch.setattr(dm, "NEAR_ERROR", 0)
    with pytest.raises(AssertionError):
        check_weak_pullin(weak_pullin())
