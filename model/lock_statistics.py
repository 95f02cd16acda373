"""Acquisition and lock statistics of the receiver model over many noise seeds."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmd_model as dm  # noqa: E402
import gen_cases  # noqa: E402
import receiver as rx  # noqa: E402


SAMPLES = 400000
WINDOWS = 400

# name, CODE_LOG2, Doppler bin, residual (Hz), PILOT_SPACING, SYNC_PILOTS
SCENARIOS = [
    ("workload", 10, 2, 4000, 2, 8),
    ("residual 0", 12, -1, 0, 4, 8),
    ("residual +20 kHz", 12, 1, 20000, 4, 8),
    ("residual -27 kHz", 12, 3, -27000, 4, 8),
]


def one_run(job):
    scenario, run, amplitude, noise, registers, taps = job
    name, code_log2, doppler_bin, residual, pilot_spacing, sync_pilots = scenario
    offset = gen_cases.bins(doppler_bin, taps) + gen_cases.hertz(residual)
    windows = max((1 << code_log2) // 128, 1)

    # the bits, the signal's window and frame period change with the noise
    # seed, because at T = 96 a data transition inside the filter span
    # changes the search result
    search_start = (run * 5) % windows
    case = gen_cases.make_case(
        f"{name} {run}", code_log2, offset, amplitude, noise, detect_dwell=1,
        taps=taps, search_start=search_start, pilot_spacing=pilot_spacing,
        sync_pilots=sync_pilots, frame_period=run % 8, seed=1000 + run, content=77 * run)
    result = rx.simulate(case, SAMPLES, registers, stop_windows=WINDOWS)
    receiver = result["receiver"]

    signal_h = (case.start // 2) % (2 * case.length)
    searched = [dwell for dwell in receiver.dwells if dwell["state"] == "SEARCH"]
    # a dwell holds the signal when hypothesis n = H(n = 0) - H of the signal
    # lies in its 256
    empty = [dwell for dwell in searched
             if (dm.code_phase(dwell["k"], dwell["j0"], 0, case.taps, case.length)
                 - signal_h) % (2 * case.length) >= 256]
    first = next((dwell for dwell in searched if dwell["detect"]), None)
    verified = result.get("verify")
    phase_error = None
    if verified is not None:
        phase_error = (verified["h"] - signal_h + case.length) % (2 * case.length) - case.length
    nearest = 4 + round(case.offset * case.taps / 2**30)
    lost_states = [text.split()[-1] for _, text in receiver.events if text.startswith("LOST")]
    first_sync = {}
    if receiver.syncs:
        sync = receiver.syncs[0]
        scores = [abs(score) for score in sync["scores"]]
        middle = rx.window_middle(case, sync["first_pilot_sample"], sync["first_pilot_symbol"])
        first_sync = {
            "tie": scores.count(max(scores)) > 1,
            "wrong": sync["candidate"] != rx.truth(case, middle)["frame_period"],
        }
    return {
        "false_alarms": sum(1 for dwell in empty if dwell["detect"]),
        "empty_dwells": len(empty),
        "first_right": first is not None and first["window"] == case.planned_window,
        "acquired": phase_error is not None and abs(phase_error) <= 1,
        "nearest_bin": verified is not None and verified["d_max"] == nearest,
        "locked": bool(result.get("lock")) and result.get("final_state") == "TRACK",
        "losses": result.get("losses", 0),
        "lost_pullin": lost_states.count("PULLIN"),
        "lost_sync": lost_states.count("PILOT_SYNC"),
        "lost_track": lost_states.count("TRACK"),
        "lost_track_right": (lost_states.count("TRACK")
                             if not first_sync.get("wrong", False) else 0),
        "sync_tie": first_sync.get("tie", False),
        "wrong_candidate": first_sync.get("wrong", False),
        "symbol_errors": result.get("symbol_errors", 0),
        "clean": (bool(result.get("lock")) and not result.get("losses")
                  and result.get("symbol_errors", 1) == 0),
        "lock_sample": result.get("lock_sample"),
        "pullin_sample": result.get("pullin_sample"),
    }


COLUMNS = [
    ("first", "first_right"),
    ("acquired", "acquired"),
    ("near bin", "nearest_bin"),
    ("locked", "locked"),
    ("clean", "clean"),
    ("lost", "losses"),
    ("in PULLIN", "lost_pullin"),
    ("in SYNC", "lost_sync"),
    ("in TRACK", "lost_track"),
    ("right cand", "lost_track_right"),
    ("tie", "sync_tie"),
    ("wrong cand", "wrong_candidate"),
    ("sym err", "symbol_errors"),
]


def summary(name, runs):
    """One table row: runs with each property, then lock time and false alarms."""
    counts = [sum(1 for run in runs if run[key]) for _, key in COLUMNS]
    locks = [run["lock_sample"] - run["pullin_sample"] for run in runs if run["clean"]]
    empty = sum(run["empty_dwells"] for run in runs)
    false_alarms = sum(run["false_alarms"] for run in runs)
    # decimated samples at 14.4 MS/s, shown in microseconds
    mean = sum(locks) / len(locks) / 14.4 if locks else 0
    worst = max(locks) / 14.4 if locks else 0
    cells = [f"{count:>{len(title)}d}" for count, (title, _) in zip(counts, COLUMNS)]
    return (f"{name:18s} {len(runs):4d}  " + "  ".join(cells)
            + f"  {mean:7.0f}  {worst:8.0f}  {false_alarms:4d}/{empty}")


def header():
    return (f"{'scenario':18s} runs  " + "  ".join(title for title, _ in COLUMNS)
            + "  lock us  worst us  false alarms")


def main():
    parser = argparse.ArgumentParser(description="Acquisition and lock statistics.")
    parser.add_argument("--runs", type=int, default=100, help="noise seeds per scenario")
    parser.add_argument("--amplitude", type=int, default=28)
    parser.add_argument("--noise", type=int, default=80)
    parser.add_argument("--taps", type=int, default=gen_cases.TAPS)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--set", action="append", metavar="NAME=VALUE",
                        help="register value other than the reset value")
    parser.add_argument("--scenario", action="append",
                        help="scenario names to run (all by default)")
    args = parser.parse_args()

    registers = rx.parse_registers(args.set)
    scenarios = [scenario for scenario in SCENARIOS
                 if not args.scenario or scenario[0] in args.scenario]
    jobs = [(scenario, run, args.amplitude, args.noise, registers, args.taps)
            for scenario in scenarios for run in range(args.runs)]
    with Pool(args.workers) as pool:
        results = pool.map(one_run, jobs, chunksize=4)

    settings = registers or "reset values"
    print(f"T {args.taps}, A {args.amplitude}, N {args.noise}, registers {settings}")
    print(header())
    for index, scenario in enumerate(scenarios):
        runs = results[index * args.runs:(index + 1) * args.runs]
        print(summary(scenario[0], runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
