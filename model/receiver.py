"""Receiver-level simulation of Martin-DMD on the ADC samples of a test case."""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmd_model as dm  # noqa: E402


MAGIC = 0x444D4401
CASE_WORDS = 8192
CODE_BASE = 32
PILOT_BASE = 2080
DATA_BASE = 2336
TRACK_BASE = 6432
TRACK_ENTRIES = 400

HEADER_FIELDS = [
    "magic", "code_log2", "start", "offset", "amplitude", "noise", "seed",
    "frame_period", "pilot_spacing", "dwell_segs", "search_start",
    "acq_thresh", "sync_pilots", "expected_window", "expected_d_max",
    "expected_n_max", "expected_candidate", "expected_polarity", "taps",
    "second_offset", "expected_pullin_sample", "expected_lock_sample",
    "expected_losses", "expected_lost_sample", "track_entries", "expected_pullin_d_max",
]

DEFAULT_REGISTERS = {
    "CARRIER_FREQ": 0,
    "DEC_SHIFT": 3,
    "VERIFY_DWELLS": 1,
    "FLL_GAIN": 85,
    "PLL_GAIN1": 171,
    "PLL_GAIN2": 43,
    "DLL_GAIN": 16,
    "CODE_AID": 472,
    "FLL_THRESH": 1536,
    "LOCK_THRESH": 256,
    "CODE_FLOOR": 64,
    "SYM_SHIFT": 6,
}

# Timeline assumed for the expected values, where the specification leaves it
# to the RTL. ADC sample 0 is the first one the FIFO pops, at an even sample
# strobe, so decimated sample J holds ADC samples 2J and 2J + 1, and the
# carrier NCO phase is 0 at sample 0. J here equals the chip's J modulo 256.
# The first dwell starts at J = SEARCH_SAMPLE, which the search start rule
# gives for a search that takes samples from J = 259 - 2T to J = 514 - 2T on.
SEARCH_SAMPLE = 512

# Tracking timeline of the RTL, from the fixed latencies. A dwell result is
# known between the strobes of J0 + 256 and J0 + 257 of its last segment, and
# the code NCO is loaded at J0 + 259. The carrier load applies from the NCO
# step of ADC sample 2J + 3, and the code rate is 2^31 until the first update.
LOAD_DELAY = 259
CARRIER_LOAD_STEP = 3

# A dump comes at the strobe of the first sample after its window. Its update
# reaches the code NCO step of sample J + 3 and the carrier NCO step of ADC
# sample 2J + 7.
CODE_RATE_DELAY = 3
CARRIER_RATE_DELAY = 7

SETTINGS_NOTE = "// register values other than the reset values: "


# case files

class Case:
    def __init__(self, **fields):
        self.magic = MAGIC
        for name in HEADER_FIELDS[1:]:
            setattr(self, name, fields.get(name, 0))
        self.code_words = list(fields.get("code_words", []))
        self.pilot_words = list(fields.get("pilot_words", [0] * 256))
        self.data_bits = list(fields.get("data_bits", [0] * 4096))
        self.registers = dict(fields.get("registers", {}))
        self.track = list(fields.get("track", []))

    @property
    def length(self):
        return 1 << self.code_log2

    def code_bits(self):
        return dm.code_bits_from_words(self.code_words, self.length)

    def to_words(self):
        words = [0] * CASE_WORDS
        for index, name in enumerate(HEADER_FIELDS):
            words[index] = getattr(self, name) & 0xFFFFFFFF
        for index, word in enumerate(self.code_words):
            words[CODE_BASE + 2 * index] = word & 0xFFFFFFFF
            words[CODE_BASE + 2 * index + 1] = word >> 32
        for index, word in enumerate(self.pilot_words):
            words[PILOT_BASE + index] = word & 0xFFFF
        for index, bit in enumerate(self.data_bits):
            words[DATA_BASE + index] = bit & 1
        for index, entry in enumerate(self.track[:TRACK_ENTRIES]):
            for part, value in enumerate(entry):
                words[TRACK_BASE + 4 * index + part] = value & 0xFFFFFFFF
        return words

    @classmethod
    def from_words(cls, words):
        if words[0] != MAGIC:
            raise ValueError(f"bad magic word {words[0]:#010x}")
        fields = {name: words[index] for index, name in enumerate(HEADER_FIELDS)}
        fields["offset"] = dm.wrap(fields["offset"], 32)
        fields["second_offset"] = dm.wrap(fields["second_offset"], 32)
        length = 1 << fields["code_log2"]
        fields["code_words"] = [words[CODE_BASE + 2 * w] | (words[CODE_BASE + 2 * w + 1] << 32)
                                for w in range(length // 64)]
        fields["pilot_words"] = words[PILOT_BASE:PILOT_BASE + 256]
        fields["data_bits"] = words[DATA_BASE:DATA_BASE + 4096]
        fields["track"] = [tuple(words[TRACK_BASE + 4 * index:TRACK_BASE + 4 * index + 4])
                           for index in range(fields["track_entries"])]
        del fields["magic"]
        return cls(**fields)

    @classmethod
    def read(cls, path):
        words = []
        registers = {}
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line.startswith(SETTINGS_NOTE):
                for item in line[len(SETTINGS_NOTE):].split(","):
                    name, value = item.split()
                    registers[name] = int(value)
            if not line or line.startswith("//"):
                continue
            words.append(int(line, 16))
        if len(words) > CASE_WORDS:
            raise ValueError(f"{path}: {len(words)} words, at most {CASE_WORDS}")
        words += [0] * (CASE_WORDS - len(words))
        case = cls.from_words(words)
        case.registers = registers
        return case


# test signal

def noise_samples(seed, amplitude, count):
    """Uniform noise pairs (n_i, n_q) from the xorshift generator."""
    if amplitude == 0:
        zeros = np.zeros(count, dtype=np.int64)
        return zeros, zeros.copy()
    state = seed
    modulus = 2 * amplitude + 1
    draws = [0] * (2 * count)
    for index in range(2 * count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        draws[index] = state % modulus - amplitude
    draws = np.array(draws, dtype=np.int64)
    return draws[0::2], draws[1::2]


def symbol_bits(case, chip_count):
    """Symbol bit and pilot flag for absolute chip counts a (int64 array)."""
    length = case.length
    symbols = length // case.taps
    spacing = case.pilot_spacing
    pilots_in_period = dm.pilots_per_period(symbols, spacing)
    chip = chip_count % length
    frame_period = (case.frame_period + chip_count // length) % 8
    k = chip // case.taps

    pilot_index = (frame_period * pilots_in_period + k // spacing) % 4096
    pilot_words = np.array(case.pilot_words, dtype=np.int64)
    pilot = (pilot_words[pilot_index >> 4] >> (pilot_index & 15)) & 1
    data_bits = np.array(case.data_bits, dtype=np.int64)
    data = data_bits[(frame_period * symbols + k) % 4096]

    is_pilot = (k % spacing == 0) & (k < symbols)
    bits = np.where(k >= symbols, 0, np.where(is_pilot, pilot, data))
    return bits, is_pilot


def round_half_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


def adc_samples(case, count):
    """ADC codes (offset binary) of samples t = 0 .. count - 1."""
    t = np.arange(count, dtype=np.int64)
    chip_count = (case.start + t) >> 2
    code_bits = np.array(case.code_bits(), dtype=np.int64)
    chips = code_bits[chip_count % case.length]
    bits, _ = symbol_bits(case, chip_count)
    sign = (1 - 2 * chips) * (1 - 2 * bits)

    theta = (t * case.offset) & 0xFFFFFFFF
    angle = 2 * np.pi * theta.astype(np.float64) / 2.0**32
    noise_i, noise_q = noise_samples(case.seed, case.noise, count)
    value_i = round_half_away(case.amplitude * sign * np.cos(angle)).astype(np.int64)
    value_q = round_half_away(case.amplitude * sign * np.sin(angle)).astype(np.int64)
    sample_i = np.clip(value_i + noise_i, -512, 511)
    sample_q = np.clip(value_q + noise_q, -512, 511)
    return sample_i + 512, sample_q + 512


# front end

class FrontEnd:
    """ADC capture, carrier NCO, mixer and decimator for a whole stream."""

    def __init__(self, adc_i, adc_q, dec_shift, carrier_rate):
        self.x_i = np.array([dm.adc_to_signed(int(code)) for code in range(1024)])[adc_i]
        self.x_q = np.array([dm.adc_to_signed(int(code)) for code in range(1024)])[adc_q]
        self.dec_shift = dec_shift
        pairs = len(adc_i) // 2
        self.track_i = np.zeros(pairs, dtype=np.int64)
        self.track_q = np.zeros(pairs, dtype=np.int64)
        self.acq_i = np.zeros(pairs, dtype=np.int64)
        self.acq_q = np.zeros(pairs, dtype=np.int64)
        self.pairs = pairs
        self.done = 0
        self.theta = 0
        self.rate = carrier_rate
        self.pending = []

    def set_rate(self, rate, first_step, replace=False):
        """Use `rate` for the NCO steps of ADC samples first_step and later."""
        if replace:
            self.pending = []
        self.pending.append((first_step, rate & 0xFFFFFFFF))

    def run_block(self, end):
        """Decimated samples done .. end - 1; constant rate once none is pending."""
        end = min(end, self.pairs)
        while self.pending and self.done < end:
            self.run_pair()
        if end <= self.done:
            return
        start = 2 * self.done
        count = 2 * (end - self.done)
        steps = np.arange(count, dtype=np.int64)
        theta = (self.theta + steps * self.rate) & 0xFFFFFFFF
        index = theta >> 24
        mixed_i, mixed_q = dm.mix(self.x_i[start:start + count], self.x_q[start:start + count],
                                  dm.COS_ARRAY[index], dm.SIN_ARRAY[index])
        track_i, acq_i = dm.decimate_block(mixed_i[0::2], mixed_i[1::2], self.dec_shift)
        track_q, acq_q = dm.decimate_block(mixed_q[0::2], mixed_q[1::2], self.dec_shift)
        self.track_i[self.done:end] = track_i
        self.track_q[self.done:end] = track_q
        self.acq_i[self.done:end] = acq_i
        self.acq_q[self.done:end] = acq_q
        self.theta = (self.theta + count * self.rate) & 0xFFFFFFFF
        self.done = end

    def run_pair(self):
        """One decimated sample, applying pending rate changes exactly."""
        mixed = []
        for t in (2 * self.done, 2 * self.done + 1):
            cos = dm.COS_TABLE[self.theta >> 24]
            sin = dm.SIN_TABLE[self.theta >> 24]
            mixed.append(dm.mix(int(self.x_i[t]), int(self.x_q[t]), cos, sin))
            while self.pending and self.pending[0][0] <= t:
                self.rate = self.pending.pop(0)[1]
            self.theta = (self.theta + self.rate) & 0xFFFFFFFF
        track_i, acq_i = dm.decimate(mixed[0][0], mixed[1][0], self.dec_shift)
        track_q, acq_q = dm.decimate(mixed[0][1], mixed[1][1], self.dec_shift)
        j = self.done
        self.track_i[j], self.track_q[j] = track_i, track_q
        self.acq_i[j], self.acq_q[j] = acq_i, acq_q
        self.done += 1
        return track_i, track_q


# search

def dwell_segment(front_end, chips, j0):
    """Bin magnitudes (256, 8) of one segment, or None if a sample is invalid."""
    first = j0 - 2 * len(chips) + 2
    if first < 0:
        return None
    front_end.run_block(j0 + 256)
    if j0 + 256 > front_end.done:
        raise EOFError("ADC stream ends inside a dwell")
    sums = dm.partial_sums_block(front_end.acq_i, front_end.acq_q, j0, 256, chips)
    _, magnitudes = dm.combine(sums)
    return np.stack(magnitudes, axis=1)


class Receiver:
    def __init__(self, case, registers=None, search_sample=SEARCH_SAMPLE, trace=False):
        self.case = case
        self.registers = dict(DEFAULT_REGISTERS)
        self.registers.update({
            "DWELL_SEGS": case.dwell_segs,
            "SEARCH_START": case.search_start,
            "ACQ_THRESH": case.acq_thresh,
            "PILOT_SPACING": case.pilot_spacing,
            "SYNC_PILOTS": case.sync_pilots,
        })
        self.registers.update(registers or {})
        self.search_sample = search_sample
        self.trace = trace
        self.taps = case.taps
        self.length = case.length
        self.symbols = self.length // self.taps
        self.code_bits = case.code_bits()
        self.events = []
        self.dwells = []
        self.detection = None
        self.windows = []
        self.symbols_out = []
        self.syncs = []
        self.restarts = []
        self.result = {}

    def log(self, j, text):
        self.events.append((j, text))
        if self.trace:
            print(f"J {j:7d}  {text}")

    # acquisition

    def search(self, front_end, window, j0):
        """Run dwells from `window` at sample j0; return the dwell to track."""
        reg = self.registers
        segments = max(reg["DWELL_SEGS"], 1)
        windows_in_code = max(self.length // 128, 1)
        k_start = (128 * window) % self.length
        active = dm.segment_chips(self.code_bits, k_start, self.taps)
        state = dm.SEARCH
        detection = None
        verified = 0
        return_pending = False

        while True:
            dwell_k = k_start
            dwell_invalid = False
            integrated = None
            cut = False
            for segment in range(segments):
                magnitudes = dwell_segment(front_end, active, j0)
                if magnitudes is None:
                    dwell_invalid = True
                    magnitudes = np.zeros((256, 8), dtype=np.int64)
                integrated = dm.integrate_block(integrated, magnitudes, segment == 0)
                last_k, last_j0 = k_start, j0
                j0 += 256

                if return_pending:
                    return_pending = False
                    cut = True
                    step = 0
                elif segment < segments - 1:
                    step = 128
                elif state == dm.VERIFY or dwell_invalid:
                    step = 128
                else:
                    step = 256
                shadow = dm.shadow_code(self.code_bits, k_start, self.taps)
                active = dm.step_code(active, shadow, step)
                k_start = (k_start + step) % self.length
                if cut:
                    break

            if cut:
                self.log(last_j0, "search_return: step 0, verify dwell starts")
                continue

            peak = dm.PeakSearch().run(integrated)
            result = {
                "window": (dwell_k // 128) % windows_in_code,
                "max": peak.maximum,
                "second": peak.second,
                "mean": peak.mean(),
                "n_max": peak.n_max,
                "d_max": peak.d_max,
                "k": last_k,
                "j0": last_j0,
                "invalid": dwell_invalid,
                "state": dm.STATE_NAMES[state],
            }
            result["detect"] = (not dwell_invalid and dm.is_detection(
                peak.maximum, peak.second, result["mean"], reg["ACQ_THRESH"]))
            result["h"] = dm.code_phase(last_k, last_j0, peak.n_max, self.taps, self.length)
            self.dwells.append(result)
            self.log(last_j0 + 256, "dwell window {window} max {max} second {second} "
                     "mean {mean} n {n_max} d {d_max} detect {detect}".format(**result))
            if dwell_invalid:
                continue

            if state == dm.SEARCH and result["detect"]:
                detection = result
                self.detection = result
                if reg["VERIFY_DWELLS"] == 0:
                    return result
                state = dm.VERIFY
                verified = 0
                return_pending = True
            elif state == dm.VERIFY:
                if not dm.verify_match(result, detection):
                    state = dm.SEARCH
                    continue
                verified += 1
                if verified == reg["VERIFY_DWELLS"]:
                    return result

    # tracking

    def track(self, front_end, dwell, stop_windows):
        reg = self.registers
        case = self.case
        pilots_in_period = dm.pilots_per_period(self.symbols, reg["PILOT_SPACING"])
        j = dwell["j0"] + LOAD_DELAY
        front_end.run_block(j)

        nco = dm.CodeNco(self.length)
        nco.load(dwell["h"], j)
        carrier_adjust = dm.bin_offset(dwell["d_max"], self.taps)
        front_end.set_rate(reg["CARRIER_FREQ"] + carrier_adjust, 2 * j + CARRIER_LOAD_STEP)
        code_rate = 1 << 31
        pending_code = []
        correlators = dm.Correlators(self.taps, self.length)

        state = dm.PULLIN
        lock_count = 8
        lock = False
        fll_run = 0
        near_run = 0
        pullin_windows = 0
        freq_int = 0
        sync = None
        first_sync_period = None
        candidate = None
        polarity = 1
        self.log(j, f"PULLIN: load chip {nco.chip} frac {nco.frac:#x} "
                 f"carrier_adjust {carrier_adjust}")
        self.result.update(pullin_sample=j, candidate=None, polarity=None,
                           lock_sample=None, lost_sample=None, track_sample=None)

        windows = 0
        while windows < stop_windows:
            if j >= front_end.pairs:
                self.log(j, "ADC stream ends")
                break
            sample_i, sample_q = front_end.run_pair()
            early, prompt, late = nco.replica(self.code_bits)
            chip = nco.chip
            while pending_code and pending_code[0][0] <= j:
                code_rate = pending_code.pop(0)[1]
            nco.step(code_rate)
            dump = correlators.step(chip, sample_i, sample_q, early, prompt, late, False)
            if dump is None:
                j += 1
                continue

            windows += 1
            pullin_windows += state == dm.PULLIN
            if dump["invalid"]:
                if dm.pullin_bound(state, pullin_windows):
                    if near_run < 4:
                        self.enter_lost(j, state)
                        state = dm.LOST
                        break
                    state, freq_int, sync = self.hand_over(j, carrier_adjust, pilots_in_period)
                j += 1
                continue
            k = dump["symbol"]
            period = dump["period"]
            is_pilot = k % reg["PILOT_SPACING"] == 0
            record = {"j": j, "k": k, "state": dm.STATE_NAMES[state], "P": dump["P"],
                      "period": period}

            if state == dm.PULLIN:
                error = dm.fll_error(dump["P1"], dump["P2"])
                carrier_adjust = dm.fll_update(carrier_adjust, error, reg["FLL_GAIN"])
                good = dm.good_window(dump["P"], reg["LOCK_THRESH"], False)
                fll_run = fll_run + 1 if abs(error) < reg["FLL_THRESH"] else 0
                near_run = near_run + 1 if abs(error) < dm.NEAR_ERROR else 0
            else:
                if state == dm.TRACK and is_pilot:
                    frame_period = (candidate + period - first_sync_period) % 8
                    index = frame_period * pilots_in_period + k // reg["PILOT_SPACING"]
                    sign = (1 - 2 * dm.pilot_bit(case.pilot_words, index)) * polarity
                else:
                    sign = dm.sign_of(dump["P"][0])
                error = dm.costas_error(dump["P"], sign)
                freq_int, carrier_adjust = dm.costas_update(
                    freq_int, error, reg["PLL_GAIN1"], reg["PLL_GAIN2"])
                good = dm.good_window(dump["P"], reg["LOCK_THRESH"], True)

            discriminator = dm.code_discriminator(dump["E"], dump["L"], reg["CODE_FLOOR"])
            new_rate = dm.code_rate(carrier_adjust, discriminator, reg["CODE_AID"], reg["DLL_GAIN"])
            pending_code.append((j + CODE_RATE_DELAY, new_rate))
            front_end.set_rate(reg["CARRIER_FREQ"] + carrier_adjust, 2 * j + CARRIER_RATE_DELAY)
            lock_count = dm.update_lock_count(lock_count, good)
            record.update(error=error, carrier_adjust=carrier_adjust, d=discriminator,
                          good=good, lock_count=lock_count)
            self.windows.append(record)

            if state == dm.PILOT_SYNC and is_pilot:
                if first_sync_period is None:
                    first_sync_period = period
                    self.result["first_pilot_sample"] = j
                    self.result["first_pilot_symbol"] = k
                sync.add(case.pilot_words, period - first_sync_period,
                         k // reg["PILOT_SPACING"], dump["P"][0])
            if state == dm.TRACK and not is_pilot:
                symbol = dm.soft_symbol(dump["P"][0], polarity, reg["SYM_SHIFT"])
                self.symbols_out.append({"j": j, "k": k, "period": period, "value": symbol})
                record["symbol"] = symbol

            if state == dm.PULLIN and (fll_run == 4 or (
                    dm.pullin_bound(state, pullin_windows) and near_run >= 4)):
                state, freq_int, sync = self.hand_over(j, carrier_adjust, pilots_in_period)
            elif state == dm.PILOT_SYNC and sync.count == max(reg["SYNC_PILOTS"], 1):
                candidate, polarity = sync.decide()
                state = dm.TRACK
                self.log(j, f"TRACK: candidate {candidate} polarity {polarity} "
                         f"scores {sync.scores}")
                self.result.update(candidate=candidate, polarity=polarity, track_sample=j,
                                   scores=list(sync.scores),
                                   sync_period=first_sync_period)
                self.syncs.append({"candidate": candidate, "scores": list(sync.scores),
                                   "first_pilot_sample": self.result["first_pilot_sample"],
                                   "first_pilot_symbol": self.result["first_pilot_symbol"]})
            elif state == dm.TRACK and lock_count == 15 and not lock:
                lock = True
                self.log(j, "lock")
                self.result["lock_sample"] = j
            lost = lock_count == 0 or dm.pullin_bound(state, pullin_windows)
            record["state_after"] = dm.STATE_NAMES[dm.LOST if lost else state]
            if lost:
                self.enter_lost(j, state)
                state = dm.LOST
                break
            j += 1
        self.result.update(final_state=dm.STATE_NAMES[state], lock=lock,
                           carrier_adjust=carrier_adjust, lock_count=lock_count)

    def hand_over(self, j, carrier_adjust, pilots_in_period):
        """PILOT_SYNC with freq_int loaded from carrier_adjust."""
        self.log(j, f"PILOT_SYNC: carrier_adjust {carrier_adjust}")
        self.result["sync_sample"] = j
        return dm.PILOT_SYNC, carrier_adjust, dm.PilotSync(pilots_in_period)

    def enter_lost(self, j, state):
        self.log(j, f"LOST from {dm.STATE_NAMES[state]}")
        self.result["lost_sample"] = j
        self.result["losses"] = self.result.get("losses", 0) + 1

    def restart_window(self):
        return self.registers["SEARCH_START"]

    def run(self, adc_i, adc_q, stop_windows=400, searches=3):
        front_end = FrontEnd(adc_i, adc_q, self.registers["DEC_SHIFT"],
                             self.registers["CARRIER_FREQ"])
        window = self.registers["SEARCH_START"]
        j0 = self.search_sample
        for _ in range(searches):
            try:
                dwell = self.search(front_end, window, j0)
            except EOFError as error:
                self.log(front_end.done, str(error))
                self.result["final_state"] = "SEARCH"
                break
            self.result.update(detection=self.detection, verify=dwell)
            self.result.setdefault("first_detection", self.detection)
            self.result.setdefault("first_verify", dwell)
            self.track(front_end, dwell, stop_windows)
            if self.result["final_state"] != "LOST":
                break

            # LOST is taken to come with the loop update of the window that
            # emptied the lock count or ended the 16th window of pull-in, and
            # the search to take samples from the first decimated sample
            # after that update
            lost = self.result["lost_sample"]
            front_end.set_rate(self.registers["CARRIER_FREQ"], 2 * lost + CARRIER_RATE_DELAY,
                               replace=True)
            enable = lost + CODE_RATE_DELAY
            j0 = dm.search_start_sample(enable, self.taps)
            window = self.restart_window()
            self.restarts.append({"lost": lost, "enable": enable, "j0": j0, "window": window})
            self.log(j0, f"SEARCH from window {window}, enabled at J {enable}")
        return self.result


# expected behaviour of a case

def truth(case, j):
    """Chip position and frame period of the signal at sample J."""
    chip_count = (case.start + 2 * j) >> 2
    return {
        "chip": chip_count % case.length,
        "frame_period": (case.frame_period + chip_count // case.length) % 8,
    }


def window_middle(case, j, k):
    """Decimated sample in the middle of the window of symbol k dumped at J.

    The dump comes at the first sample after the window, and for the last
    symbol of a period only after the skipped tail.
    """
    symbols = case.length // case.taps
    tail = case.length - symbols * case.taps if k == symbols - 1 else 0
    return j - case.taps - 2 * tail


def symbol_errors(case, symbols):
    """Compare soft symbols with the data bits they should carry.

    A symbol whose window does not hold symbol k of the signal counts as an
    error too.
    """
    errors = 0
    checked = 0
    for entry in symbols:
        middle = window_middle(case, entry["j"], entry["k"])
        chip_count = (case.start + 2 * middle) >> 2
        bits, _ = symbol_bits(case, np.array([chip_count], dtype=np.int64))
        received = 0 if entry["value"] >= 0 else 1
        aligned = (chip_count % case.length) // case.taps == entry["k"]
        checked += 1
        errors += int(received != int(bits[0]) or not aligned)
    return errors, checked


def simulate(case, samples, registers=None, search_sample=SEARCH_SAMPLE, trace=False,
             stop_windows=400):
    adc_i, adc_q = adc_samples(case, samples)
    receiver = Receiver(case, registers, search_sample, trace)
    result = receiver.run(adc_i, adc_q, stop_windows)
    result["receiver"] = receiver
    if receiver.symbols_out:
        result["symbol_errors"], result["symbols_checked"] = symbol_errors(
            case, receiver.symbols_out)
    return result


def parse_registers(items):
    registers = {}
    for item in items or []:
        name, value = item.split("=")
        registers[name.upper()] = int(value, 0)
    return registers


def main():
    parser = argparse.ArgumentParser(description="Run the receiver model on a case file.")
    parser.add_argument("case")
    parser.add_argument("--samples", type=int, default=400000, help="ADC samples to generate")
    parser.add_argument("--windows", type=int, default=400, help="tracking windows to run")
    parser.add_argument("--search-sample", type=int, default=SEARCH_SAMPLE,
                        help="decimated sample J of the first dwell")
    parser.add_argument("--set", action="append", metavar="NAME=VALUE",
                        help="register value, over those noted in the case file")
    parser.add_argument("--reset-values", action="store_true",
                        help="ignore the register values noted in the case file")
    parser.add_argument("--symbols", type=int, default=16, help="soft symbols to print")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--dump-adc", type=int, metavar="COUNT",
                        help="print the first ADC samples (t, adc_i, adc_q in hex) and stop")
    args = parser.parse_args()

    case = Case.read(args.case)
    if args.dump_adc:
        adc_i, adc_q = adc_samples(case, args.dump_adc)
        for t in range(args.dump_adc):
            print(f"{t} {adc_i[t]:03x} {adc_q[t]:03x}")
        return 0

    registers = {} if args.reset_values else dict(case.registers)
    registers.update(parse_registers(args.set))
    result = simulate(case, args.samples, registers, args.search_sample, args.trace,
                      args.windows)
    detection = result.get("detection")
    if detection is None:
        print("no detection")
        return 1
    print("detection window {window} n_max {n_max} d_max {d_max} max {max} mean {mean} "
          "second {second}".format(**detection))
    print(f"expected  window {case.expected_window} n_max {case.expected_n_max} "
          f"d_max {case.expected_d_max} candidate {case.expected_candidate} "
          f"polarity {case.expected_polarity}")
    for name in ("pullin_sample", "sync_sample", "track_sample", "candidate", "polarity",
                 "lock_sample", "lost_sample", "final_state", "carrier_adjust"):
        print(f"{name} {result.get(name)}")
    if "symbol_errors" in result:
        print(f"soft symbols {result['symbols_checked']} errors {result['symbol_errors']}")
        values = [entry["value"] for entry in result["receiver"].symbols_out[:args.symbols]]
        for first in range(0, len(values), 16):
            print(" ".join(f"{value:4d}" for value in values[first:first + 16]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
