"""Bit-exact reference functions for the units of Martin-DMD.

Scalar functions take and return Python ints. The block functions used by the
receiver simulation take NumPy int64 arrays and give the same integers.
"""

import math

import numpy as np


# integer helpers

def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def mask32(value):
    return value & 0xFFFFFFFF


def divide_truncated(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# ADC capture

def adc_to_signed(code):
    return wrap((code ^ 0x200) & 0x3FF, 10)


# carrier NCO and mixer

QUARTER_TABLE = [math.floor(127 * math.sin(2 * math.pi * (j + 0.5) / 256) + 0.5)
                 for j in range(64)]


def nco_lookup(theta):
    """Cosine and sine for the NCO phase theta (32 bits)."""
    p = (theta >> 24) & 0xFF
    quadrant = p >> 6
    j = p & 0x3F
    rising = QUARTER_TABLE[j]
    falling = QUARTER_TABLE[63 - j]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


COS_TABLE = [nco_lookup(p << 24)[0] for p in range(256)]
SIN_TABLE = [nco_lookup(p << 24)[1] for p in range(256)]
COS_ARRAY = np.array(COS_TABLE, dtype=np.int64)
SIN_ARRAY = np.array(SIN_TABLE, dtype=np.int64)


def mix(x_i, x_q, cos, sin):
    """Multiply by exp(-j theta); works on ints and int64 arrays alike."""
    return (x_i * cos + x_q * sin) >> 7, (x_q * cos - x_i * sin) >> 7


# decimator

def decimate(first, second, dec_shift):
    """Tracking and acquisition sample of one mixer pair (one component)."""
    total = first + second
    return saturate(total >> dec_shift, 8), saturate(total >> (dec_shift + 2), 4)


def decimate_block(first, second, dec_shift):
    total = first + second
    tracking = np.clip(total >> dec_shift, -128, 127)
    acquisition = np.clip(total >> (dec_shift + 2), -8, 7)
    return tracking, acquisition


# code memory

def code_bits_from_words(words, length):
    """Chip bits c[0..L-1] from 64-bit code words (chip 64w + b in bit b)."""
    return [(words[index >> 6] >> (index & 63)) & 1 for index in range(length)]


def segment_chips(code_bits, k_start, taps):
    """Chip values v_k = 1 - 2 c[(K + k) mod L] of one matched filter segment."""
    length = len(code_bits)
    return [1 - 2 * code_bits[(k_start + k) % length] for k in range(taps)]


def shadow_code(code_bits, k_segment, taps):
    """Chip values of K + 128 .. K + T + 255, loaded during the segment at K."""
    return segment_chips(code_bits, k_segment + 128, taps + 128)


def step_code(active, shadow, step):
    """Active chips of the next segment after a step of 0, 128 or 256 chips."""
    if step == 0:
        return list(active)
    first = step - 128
    return shadow[first:first + len(active)]


# search schedule

def search_start_sample(enable_sample, taps):
    """J0 of the first segment when the search takes samples from enable_sample on.

    The segment must start on J mod 256 = 0 and its first output already
    uses 2T - 1 samples taken since the enable. The shadow code load takes a
    few core cycles and never decides the start.
    """
    earliest = enable_sample + 2 * taps - 2
    return -(-earliest // 256) * 256


# matched filter

def partial_sums(history_i, history_q, chips):
    """Eight partial sums at the newest sample.

    history_i and history_q hold the last 2T - 1 acquisition samples, oldest
    first, so the newest sample is history[-1].
    """
    taps = len(chips)
    group = taps // 8
    sums = []
    for s in range(8):
        total_i = 0
        total_q = 0
        for k in range(s * group, (s + 1) * group):
            index = len(history_i) - 1 - 2 * (taps - 1 - k)
            total_i += chips[k] * history_i[index]
            total_q += chips[k] * history_q[index]
        sums.append((total_i, total_q))
    return sums


def partial_sums_block(acq_i, acq_q, first, count, chips):
    """Partial sums for samples first .. first + count - 1 of the arrays.

    Returns two (count, 8) int64 arrays.
    """
    taps = len(chips)
    group = taps // 8
    sums_i = np.zeros((count, 8), dtype=np.int64)
    sums_q = np.zeros((count, 8), dtype=np.int64)
    for k in range(taps):
        offset = first - 2 * (taps - 1 - k)
        sums_i[:, k // group] += chips[k] * acq_i[offset:offset + count]
        sums_q[:, k // group] += chips[k] * acq_q[offset:offset + count]
    return sums_i, sums_q


# Doppler combiner

def rotate(value_i, value_q, eighths):
    """Rotate by -eighths/8 of a turn; works on ints and int64 arrays."""
    even = eighths & 6
    if even == 2:
        value_i, value_q = value_q, -value_i
    elif even == 4:
        value_i, value_q = -value_i, -value_q
    elif even == 6:
        value_i, value_q = -value_q, value_i
    if eighths & 1:
        value_i, value_q = ((value_i + value_q) * 181) >> 8, ((value_q - value_i) * 181) >> 8
    return value_i, value_q


def combine(sums):
    """Bins Y_d and their squared magnitudes from eight partial sums.

    sums is a list of eight (i, q) pairs, or a pair of (count, 8) arrays.
    """
    if isinstance(sums, tuple):
        sums_i, sums_q = sums
        parts = [(sums_i[:, s], sums_q[:, s]) for s in range(8)]
    else:
        parts = sums
    bins = []
    for d in range(8):
        total_i = 0
        total_q = 0
        for s in range(8):
            rotated_i, rotated_q = rotate(parts[s][0], parts[s][1], (s * (d - 4)) % 8)
            total_i = total_i + rotated_i
            total_q = total_q + rotated_q
        bins.append((total_i, total_q))
    magnitudes = [y_i * y_i + y_q * y_q for y_i, y_q in bins]
    return bins, magnitudes


def bin_offset(d, taps):
    """Carrier offset of Doppler bin d in carrier NCO units."""
    return divide_truncated((d - 4) << 30, taps)


# integrator

def integrate(old, magnitude, first_segment):
    if first_segment:
        return magnitude
    return min(old + magnitude, 0xFFFFFFFF)


def integrate_block(old, magnitudes, first_segment):
    if first_segment:
        return magnitudes.copy()
    return np.minimum(old + magnitudes, 0xFFFFFFFF)


# peak search

class PeakSearch:
    def __init__(self):
        self.maximum = 0
        self.second = 0
        self.total = 0
        self.n_max = 0
        self.d_max = 0

    def update(self, value, n, d):
        if value > self.maximum:
            if abs(n - self.n_max) > 2:
                self.second = self.maximum
            self.maximum = value
            self.n_max = n
            self.d_max = d
        elif abs(n - self.n_max) > 2 and value > self.second:
            self.second = value
        self.total = (self.total + value) & ((1 << 43) - 1)

    def mean(self):
        return self.total >> 11

    def run(self, values):
        """Feed a (256, 8) array of bin values in write order."""
        for n in range(values.shape[0]):
            for d in range(values.shape[1]):
                self.update(int(values[n, d]), n, d)
        return self


# detection

def is_detection(maximum, second, mean, acq_thresh):
    return 16 * maximum > acq_thresh * mean and maximum > second + (second >> 2)


def verify_match(result, detection):
    """A verify dwell confirms the detection."""
    return (result["detect"] and abs(result["n_max"] - detection["n_max"]) <= 2
            and abs(result["d_max"] - detection["d_max"]) <= 1)


def code_phase(k_segment, j0, n_max, taps, length):
    """H in half chips: the prompt lies at (H + J) / 2 chips at sample J."""
    return (2 * k_segment - j0 - n_max + 2 * taps - 2) % (2 * length)


# code NCO and replica

class CodeNco:
    def __init__(self, length):
        self.length = length
        self.chip = 0
        self.frac = 0

    def load(self, h, j):
        self.chip = ((h + j) >> 1) % self.length
        self.frac = ((h + j) & 1) << 31

    def replica(self, code_bits):
        """Early, prompt and late chip bits of the current sample."""
        half = self.frac >> 31
        early = code_bits[(self.chip + half) % self.length]
        prompt = code_bits[self.chip]
        late = code_bits[(self.chip - 1 + half) % self.length]
        return early, prompt, late

    def step(self, code_rate):
        total = self.frac + code_rate
        self.frac = total & 0xFFFFFFFF
        self.chip = (self.chip + (total >> 32)) % self.length


# correlators

class WindowSums:
    def __init__(self, symbol, period):
        self.symbol = symbol
        self.period = period
        self.early = [0, 0]
        self.prompt = [0, 0]
        self.late = [0, 0]
        self.first_half = [0, 0]
        self.invalid = False

    def dump(self):
        second_half = [wrap(self.prompt[0] - self.first_half[0], 19),
                       wrap(self.prompt[1] - self.first_half[1], 19)]
        return {
            "symbol": self.symbol,
            "period": self.period,
            "E": tuple(self.early),
            "P": tuple(self.prompt),
            "L": tuple(self.late),
            "P1": tuple(self.first_half),
            "P2": tuple(second_half),
            "invalid": self.invalid,
        }


class Correlators:
    """Window sums of the tracking samples; step() returns a dump or None.

    `period` counts the code epochs seen since the last restart.
    """

    def __init__(self, taps, length):
        self.taps = taps
        self.length = length
        self.symbols = length // taps
        self.restart()

    def restart(self):
        self.window = None
        self.previous_chip = None
        self.period = 0

    def step(self, chip, sample_i, sample_q, early, prompt, late, invalid):
        result = None
        entered = self.previous_chip is not None and chip != self.previous_chip
        self.previous_chip = chip
        if entered and chip % self.taps == 0 and chip // self.taps < self.symbols:
            if self.window is not None:
                result = self.window.dump()
            if chip == 0:
                self.period += 1
            self.window = WindowSums(chip // self.taps, self.period)

        window = self.window
        if window is None:
            return result
        if invalid:
            window.invalid = True
        offset = chip - window.symbol * self.taps
        if offset >= self.taps:
            return result

        for sums, bit in ((window.early, early), (window.prompt, prompt), (window.late, late)):
            sign = 1 - 2 * bit
            sums[0] = wrap(sums[0] + sign * sample_i, 19)
            sums[1] = wrap(sums[1] + sign * sample_q, 19)
        if offset < self.taps // 2:
            sign = 1 - 2 * prompt
            window.first_half[0] = wrap(window.first_half[0] + sign * sample_i, 19)
            window.first_half[1] = wrap(window.first_half[1] + sign * sample_q, 19)
        return result


# code loop

def envelope(value):
    magnitude_i = abs(value[0])
    magnitude_q = abs(value[1])
    return max(magnitude_i, magnitude_q) + (min(magnitude_i, magnitude_q) >> 1)


def code_discriminator(early, late, code_floor):
    envelope_early = envelope(early)
    envelope_late = envelope(late)
    numerator = (envelope_early - envelope_late) << 10
    denominator = max(envelope_early + envelope_late, code_floor)
    return wrap(divide_truncated(numerator, denominator), 12)


def code_rate(carrier_adjust, discriminator, code_aid, dll_gain):
    aiding = (carrier_adjust * code_aid) >> 16
    return mask32((1 << 31) + aiding + discriminator * dll_gain * 256)


# carrier loop

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def atan2q(y, x):
    """Angle of (x, y) in 2^-16 turn, modulo 2^16."""
    x = wrap(x, 28)
    y = wrap(y, 28)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(ATAN_TABLE):
        if y < 0:
            x, y, z = wrap(x - (y >> i), 30), wrap(y + (x >> i), 30), z - angle
        else:
            x, y, z = wrap(x + (y >> i), 30), wrap(y - (x >> i), 30), z + angle
    return z & 0xFFFF


def fll_error(first_half, second_half):
    p1_i, p1_q = first_half[0] >> 6, first_half[1] >> 6
    p2_i, p2_q = second_half[0] >> 6, second_half[1] >> 6
    cross = p1_i * p2_q - p1_q * p2_i
    dot = p1_i * p2_i + p1_q * p2_q
    return wrap(atan2q(cross, dot), 16)


def fll_update(carrier_adjust, error, fll_gain):
    return wrap(carrier_adjust + error * fll_gain, 32)


def costas_error(prompt, sign):
    return wrap(atan2q(sign * prompt[1], sign * prompt[0]), 16)


def costas_update(freq_int, error, gain1, gain2):
    """Returns the new freq_int and carrier_adjust."""
    freq_int = wrap(freq_int + ((error * gain2) >> 1), 32)
    return freq_int, wrap(freq_int + ((error * gain1) >> 1), 32)


def sign_of(value):
    return -1 if value < 0 else 1


# lock control

IDLE, SEARCH, VERIFY, PULLIN, PILOT_SYNC, TRACK, LOST = range(7)
STATE_NAMES = ["IDLE", "SEARCH", "VERIFY", "PULLIN", "PILOT_SYNC", "TRACK", "LOST"]


def pilots_per_period(symbols, pilot_spacing):
    return -(-symbols // pilot_spacing)


def pilot_bit(pilot_words, index):
    index %= 4096
    return (pilot_words[index >> 4] >> (index & 15)) & 1


def good_window(prompt, lock_thresh, check_phase):
    """Lock detector test; the polarity does not change the magnitudes."""
    if envelope(prompt) <= lock_thresh:
        return False
    return not check_phase or abs(prompt[0]) > 2 * abs(prompt[1])


def update_lock_count(count, good):
    return min(count + 1, 15) if good else max(count - 2, 0)


# A pull-in still running at its 16th window hands over when its last four
# valid windows each had |f| below an eighth of a turn, and is lost otherwise.
PULLIN_WINDOWS = 16
NEAR_ERROR = 0x2000


def pullin_bound(state, windows):
    return state == PULLIN and windows >= PULLIN_WINDOWS


class PilotSync:
    """Candidate counters a_c over the eight code periods of a frame.

    A counted pilot at `period` code periods after the first counted pilot is
    compared with candidate c's pilot of frame period (c + period) mod 8.
    """

    def __init__(self, pilots_in_period):
        self.pilots_in_period = pilots_in_period
        self.scores = [0] * 8
        self.count = 0

    def add(self, pilot_words, period, pilot_index, prompt_i):
        received = 0 if prompt_i >= 0 else 1
        for candidate in range(8):
            frame_period = (candidate + period) % 8
            expected = pilot_bit(pilot_words, frame_period * self.pilots_in_period + pilot_index)
            self.scores[candidate] += 1 if received == expected else -1
        self.count += 1

    def decide(self):
        best = 0
        for candidate in range(1, 8):
            if abs(self.scores[candidate]) > abs(self.scores[best]):
                best = candidate
        polarity = -1 if self.scores[best] < 0 else 1
        return best, polarity


# symbol output

def soft_symbol(prompt_i, polarity, sym_shift):
    return saturate((polarity * prompt_i) >> sym_shift, 10)
