#!/usr/bin/env python3
"""Markers of an ECO routing round that name a net the round routed.

Reads the marker files of flow/eco_drc.tcl and the round's list of routed nets and open nets, keeps each
marker once (strips overlap at their edges) and only where it names a routed net: markers between held
nets stood before the ECO. Writes the kept markers, and the nets that they name together with the open
nets, which the next round routes again.

usage: eco_markers.py --nets ROUTED --opens OPENS --out MARKERS --release NETS MARKER_FILE...
A marker file that is missing or has an unread line stops it with a non-zero status.
"""
import argparse
import collections
import re
import sys


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--opens", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    routed = {unescape(name) for name in read_names(args.nets)}
    opens = {unescape(name) for name in read_names(args.opens)}
    if not routed:
        sys.exit("eco_markers: the list of routed nets is empty")
    kept = {}
    total = 0
    for path in args.files:
        with open(path) as handle:
            text = handle.read()
        blocks = re.split(r"^(?=violation type:)", text, flags=re.M)
        for block in blocks:
            if not block.strip():
                continue
            match = re.match(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = (\(.*\)) on Layer (\S+)\s*$", block)
            if not match:
                sys.exit(f"eco_markers: unread marker in {path}:\n{block}")
            total += 1
            kind, sources, box, layer = match.groups()
            raw = re.findall(r"net:(\S+)", sources)
            nets = [unescape(name) for name in raw]
            if not any(net in routed for net in nets):
                continue
            kept[(kind, layer, box)] = (kind, layer, box, nets, raw)
    release = set(opens)
    by_rule = collections.Counter()
    with open(args.out, "w") as handle:
        handle.write("# markers that name a net routed in this round, written by flow/eco_markers.py\n")
        for kind, layer, box, nets, raw in sorted(kept.values()):
            handle.write(f"{kind}/{layer}: {' '.join(nets)} at {box}\n")
            by_rule[f"{kind}/{layer}"] += 1
            # The router writes a name with its escapes, and the routing session looks names up as the
            # database holds them, so both forms are listed.
            release.update(nets)
            release.update(raw)
    with open(args.release, "w") as handle:
        handle.write("\n".join(sorted(release)))
    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
    print(f"ECO check: {total} markers in all, {len(kept)} on the round's {len(routed)} nets ({rules or 'none'}); "
          f"{len(opens)} open nets; {len({unescape(name) for name in release})} nets to route again")


if __name__ == "__main__":
    main()
