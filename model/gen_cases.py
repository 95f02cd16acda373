"""Write the test cases tests/cases/<name>.hex with expected values from the model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmd_model as dm  # noqa: E402
import receiver as rx  # noqa: E402


ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

CARRIER_UNIT_HZ = 28.8e6 / 2**32
TARGET_N = 128
TAPS = 96

# the cases run at the reset values of the chip
REGISTERS = {}


def hertz(frequency):
    return round(frequency / CARRIER_UNIT_HZ)


def bins(count, taps=TAPS):
    """Offset of the bin `count` away from bin 4, as the chip loads it."""
    return dm.bin_offset(count + 4, taps)


def place_signal(code_log2, taps, search_start, dwell_segs, detect_dwell, n_target=TARGET_N):
    """Start position (quarter chips) that puts the peak of dwell `detect_dwell`
    at segment sample n_target, one quarter chip into the chip so that a
    single sample holds the peak."""
    length = 1 << code_log2
    k0 = 128 * (search_start + detect_dwell * (dwell_segs + 1)) % length
    j0 = rx.SEARCH_SAMPLE + 256 * dwell_segs * detect_dwell
    return (1 + 2 * (2 * (k0 + taps - 1) - j0 - n_target)) % (4 * length)


def gen_content(name):
    return sum(ord(letter) * 31**i for i, letter in enumerate(name)) & 0xFFFFFFFF


def random_words(seed, count, bits):
    generator = random.Random(seed)
    return [generator.getrandbits(bits) for _ in range(count)]


def make_case(name, code_log2, offset, amplitude, noise, detect_dwell=2, taps=TAPS,
              search_start=0, dwell_segs=2, pilot_spacing=2, sync_pilots=8,
              frame_period=5, acq_thresh=96, seed=None, retries=0, content=None,
              outcome="clean"):
    length = 1 << code_log2
    if content is None:
        content = gen_content(name)
    seed = seed if seed is not None else content or 1
    case = rx.Case(
        code_log2=code_log2,
        start=place_signal(code_log2, taps, search_start, dwell_segs, detect_dwell),
        offset=offset,
        amplitude=amplitude,
        noise=noise,
        seed=seed,
        frame_period=frame_period,
        pilot_spacing=pilot_spacing,
        dwell_segs=dwell_segs,
        search_start=search_start,
        acq_thresh=acq_thresh,
        sync_pilots=sync_pilots,
        taps=taps,
        code_words=random_words(content + 1, length // 64, 64),
        pilot_words=random_words(content + 2, 256, 16),
        data_bits=random_words(content + 3, 4096, 1),
    )
    case.name = name
    case.planned_window = (search_start + detect_dwell * (dwell_segs + 1)) % max(length // 128, 1)
    case.retries = retries
    case.outcome = outcome
    return case


def cases():
    # About one empty dwell in ten passes the detection test at ACQ_THRESH 96,
    # so the noise seeds (and the window of clean) are picked to leave the
    # dwells before the signal quiet. pullin_p20k starts in frame period 6,
    # where no data transition falls inside the filter span of its detecting
    # dwell; with one there the peak moves to the next Doppler bin.
    # verify_retry fails its first verification because the verify dwell's
    # peak is less than 1.25 times its second.
    return [
        make_case("workload", 10, bins(2) + hertz(4000), 28, 80, seed=1),
        make_case("pullin_0", 12, bins(-1), 28, 80, detect_dwell=1, search_start=20,
                  pilot_spacing=4),
        make_case("pullin_p20k", 12, bins(1) + hertz(20000), 28, 80, detect_dwell=1,
                  search_start=7, pilot_spacing=4, frame_period=6),
        make_case("pullin_m27k", 12, bins(3) - hertz(27000), 28, 80, detect_dwell=1,
                  search_start=13, pilot_spacing=4, frame_period=7, seed=15),
        make_case("verify_retry", 12, bins(3) - hertz(27000), 28, 80, detect_dwell=1,
                  search_start=13, pilot_spacing=4, frame_period=7, seed=17, retries=1),
        make_case("clean", 10, bins(0) + hertz(1500), 32, 0, detect_dwell=1, search_start=1,
                  pilot_spacing=4, frame_period=0),
        make_case("taps96", 11, bins(-2) - hertz(6000), 28, 80, detect_dwell=1,
                  pilot_spacing=3, sync_pilots=16, frame_period=3, seed=1),
        make_case("longcode", 16, bins(-3) + hertz(9000), 28, 80, detect_dwell=1,
                  search_start=301, dwell_segs=3, pilot_spacing=4, sync_pilots=16,
                  frame_period=6),
        # pull-in one bin off: data transitions in the filter span move the
        # verify dwell's peak to the neighbouring bin. In the two offbin_m and
        # offbin_p cases it moves toward the residual, so pull-in starts
        # 55 kHz off and locks; in offbin_lost it moves away, 79 kHz off,
        # beyond the FLL's range, and the chip loses the signal and searches
        # again
        make_case("offbin_p20k", 12, bins(1) + hertz(20000), 28, 80, detect_dwell=1,
                  search_start=7, pilot_spacing=4, frame_period=3, seed=22, content=3373411,
                  outcome="offbin"),
        make_case("offbin_m20k", 12, bins(1) - hertz(20000), 28, 80, detect_dwell=1,
                  search_start=7, pilot_spacing=4, frame_period=3, seed=19, content=3373411,
                  outcome="offbin"),
        make_case("offbin_lost", 10, bins(2) + hertz(4000), 28, 80, seed=5,
                  content=gen_content("workload"), outcome="lost"),
    ]


def fill_expected(case, samples, registers):
    result = rx.simulate(case, samples, registers)
    detection = result.get("first_detection")
    if detection is None:
        raise RuntimeError(f"{case.name}: no detection")
    verify = result["first_verify"]
    case.expected_window = detection["window"]
    case.expected_d_max = detection["d_max"]
    case.expected_n_max = detection["n_max"]
    if result.get("candidate") is None:
        raise RuntimeError(f"{case.name}: pilot sync not reached, state {result['final_state']}")
    case.expected_candidate = result["candidate"]
    case.expected_polarity = 1 if result["polarity"] < 0 else 0
    case.expected_pullin_sample = verify["j0"] + rx.LOAD_DELAY
    case.expected_pullin_d_max = verify["d_max"]
    case.expected_lock_sample = result.get("lock_sample") or 0
    case.expected_losses = result.get("losses", 0)
    restarts = result["receiver"].restarts
    case.expected_lost_sample = restarts[0]["lost"] if restarts else 0
    case.track = track_table(case, result, verify)
    case.track_entries = len(case.track)
    check_result(case, result)
    return result


def track_table(case, result, verify):
    """Loop state after each window of the first pull-in, for the bench.

    An entry holds J of the dump, carrier_adjust, the state code times 256
    plus the lock count, and the soft symbol (bit 16 set when one is sent).
    The first entry is the load at the start of pull-in.
    """
    load = verify["j0"] + rx.LOAD_DELAY
    table = [(load - 3, dm.bin_offset(verify["d_max"], case.taps), dm.PULLIN * 256 + 8, 0)]
    for record in result["receiver"].windows:
        if record["j"] < load:
            continue
        state = dm.STATE_NAMES.index(record["state_after"])
        symbol = record.get("symbol")
        # entering LOST clears carrier_adjust
        carrier_adjust = 0 if state == dm.LOST else record["carrier_adjust"]
        table.append((record["j"], carrier_adjust, state * 256 + record["lock_count"],
                      0 if symbol is None else (1 << 16) | (symbol & 0x3FF)))
        if state == dm.LOST or len(table) == rx.TRACK_ENTRIES:
            break
    return table



def check_result(case, result):
    """Refuse a case whose model run is not a clean acquisition and lock."""
    problems = []
    dwells = result["receiver"].dwells
    searched = [dwell for dwell in dwells if dwell["state"] == "SEARCH" and dwell["detect"]]
    if len(searched) != 1 + case.retries + (case.outcome == "lost"):
        problems.append(f"{len(searched)} detections in SEARCH")
    if searched and searched[0]["window"] != case.planned_window:
        problems.append(f"detected in window {searched[0]['window']}, "
                        f"planned {case.planned_window}")
    nearest = 4 + round(case.offset * case.taps / 2**30)
    if case.outcome == "clean" and case.expected_d_max != nearest:
        problems.append(f"d_max {case.expected_d_max}, nearest bin {nearest}")
    pulled = result["first_verify"]["d_max"]
    if case.outcome != "clean" and abs(pulled - nearest) != 1:
        problems.append(f"pull-in from bin {pulled}, not next to the nearest bin {nearest}")
    toward = (pulled - nearest) * (case.offset - dm.bin_offset(nearest, case.taps)) > 0
    if case.outcome != "clean" and toward != (case.outcome == "offbin"):
        problems.append("the verify dwell's bin lies on the wrong side of the residual")
    if case.outcome == "lost" and (result.get("losses") != 1
                                   or result["verify"]["d_max"] != nearest):
        problems.append(f"{result.get('losses')} losses, reacquired in bin {result['verify']['d_max']}")
    if abs(case.expected_n_max - TARGET_N) > 1:
        problems.append(f"n_max {case.expected_n_max}")
    middle = rx.window_middle(case, result["first_pilot_sample"], result["first_pilot_symbol"])
    if rx.truth(case, middle)["frame_period"] != case.expected_candidate:
        problems.append("pilot candidate differs from the frame period of the signal")
    if not result["lock"] or result["final_state"] != "TRACK" or (
            result.get("losses") and case.outcome != "lost"):
        problems.append(f"no clean lock, state {result['final_state']}")
    if result.get("symbol_errors", 1) != 0:
        problems.append(f"{result.get('symbol_errors')} symbol errors")
    if any(dwell["invalid"] for dwell in dwells):
        problems.append("invalid dwell")
    if problems:
        raise RuntimeError(f"{case.name}: " + ", ".join(problems))


def write_case(case, result, registers):
    words = case.to_words()
    notes = [
        "// generated by model/gen_cases.py, do not edit",
        f"// case {case.name}",
        f"// expected values assume decimated sample J holds ADC samples 2J and 2J + 1 "
        f"and the first dwell starts at J = {rx.SEARCH_SAMPLE}",
        f"// model run: detection at J {result['first_detection']['j0'] + 256}, "
        f"pull-in at J {case.expected_pullin_sample}, "
        f"losses {case.expected_losses} (J {case.expected_lost_sample}), "
        f"track at J {result.get('track_sample')}, lock at J {result.get('lock_sample')}",
    ]
    if case.retries:
        first = next(dwell for dwell in result["receiver"].dwells if dwell["detect"])
        notes.append(f"// the first detection (window {first['window']}) fails verification; "
                     f"the expected values are those of the detection that reaches PULLIN")
    if registers:
        settings = ", ".join(f"{name} {value}" for name, value in sorted(registers.items()))
        notes.append(rx.SETTINGS_NOTE + settings)
    text = "\n".join(notes + [f"{word:08x}" for word in words]) + "\n"
    (CASE_DIR / f"{case.name}.hex").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the test case files.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--samples", type=int, default=400000)
    args = parser.parse_args()

    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for case in cases():
        if args.names and case.name not in args.names:
            continue
        result = fill_expected(case, args.samples, REGISTERS)
        write_case(case, result, REGISTERS)
        print(f"{case.name}: window {case.expected_window} n_max {case.expected_n_max} "
              f"d_max {case.expected_d_max} candidate {case.expected_candidate} "
              f"polarity {case.expected_polarity} lock {result.get('lock_sample')} "
              f"symbol errors {result.get('symbol_errors')}/{result.get('symbols_checked')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
