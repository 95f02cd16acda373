"""Outcome of pull-ins started a chosen number of bins from the signal."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dmd_model as dm  # noqa: E402
import gen_cases  # noqa: E402
import receiver as rx  # noqa: E402


SAMPLES = 400000
WINDOWS = 300

# name, amplitude, noise
SIGNALS = [
    ("clean 104", 104, 0),
    ("clean 69", 69, 0),
    ("28 in noise 80", 28, 80),
]

STARTS = [0.0, 0.5, 0.69, 0.85, 0.96, 1.05, 1.13, 1.5, 2.0, 2.63]


class StartedReceiver(rx.Receiver):
    """The first pull-in starts from bin 4 whatever the verify dwell found."""

    def search(self, front_end, window, j0):
        dwell = super().search(front_end, window, j0)
        if not self.restarts:
            dwell = dict(dwell, d_max=4)
        return dwell


def one_run(job):
    signal, start, run, taps = job
    _, amplitude, noise = signal
    code_log2 = 10 if taps == 96 else 11
    case = gen_cases.make_case(
        f"start {start} {run}", code_log2, round(start * 2**30 / taps), amplitude, noise,
        detect_dwell=1, taps=taps, pilot_spacing=4, frame_period=run % 8, seed=2000 + run,
        content=53 * run + 7)
    receiver = StartedReceiver(case)
    result = receiver.run(*rx.adc_samples(case, SAMPLES), stop_windows=WINDOWS)

    # windows of the first pull-in and the state that ended it
    count = 0
    ended = "PULLIN"
    for record in receiver.windows:
        if record["state"] == "PULLIN":
            count += 1
            if record["state_after"] != "PULLIN":
                ended = record["state_after"]
                break
    lost = [text.split()[-1] for _, text in receiver.events if text.startswith("LOST")]
    if ended == "PULLIN" and lost:
        # the bound's loss after an invalid window leaves no record
        ended = "LOST"
    return {
        "windows": count,
        "handed": ended == "PILOT_SYNC",
        "clean": ended == "PILOT_SYNC" and bool(result.get("lock")) and not result.get("losses"),
        "lost_pullin": bool(lost) and lost[0] == "PULLIN",
        "lost_later": bool(lost) and lost[0] != "PULLIN",
        "locked": bool(result.get("lock")) and result.get("final_state") == "TRACK",
    }


def main():
    parser = argparse.ArgumentParser(description="Pull-ins started beside the signal.")
    parser.add_argument("--runs", type=int, default=20, help="noise and data seeds per start")
    parser.add_argument("--taps", type=int, action="append", help="T (96 and 160 by default)")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    taps_list = args.taps or [96, 160]
    jobs = [(signal, start, run, taps) for taps in taps_list for signal in SIGNALS
            for start in STARTS for run in range(args.runs)]
    with Pool(args.workers) as pool:
        results = pool.map(one_run, jobs, chunksize=4)

    print(f"{args.runs} runs a row; the first pull-in starts from bin 4, the given bins from "
          f"the signal; {WINDOWS} windows of tracking at most, {rx.Receiver.run.__defaults__[1]} "
          f"searches")
    print(f"{'T':>3s}  {'signal':15s} {'bins':>5s}  {'most windows':>12s}  "
          f"{'handed over':>11s}  {'clean lock':>10s}  {'LOST in PULLIN':>14s}  "
          f"{'lost later':>10s}  {'locked':>6s}")
    for index in range(0, len(results), args.runs):
        signal, start, _, taps = jobs[index]
        runs = results[index:index + args.runs]
        counts = [sum(run[key] for run in runs)
                  for key in ("handed", "clean", "lost_pullin", "lost_later", "locked")]
        print(f"{taps:3d}  {signal[0]:15s} {start:5.2f}  {max(run['windows'] for run in runs):12d}  "
              + "  ".join(f"{count:>{width}d}" for count, width in zip(counts, (11, 10, 14, 10, 6))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
