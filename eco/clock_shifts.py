#!/usr/bin/env python3
"""Clock arrival at the sinks below the clean-up's re-routed clock nets, before and after its rounds.

Reads pairs of files of eco/clock_arrivals.tcl, one pair a corner, and fails when a sink's late or early
rise arrival moves by more than the limit, or when the two files of a pair list other sinks. A shift over
the limit is reported once for each net, corner and edge, at its largest, with the count of other sinks.

usage: clock_shifts.py --limit PS CORNER BEFORE AFTER [CORNER BEFORE AFTER ...]
"""
import argparse
import math
import sys


def read_arrivals(path, problems):
    """{(net, sink): (late, early)}, None where no clock arrives."""
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return arrivals
    for line in lines:
        words = line.split("\t")
        if len(words) != 4:
            problems.append(f"{path}: unread line {line!r}")
            continue
        net, sink, *values = words
        try:
            arrivals[(net, sink)] = tuple(None if value == "none" else float(value) for value in values)
        except ValueError:
            problems.append(f"{path}: unread line {line!r}")
    if not arrivals and not problems:
        problems.append(f"{path} lists no clock sink")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("files", nargs="+", help="CORNER BEFORE AFTER, for each corner")
    args = parser.parse_args()
    if len(args.files) % 3:
        parser.error("the files come as CORNER BEFORE AFTER")
    problems = []
    over = {}
    for index in range(0, len(args.files), 3):
        corner, before_path, after_path = args.files[index:index + 3]
        before = read_arrivals(before_path, problems)
        after = read_arrivals(after_path, problems)
        for key in sorted(set(before) ^ set(after)):
            problems.append(f"{key[1]} below {key[0]} is timed at {corner} only "
                            f"{'before' if key in before else 'after'} the rounds")
        largest = (0.0, None, None)
        for key in sorted(set(before) & set(after)):
            for edge, old, new in zip(("late", "early"), before[key], after[key]):
                if old is None and new is None:
                    continue
                if old is None or new is None:
                    problems.append(f"no clock arrival at {key[1]} below {key[0]} at {corner} ({edge}) "
                                    f"{'before' if old is None else 'after'} the rounds")
                    continue
                shift = new - old
                if abs(shift) > abs(largest[0]):
                    largest = (shift, key, edge)
                if abs(shift) > args.limit or math.isnan(shift):
                    over.setdefault((key[0], corner, edge), []).append((abs(shift), shift, key[1]))
        nets = {net for net, _ in after}
        shift, key, edge = largest
        where = f", at {key[1]} below {key[0]} ({edge})" if key else ""
        print(f"ECO reroute: clock at {corner}: {len(after)} sinks below {len(nets)} nets, "
              f"largest shift {shift:+.4f} ps{where}")
    for (net, corner, edge), shifts in over.items():
        _, shift, sink = max(shifts)
        others = f", as do {len(shifts) - 1} other sinks below it" if len(shifts) > 1 else ""
        problems.append(f"clock arrival at {sink} below {net} moves by {shift:+.4f} ps at {corner} ({edge}), over the "
                        f"limit of {args.limit:g} ps{others}")
    for problem in problems:
        print(f"ERROR: ECO reroute: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
