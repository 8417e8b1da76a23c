"""Compares each port's worst setup and hold slack under the hand-off SDC with the slack under the mode's own SDC.

Both files come from port_slack.tcl on the same netlist and extraction. The hand-off SDC gives each port delay
as a number, rounded to 0.1 ps, where the mode's own SDC counts it from a reference register; the two must time
every port alike.
"""

import argparse
import sys
from pathlib import Path


def read(path):
    slacks = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"FAIL {path} line {number}: wanted port, setup and hold slack: {line}")
        port, *values = fields
        parsed = []
        for value in values:
            if value == "none":
                parsed.append(None)
                continue
            try:
                parsed.append(float(value))
            except ValueError:
                sys.exit(f"FAIL {path} line {number}: not a slack: {value}")
        slacks[port] = parsed
    if not slacks:
        sys.exit(f"FAIL {path} lists no port")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", required=True, help="port slacks with the mode's own SDC")
    parser.add_argument("--handoff", required=True, help="port slacks with the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.2, help="largest difference allowed, in ps")
    args = parser.parse_args()

    own = read(args.own)
    handoff = read(args.handoff)
    faults = []
    for port in sorted(set(own) ^ set(handoff)):
        where = "the mode's own SDC" if port in own else "the hand-off SDC"
        faults.append(f"{port} is timed only with {where}")
    worst = (0.0, None, None)
    for port in sorted(set(own) & set(handoff)):
        for side, mine, theirs in zip(("setup", "hold"), own[port], handoff[port]):
            if (mine is None) != (theirs is None):
                faults.append(f"{port} {side}: {mine} with the mode's own SDC, {theirs} with the hand-off SDC")
                continue
            if mine is None:
                continue
            difference = theirs - mine
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, side)
            if abs(difference) > args.tolerance:
                faults.append(f"{port} {side}: {mine:.2f} ps with the mode's own SDC, {theirs:.2f} with the hand-off SDC")

    compared = len(set(own) & set(handoff))
    if worst[1] is None:
        largest = "largest difference 0.00 ps"
    else:
        largest = f"largest difference {worst[0]:+.2f} ps ({worst[1]} {worst[2]})"
    if faults:
        print(f"FAIL port slack against the mode's own SDC: {len(faults)} differences over {args.tolerance} ps "
              f"in {compared} ports, {largest}")
        for fault in faults[:20]:
            print(f"  {fault}")
        sys.exit(1)
    print(f"PASS port slack against the mode's own SDC: {compared} ports within {args.tolerance} ps, {largest}")


if __name__ == "__main__":
    main()
