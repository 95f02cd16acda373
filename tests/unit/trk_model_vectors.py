"""Rows of trk_model_tb.sv: carrier loop updates computed by the reference model.

Run from the project's root; the output replaces the rows between the markers
of trk_model_tb.sv.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import dmd_model as dm  # noqa: E402

LOW = -(1 << 18)
HIGH = (1 << 18) - 1
EDGES = [LOW, HIGH, 0, 1, -1, 63, 64, -64, -65, 4095, -4096]


def sum19(rng, scale):
    if rng.random() < 0.1:
        return rng.choice(EDGES)
    return max(LOW, min(HIGH, rng.randint(-scale, scale)))


def main():
    rng = random.Random(20261223)
    rows = []
    adjust = freq_int = 0

    def load(value):
        nonlocal adjust, freq_int
        adjust = freq_int = dm.wrap(value, 32)
        rows.append(f"    load(32'h{value & 0xFFFFFFFF:08x});")

    def gains(fll, gain1, gain2):
        rows.append(f"    gains(8'd{fll}, 8'd{gain1}, 8'd{gain2});")
        return fll, gain1, gain2

    def window(fll_mode, known, bit, polarity, invalid, prompt, first, second):
        nonlocal adjust, freq_int
        if fll_mode:
            error = dm.fll_error(first, second)
            new_adjust = dm.fll_update(adjust, error, fll_gain)
            new_freq = new_adjust
        else:
            sign = (1 - 2 * bit) * (1 - 2 * polarity) if known else dm.sign_of(prompt[0])
            error = dm.costas_error(prompt, sign)
            new_freq, new_adjust = dm.costas_update(freq_int, error, gain1, gain2)
        if not invalid:
            adjust, freq_int = new_adjust, new_freq
        values = ", ".join(f"{value}" for value in (*prompt, *first, *second))
        rows.append(f"    window({fll_mode}, {known}, {bit}, {polarity}, {invalid}, {values}, "
                    f"16'h{error & 0xFFFF:04x}, 32'h{adjust & 0xFFFFFFFF:08x});")

    # pull-in from the carrier offset of a Doppler bin, then phase tracking
    # from the last FLL value, at several gains and signal sizes
    blocks = [(64, 128, 32, 30000), (85, 171, 43, 2000), (255, 255, 255, 262144), (1, 0, 1, 600),
              (0, 64, 0, 9000)]
    load(1 << 25)
    for fll_gain, gain1, gain2, scale in blocks:
        fll_gain, gain1, gain2 = gains(fll_gain, gain1, gain2)
        for _ in range(24):
            invalid = int(rng.random() < 0.1)
            window(1, 0, 0, 0, invalid, (sum19(rng, scale), sum19(rng, scale)),
                   (sum19(rng, scale), sum19(rng, scale)), (sum19(rng, scale), sum19(rng, scale)))
        for _ in range(24):
            known = int(rng.random() < 0.4)
            invalid = int(rng.random() < 0.1)
            prompt_i = 0 if rng.random() < 0.05 else sum19(rng, scale)
            window(0, known, rng.randint(0, 1), rng.randint(0, 1), invalid,
                   (prompt_i, sum19(rng, scale)), (sum19(rng, scale), sum19(rng, scale)),
                   (sum19(rng, scale), sum19(rng, scale)))
        load(rng.randint(0, (1 << 32) - 1))

    # half a turn between the halves, both halves equal, and the prompt on an axis
    fll_gain, gain1, gain2 = gains(64, 128, 32)
    window(1, 0, 0, 0, 0, (0, 0), (4096, 0), (-4096, 0))
    window(1, 0, 0, 0, 0, (0, 0), (4096, 64), (-4096, -64))
    window(1, 0, 0, 0, 0, (0, 0), (-262144, 262143), (-262144, 262143))
    window(1, 0, 0, 0, 0, (0, 0), (0, 0), (0, 0))
    window(0, 0, 0, 0, 0, (-5, 0), (0, 0), (0, 0))
    window(0, 0, 0, 0, 0, (0, -262144), (0, 0), (0, 0))
    window(0, 1, 1, 1, 0, (-262144, 262143), (0, 0), (0, 0))

    print("\n".join(rows))


if __name__ == "__main__":
    main()
