#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")

# lock_control's TRACK state, 3'd5
TRACK_BITS = {"u_core.u_lock_control.state[0]": 1, "u_core.u_lock_control.state[1]": 0,
              "u_core.u_lock_control.state[2]": 1}


def fail(message):
    print(f"power window: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"missing input {path} ({error})")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE 1 ps\)", text)
    if not duration or not timescale:
        fail(f"no DURATION or no 1 ps TIMESCALE in {path}")
    found = {}
    for line in text.splitlines():
        match = NET.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            if name in names and name not in found:
                found[name] = tuple(int(value) for value in match.groups()[1:])
    missing = sorted(set(names) - set(found))
    if missing:
        fail(f"{path} has no activity of {', '.join(missing)}")
    return int(duration.group(1)), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["start", "check"])
    parser.add_argument("saif")
    parser.add_argument("--after-ps", type=int, default=1000000)
    args = parser.parse_args()
    names = ["lock", *TRACK_BITS]
    duration, nets = read_nets(args.saif, names)
    t0, t1, tx, toggles = nets["lock"]

    # lock must rise once and hold to the end of the whole run
    if args.mode == "start":
        if toggles != 1:
            fail(f"lock toggles {toggles} times in the run, a single rise is needed")
        print(duration - t1 + args.after_ps)
        return

    # the window must be locked and in TRACK from its first to its last ps
    faults = []
    if toggles or t1 != duration:
        faults.append(f"lock high for {t1} of {duration} ps with {toggles} toggles")
    for name, level in TRACK_BITS.items():
        low, high, unknown, count = nets[name]
        if count or (high if level else low) != duration:
            faults.append(f"{name} leaves {level} ({count} toggles)")
    if faults:
        fail("the window is not all in TRACK: " + "; ".join(faults))
    print(f"power window: locked and in TRACK for all {duration / 1e6:.1f} us")


if __name__ == "__main__":
    main()
