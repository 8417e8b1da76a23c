"""Setup slack that the kit update costs each endpoint at SS, measured against the frozen design's estimate."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

SLACK_HEADER = ["endpoint", "slack_ps"]
DETAIL_HEADER = "margin ps slack ps cells ps wires ps banned trial ps endpoint".split()
DETAIL_LINE = re.compile(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)  (\S+)")
# The detail file gives its slacks to 0.1 ps.
DETAIL_TOLERANCE_PS = 0.1
# Ratios are taken where the estimate is above this.
RATIO_FLOOR_PS = 1.0
FIRST_UNITS = ["u_core.u_gather_xbar", "u_core.u_bank_arbiter"]
LAST_UNITS = ["ports", "top level"]
SHOWN = 30
# Unmatched objects in a constraint or a query are errors in this flow (flow/stage.py).
LOG_ERRORS = re.compile(r"^\[ERROR |^Error: |^\[WARNING STA-\d+\] .* not found\.", re.MULTILINE)


class InputError(Exception):
    """An input that the comparison cannot read."""


def number(text, file, line_number):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{file} line {line_number}: '{text}' is not a number")
    return value


def read_text(file):
    path = Path(file)
    if not path.is_file():
        raise InputError(f"{file} is missing")
    return path.read_text().splitlines()


def read_slacks(file):
    """Worst setup slack of each endpoint, from checks/eco_endpoint_slacks.tcl."""
    lines = read_text(file)
    if not lines or lines[0].split("\t") != SLACK_HEADER:
        raise InputError(f"{file} does not start with the columns {' '.join(SLACK_HEADER)}")
    slacks = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or " " in fields[0]:
            raise InputError(f"{file} line {line_number} is not understood: {line}")
        if fields[0] in slacks:
            raise InputError(f"{file} line {line_number} repeats endpoint {fields[0]}")
        slacks[fields[0]] = number(fields[1], file, line_number)
    if not slacks:
        raise InputError(f"{file} lists no endpoint")
    return slacks


def read_detail(file):
    """Frozen slack, cells, wires and trial penalties of each endpoint, from checks/layout_figures.py penalty."""
    lines = read_text(file)
    if not lines or lines[0].split() != DETAIL_HEADER:
        raise InputError(f"{file} does not start with the columns {' '.join(DETAIL_HEADER)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        match = DETAIL_LINE.fullmatch(line)
        if not match:
            raise InputError(f"{file} line {line_number} is not understood: {line}")
        margin, slack, cells, wires, banned, trial, endpoint = match.groups()
        if endpoint in rows:
            raise InputError(f"{file} line {line_number} repeats endpoint {endpoint}")
        rows[endpoint] = {"margin": number(margin, file, line_number), "slack": number(slack, file, line_number),
                          "cells": number(cells, file, line_number), "wires": number(wires, file, line_number),
                          "banned": int(banned), "trial": number(trial, file, line_number)}
    if not rows:
        raise InputError(f"{file} lists no endpoint")
    return rows


def check_logs(files):
    for file in files:
        text = "\n".join(read_text(file))
        found = LOG_ERRORS.search(text)
        if found:
            line = text[found.start():].splitlines()[0]
            raise InputError(f"{file} reports an error: {line}")


def unit(endpoint):
    """The endpoint's unit: an instance below the top or below u_core, its generate index dropped."""
    if "/" not in endpoint:
        return "ports"
    parts = endpoint.rsplit("/", 1)[0].split(".")
    if len(parts) == 1:
        return "top level"
    depth = 2 if parts[0] == "u_core" and len(parts) > 2 else 1
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:depth])


def median_ratio(rows, key):
    ratios = [row["loss"] / row[key] for row in rows if row[key] > RATIO_FLOOR_PS]
    return (f"{statistics.median(ratios):.3f}" if ratios else "-"), len(ratios)


def worst_under(rows, key):
    worst = max(rows, key=lambda row: (row["loss"] - row[key], row["endpoint"]))
    return worst["loss"] - worst[key], worst["endpoint"]


def compare(frozen, eco, detail):
    only_frozen = sorted(set(frozen) - set(eco))
    only_eco = sorted(set(eco) - set(frozen))
    without_detail = sorted(set(frozen) - set(detail))
    without_frozen = sorted(set(detail) - set(frozen))
    if without_detail or without_frozen:
        first = (without_detail + without_frozen)[0]
        raise InputError(f"the detail file and the frozen session list different endpoints: {len(without_detail)} "
                         f"only in the session, {len(without_frozen)} only in the detail file, first {first}")
    difference, name = max((abs(frozen[name] - detail[name]["slack"]), name) for name in frozen)
    if difference > DETAIL_TOLERANCE_PS:
        raise InputError(f"the frozen session's slack of {name} is {frozen[name]:.3f} ps, the detail file's "
                         f"{detail[name]['slack']:.1f} ps: they are not of one database")
    rows = []
    for name in sorted(set(frozen) & set(eco)):
        entry = detail[name]
        rows.append({"endpoint": name, "unit": unit(name), "frozen": frozen[name], "eco": eco[name],
                     "loss": frozen[name] - eco[name], "estimate": entry["cells"] + entry["wires"],
                     "cells": entry["cells"], "wires": entry["wires"], "banned": entry["banned"],
                     "trial": entry["trial"], "check": entry["slack"] - entry["margin"]})
    if not rows:
        raise InputError("no endpoint is in both slack lists")
    return rows, only_frozen, only_eco, difference


def figures(rows, only_frozen, only_eco, detail_difference):
    under, under_endpoint = worst_under(rows, "estimate")
    trial_under, trial_under_endpoint = worst_under(rows, "trial")
    ratio, ratio_count = median_ratio(rows, "estimate")
    trial_ratio, trial_ratio_count = median_ratio(rows, "trial")
    check_under, check_under_endpoint = worst_under(rows, "check")
    check_ratio, check_ratio_count = median_ratio(rows, "check")
    losses = [row["loss"] for row in rows]
    return [
        ("endpoints_compared", len(rows)),
        ("endpoints_only_frozen", len(only_frozen)),
        ("endpoints_only_eco", len(only_eco)),
        ("frozen_slack_against_detail_max_ps", f"{detail_difference:.3f}"),
        ("loss_median_ps", f"{statistics.median(losses):.1f}"),
        ("loss_max_ps", f"{max(losses):.1f}"),
        ("endpoints_loss_above_estimate", sum(1 for row in rows if row["loss"] > row["estimate"])),
        ("under_estimate_worst_ps", f"{under:.1f}"),
        ("under_estimate_worst_endpoint", under_endpoint),
        ("endpoints_estimate_above_1ps", ratio_count),
        ("loss_over_estimate_median", ratio),
        ("endpoints_loss_above_trial", sum(1 for row in rows if row["loss"] > row["trial"])),
        ("trial_under_estimate_worst_ps", f"{trial_under:.1f}"),
        ("trial_under_estimate_worst_endpoint", trial_under_endpoint),
        ("endpoints_trial_above_1ps", trial_ratio_count),
        ("loss_over_trial_median", trial_ratio),
        ("endpoints_loss_above_check_penalty", sum(1 for row in rows if row["loss"] > row["check"])),
        ("check_under_estimate_worst_ps", f"{check_under:.1f}"),
        ("check_under_estimate_worst_endpoint", check_under_endpoint),
        ("endpoints_check_penalty_above_1ps", check_ratio_count),
        ("loss_over_check_penalty_median", check_ratio),
    ]


def unit_table(rows):
    by_unit = defaultdict(list)
    for row in rows:
        by_unit[row["unit"]].append(row)
    middle = sorted((name for name in by_unit if name not in FIRST_UNITS + LAST_UNITS),
                    key=lambda name: (-len(by_unit[name]), name))
    order = [name for name in FIRST_UNITS + middle + LAST_UNITS if name in by_unit]
    header = (f"{'unit':<26} {'endpoints':>9} {'loss med':>9} {'loss max':>9} {'est med':>8} {'est max':>8} "
              f"{'above est':>9} {'under max':>9} {'loss/est':>8} {'above trial':>11} {'loss/trial':>10} {'above check':>11}")
    lines = [header]
    for name in order:
        group = by_unit[name]
        losses = [row["loss"] for row in group]
        estimates = [row["estimate"] for row in group]
        under, _ = worst_under(group, "estimate")
        ratio, _ = median_ratio(group, "estimate")
        trial_ratio, _ = median_ratio(group, "trial")
        lines.append(f"{name:<26} {len(group):9d} {statistics.median(losses):9.1f} {max(losses):9.1f} "
                     f"{statistics.median(estimates):8.1f} {max(estimates):8.1f} "
                     f"{sum(1 for row in group if row['loss'] > row['estimate']):9d} {under:9.1f} {ratio:>8} "
                     f"{sum(1 for row in group if row['loss'] > row['trial']):11d} {trial_ratio:>10} "
                     f"{sum(1 for row in group if row['loss'] > row['check']):11d}")
    return lines


def worst_table(rows):
    header = (f"{'under ps':>9} {'loss ps':>8} {'est ps':>7} {'cells ps':>8} {'wires ps':>8} {'banned':>6} "
              f"{'trial ps':>8} {'frozen ps':>9} {'eco ps':>8}  endpoint")
    lines = [header]
    ranked = sorted(rows, key=lambda row: (-(row["loss"] - row["estimate"]), row["endpoint"]))
    for row in ranked[:SHOWN]:
        lines.append(f"{row['loss'] - row['estimate']:9.1f} {row['loss']:8.1f} {row['estimate']:7.1f} "
                     f"{row['cells']:8.1f} {row['wires']:8.1f} {row['banned']:6d} {row['trial']:8.1f} "
                     f"{row['frozen']:9.1f} {row['eco']:8.1f}  {row['endpoint']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="slacks of the frozen database (checks/eco_endpoint_slacks.tcl)")
    parser.add_argument("--eco", required=True, help="slacks of the ECO's database after replacement")
    parser.add_argument("--detail", required=True, help="checks/layout_figures.py penalty's table of every endpoint")
    parser.add_argument("--logs", nargs="*", default=[], help="logs of the sessions that wrote the slacks")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        check_logs(options.logs)
        frozen = read_slacks(options.frozen)
        eco = read_slacks(options.eco)
        detail = read_detail(options.detail)
        rows, only_frozen, only_eco, detail_difference = compare(frozen, eco, detail)
    except InputError as error:
        print(f"FAIL input: {error}")
        print("penalty comparison: FAILED, the inputs cannot be compared")
        return 1

    lines = [f"FIGURE {name} {value}" for name, value in figures(rows, only_frozen, only_eco, detail_difference)]
    print("\n".join(lines))
    lines += ["", "Loss is the frozen slack less the ECO's, at SS after replacement and before repair. The estimate",
              "is cells plus wires of checks/layout_figures.py penalty, the trial its trial replacement, and the",
              "check penalty the slack less the margin that the check holds against zero, the larger of the two.",
              "Under is loss less estimate, and ratios are medians over the endpoints whose estimate is above",
              f"{RATIO_FLOOR_PS:.0f} ps.", "",
              f"frozen slacks  {options.frozen}", f"ECO slacks     {options.eco}", f"estimate       {options.detail}"]
    for title, names in (("only in the frozen session", only_frozen), ("only in the ECO session", only_eco)):
        if names:
            lines += ["", f"{len(names)} endpoints {title}, first {min(len(names), SHOWN)}:"]
            lines += [f"  {name}" for name in names[:SHOWN]]
    lines += ["", "By unit", *unit_table(rows), "", f"The {SHOWN} largest under-estimates", *worst_table(rows)]
    Path(options.report).write_text("\n".join(lines) + "\n")
    print(f"penalty comparison of {len(rows)} endpoints written to {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
