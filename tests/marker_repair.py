"""The post-route ECO's line-end patches and clean-up (flow/eco_patch.sh, eco/kit_reroute.sh) on a small layout."""

import argparse
import filecmp
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = Path("tests/cases/patch")
SETTINGS = ("PLATFORM_DIR", "TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "SIGNAL_LAYERS", "CLOCK_LAYERS", "ROUTING_ADJUSTMENT",
            "ROUTE_ITERATIONS", "PATCH_OVERLAPS", "PATCH_TILE", "ECO_KIT_REROUTE_ROUNDS", "ECO_CHECK_STRIPS",
            "REROUTE_BOX", "REROUTE_HALO", "ECO_CLOCK_SHIFT_LIMIT", "FLOW_DIR", "SS_LIBS", "FF_LIBS", "MACRO_LIBS",
            "DONT_USE_CELLS")
OPENROAD = ["openroad", "-no_splash", "-no_init", "-exit"]
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]
# The plain place's line ends have no patch of their own to move, so its markers stay after the line-end
# patches and go to the clean-up.
STAYS = "_plain_"
# the plain place's held net as a clock net, timed by tests/cases/patch/clock.sdc
CLOCK_NET = "held_plain_m3"
CLOCK_SINK = "held_plain_m3_east"
SHIFT_LINE = re.compile(r"^ECO reroute: clock at (slow|fast): (\d+) sinks below (\d+) nets, largest shift ([-+]\d+\.\d+) ps")
MARKER_LINE = re.compile(r"^(.+)/(\S+): (.*) at \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$")
PATCH_LINE = re.compile(r"^(.+/\S+/-?\d+,-?\d+,-?\d+,-?\d+)\t(add|move) (\S+) (\S+) (-?\d+(?: -?\d+){3}(?: -?\d+){0,4})$")
LEFT_LINE = re.compile(r"^(.+/\S+/-?\d+,-?\d+,-?\d+,-?\d+)\t(skipped: .+|\d+ candidates|absent from the baseline check)$")
PATCH_HEADERS = ("markers read", "markers skipped", "markers absent from the baseline check",
                 "markers in the baseline check of the tiles", "patches accepted")


class Run:
    def __init__(self, work, threads):
        self.work = work
        self.threads = threads
        self.settings = {}
        self.passed = []
        self.failed = []

    def command(self, name, command, env=None, timeout=300):
        """Exit status and output of a command, logged to WORK/NAME.log; a missing tool or a time-out gives None.
        The command runs in a process group of its own, which a time-out ends whole."""
        log = self.work / f"{name}.log"
        full_env = {**os.environ, **self.settings, "THREADS": str(self.threads), **(env or {})}
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=full_env,
                                       text=True, errors="replace", start_new_session=True)
        except FileNotFoundError as error:
            log.write_text(f"cannot run: {error}\n")
            return None, f"cannot run: {error}"
        try:
            text, _ = process.communicate(timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            text, _ = process.communicate()
            status, text = None, f"{text}\ntimed out after {timeout} s"
        log.write_text(text)
        return status, text

    def ran(self, name, command, problems, env=None, timeout=300):
        """Runs a command; a status other than 0 is a problem, with the output's first and last error lines."""
        status, text = self.command(name, command, env, timeout)
        if status != 0:
            errors = [line for line in text.splitlines() if "ERROR" in line or "rror:" in line or "cannot run" in line
                      or "timed out" in line]
            what = "did not run" if status is None else f"exit status {status}"
            scripts = [word for word in command if word.endswith((".sh", ".tcl", ".py"))]
            shown = " ... ".join(dict.fromkeys(errors[:1] + errors[-1:])) or "no error line"
            problems.append(f"{scripts[0] if scripts else command[0]} {what}: {shown} (log {self.work / name}.log)")
        return status == 0, text

    def verdict(self, name, problems, detail):
        if problems:
            self.failed.append(name)
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        else:
            self.passed.append(name)
            print(f"PASS {name}: {detail}")

    def expect_failure(self, name, problems, what):
        """A check run on bad input: it passes when the check reports a failure."""
        if problems:
            self.passed.append(name)
            print(f"PASS {name}: the check fails on {what}, as it should:")
            for problem in problems:
                print(f"    FAIL {problem}")
        else:
            self.failed.append(name)
            print(f"FAIL {name}: the check passes on {what}")


def read_settings(run):
    """The flow's settings that the two scripts read, from the project's make files."""
    problems = []
    printed = " ".join(f'"{name}=$({name})"' for name in SETTINGS)
    ok, text = run.ran("settings", ["make", "-s", "--no-print-directory", f"--eval=marker_repair_settings: ; "
                                    f"@printf '%s\\n' {printed}", "marker_repair_settings"], problems, timeout=60)
    for line in text.splitlines() if ok else []:
        name, _, value = line.partition("=")
        if name in SETTINGS:
            run.settings[name] = value
    missing = [name for name in SETTINGS if not run.settings.get(name) and name != "MACRO_LEFS"]
    if ok and missing:
        problems.append(f"make gives no value for {' '.join(missing)}")
    for path in " ".join(run.settings.get(name, "") for name in ("PLATFORM_DIR", "TECH_LEF", "CELL_LEFS", "MACRO_LEFS",
                                                                  "SS_LIBS", "FF_LIBS", "MACRO_LIBS")).split():
        if not Path(path).exists():
            problems.append(f"{path} is missing")
    return problems


def show(text):
    """The summary lines of a script's output, indented."""
    for line in text.splitlines():
        if line.startswith("# "):
            print(f"  {line}")


def marker_id(kind, layer, box):
    return f"{kind}/{layer}/{','.join(str(value) for value in box)}"


def read_marker_list(path, problems):
    """Marker ids of a list in the form of flow/eco_markers.py, box in database units (1000 a micron, as in the
    case's DEF), with the nets of each."""
    markers = {}
    if not Path(path).exists():
        problems.append(f"no marker list {path}")
        return markers
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        match = MARKER_LINE.match(line)
        if not match:
            problems.append(f"{path}: unread marker line {line}")
            continue
        kind, layer, nets, *box = match.groups()
        markers[marker_id(kind, layer, [round(float(value) * 1000) for value in box])] = nets.split()
    return markers


def probe(run, name, database, problems):
    """The independent check of a database (tests/marker_probe.py): markers by id, and each net's figures."""
    out = run.work / f"{name}.json"
    ok, _ = run.ran(name, OPENROAD_PYTHON + ["tests/marker_probe.py", "--db", str(database), "--work",
                                             str(run.work / name), "--out", str(out)], problems, timeout=120)
    if not ok or not out.exists():
        return None
    result = json.loads(out.read_text())
    result["ids"] = {marker_id(marker["kind"], marker["layer"], marker["box"]): marker["nets"]
                     for marker in result["markers"]}
    return result


def connectivity(before, after):
    """Open nets, nets whose pins are joined otherwise than before, and nets with more floating shapes."""
    problems = []
    opens = [name for name, net in after["nets"].items() if len(net["pin_groups"]) > 1]
    if opens:
        problems.append(f"open nets: {' '.join(sorted(opens))}")
    changed = [name for name, net in after["nets"].items()
               if name not in before["nets"] or net["pin_groups"] != before["nets"][name]["pin_groups"]]
    if changed:
        problems.append(f"pins joined otherwise than before: {' '.join(sorted(changed))}")
    floating = [name for name, net in after["nets"].items()
                if net["floating"] > before["nets"].get(name, {"floating": 0})["floating"]]
    if floating:
        problems.append(f"wire shapes joined to no pin: {' '.join(sorted(floating))}")
    return problems


def changed_nets(before, after):
    return sorted(name for name in set(before["nets"]) | set(after["nets"])
                  if before["nets"].get(name, {}).get("shapes") != after["nets"].get(name, {}).get("shapes"))


def strip_markers(run, name, database, eco_nets, problems):
    """The markers on the ECO nets as the flow lists them: the strips of flow/eco_drc.tcl and flow/eco_markers.py."""
    files = []
    for strip in range(int(run.settings["ECO_CHECK_STRIPS"])):
        out = run.work / f"{name}_strip_{strip}.rpt"
        env = {"DRC_DB": str(database), "DRC_STRIP": str(strip), "DRC_STRIPS": run.settings["ECO_CHECK_STRIPS"],
               "DRC_OUT": str(out)}
        run.ran(f"{name}_strip_{strip}", OPENROAD + ["flow/eco_drc.tcl"], problems, env, timeout=120)
        files.append(str(out))
    (run.work / f"{name}_nets.txt").write_text("\n".join(eco_nets))
    (run.work / f"{name}_opens.txt").write_text("")
    listed = run.work / f"{name}_markers.txt"
    run.ran(f"{name}_markers", [sys.executable, "flow/eco_markers.py", "--nets", str(run.work / f"{name}_nets.txt"),
                                "--opens", str(run.work / f"{name}_opens.txt"), "--out", str(listed),
                                "--release", str(run.work / f"{name}_release.txt")] + files, problems, timeout=60)
    return listed


def build_case(run):
    """The routed layout with the ECO wires, and the markers that the case is built to have."""
    problems = []
    cases = run.work / "cases"
    run.ran("cases", [sys.executable, str(CASES / "make_patch_cases.py"), str(cases)], problems, timeout=60)
    for path in sorted(cases.glob("*")):
        if not (CASES / path.name).exists() or not filecmp.cmp(path, CASES / path.name, shallow=False):
            problems.append(f"{CASES / path.name} differs from its generator")
    base, case = run.work / "base.odb", run.work / "case.odb"
    router = run.work / "route_drc.rpt"
    env = {"CASE_DEF": str(CASES / "design.def"), "CASE_ODB": str(base), "CASE_DRC": str(router)}
    run.ran("route", OPENROAD + [str(CASES / "route.tcl")], problems, env, timeout=300)
    if router.exists() and "violation type:" in router.read_text():
        problems.append(f"the router leaves markers ({router})")
    before = probe(run, "probe_base", base, problems) if base.exists() else None
    if before and (before["ids"] or any(len(net["pin_groups"]) > 1 for net in before["nets"].values())):
        problems.append(f"the routed layout has {len(before['ids'])} markers or an open net")
    env = {"CASE_ODB": str(base), "CASE_WIRES": str(CASES / "wires.txt"), "CASE_OUT": str(case)}
    run.ran("wires", OPENROAD + [str(CASES / "wires.tcl")], problems, env, timeout=120)
    eco_nets = sorted({line.split()[0] for line in (CASES / "wires.txt").read_text().splitlines()
                       if line.startswith("eco_")})
    expected = read_marker_list(CASES / "markers.txt", problems)
    state = None
    if case.exists():
        found = read_marker_list(strip_markers(run, "case", case, eco_nets, problems), problems)
        if found != expected:
            problems.append(f"the checker's markers on the ECO nets differ from {CASES / 'markers.txt'}: "
                            f"not listed {sorted(set(found) - set(expected))}, absent {sorted(set(expected) - set(found))}")
        state = probe(run, "probe_case", case, problems)
        if state and set(state["ids"]) != set(expected):
            problems.append(f"the check of the die finds {sorted(set(state['ids']) - set(expected))} besides the listed "
                            f"markers and misses {sorted(set(expected) - set(state['ids']))}")
    places = {tuple(nets) for nets in expected.values()}
    run.verdict("case", problems, f"{len(expected)} markers on the ECO nets at {len(places)} places, as "
                f"{CASES / 'markers.txt'} lists, on a routed layout with none")
    return (case, state) if not problems else (None, None)


def read_patch_report(path, problems):
    """Header counts, accepted patches (id, patch words) and markers without a patch (id, status)."""
    if not Path(path).exists():
        problems.append(f"no report {path}")
        return {}, [], []
    lines = Path(path).read_text().splitlines()
    counts, accepted, left = {}, [], []
    section = None
    for line in lines:
        header = re.match(r"^# (.+): (\d+)$", line)
        if header and header.group(1) in PATCH_HEADERS and section is None:
            counts[header.group(1)] = int(header.group(2))
        elif line == "# marker, patch (net, layer, box in database units)":
            section = "accepted"
        elif line == "# markers without a patch":
            section = "left"
        elif line == "# ECO line-end patches, written by flow/eco_patch.sh" and section is None:
            continue
        elif section == "accepted" and PATCH_LINE.match(line):
            marker, kind, net, layer, numbers = PATCH_LINE.match(line).groups()
            accepted.append((marker, (kind, net, layer, *map(int, numbers.split()))))
        elif section == "left" and LEFT_LINE.match(line):
            left.append(LEFT_LINE.match(line).groups())
        else:
            problems.append(f"{path}: unread line {line!r}")
    missing = [name for name in PATCH_HEADERS if name not in counts]
    if missing or section != "left":
        problems.append(f"{path} lacks {', '.join(missing) or 'the section of markers without a patch'}")
    return counts, accepted, left


def expected_shapes(before, accepted):
    """Each net's wire shapes after the accepted patches: an added box, or a patch moved from one box to another."""
    shapes = {name: Counter(net["shapes"]) for name, net in before["nets"].items()}
    for kind, net, layer, *numbers in {patch for _, patch in accepted}:
        if net not in shapes or (kind == "add") != (len(numbers) == 4):
            return None
        if kind == "move":
            shapes[net][" ".join(map(str, [layer] + numbers[:4]))] -= 1
        shapes[net][" ".join(map(str, [layer] + numbers[-4:]))] += 1
    return {name: sorted(counter.elements()) for name, counter in shapes.items()}


def patch_problems(run, tag, database, before, marker_list, stays):
    """flow/eco_patch.sh on DATABASE with MARKER_LIST: every listed marker mended but those named by STAYS, which
    stay as they were, no new marker, the pins of every net joined as before and no other shape changed than
    the patches that the report lists. Returns the problems, and the patched database and its probe."""
    problems = []
    out, report = run.work / f"{tag}.odb", run.work / f"{tag}.txt"
    ok, text = run.ran(tag, ["flow/eco_patch.sh", str(database), str(out), str(run.work / tag), str(report),
                             str(marker_list)], problems, timeout=300)
    show(text)
    if not ok:
        return problems, None, None
    listed = read_marker_list(marker_list, problems)
    staying = {marker for marker in listed if stays and stays in " ".join(listed[marker])}
    counts, accepted, left = read_patch_report(report, problems)
    if counts.get("markers read") != len(listed) or counts.get("markers absent from the baseline check") != 0:
        problems.append(f"the report reads {counts.get('markers read')} markers, "
                        f"{counts.get('markers absent from the baseline check')} absent, of {len(listed)} listed")
    if counts.get("patches accepted") != len(accepted):
        problems.append(f"the report counts {counts.get('patches accepted')} patches and lists {len(accepted)}")
    patched = {marker for marker, _ in accepted}
    reasons = dict(left)
    for marker in sorted(set(listed) - staying - patched):
        problems.append(f"no patch for {marker}: {reasons.get(marker, 'not in the report')}")
    for marker in sorted(patched - (set(listed) - staying)):
        problems.append(f"a patch for {marker}, which {'should stay' if marker in staying else 'is not listed'}")
    if set(reasons) != set(listed) - patched:
        problems.append(f"the report's markers without a patch are {sorted(reasons)}")
    after = probe(run, f"probe_{tag}", out, problems)
    if after is None:
        return problems, out, None
    found, earlier = set(after["ids"]), set(before["ids"])
    for what, markers in (("listed markers still on the die", found & set(listed) - staying),
                          ("new markers", found - earlier),
                          ("markers that should stay are gone", (earlier - set(listed) | staying) - found)):
        if markers:
            problems.append(f"{what}: {' '.join(sorted(markers))}")
    problems += connectivity(before, after)
    shapes = expected_shapes(before, accepted)
    if shapes is None:
        problems.append("a patch of the report names a net that is not in the design or has the wrong box count")
    else:
        wrong = [name for name, net in after["nets"].items() if net["shapes"] != shapes.get(name)]
        if wrong:
            problems.append(f"wire shapes other than the reported patches changed on {' '.join(sorted(wrong))}")
    return problems, out, after


def read_reroute_report(path, problems):
    """The kept database, the confirmed markers left, the rounds' lines and the markers left."""
    if not Path(path).exists():
        problems.append(f"no report {path}")
        return None, None, [], []
    kept, count, rounds, left = None, None, [], []
    section = None
    for line in Path(path).read_text().splitlines():
        if line == "# Clean-up of the routing markers that the ECO's patches left, written by eco/kit_reroute.sh":
            continue
        if line.startswith("# database kept: ") and section is None:
            kept = line.split(": ", 1)[1]
        elif re.fullmatch(r"# confirmed markers left: -?\d+", line) and section is None:
            count = int(line.rsplit(" ", 1)[1])
        elif line == "# markers left":
            section = "left"
        elif section == "left" and MARKER_LINE.match(line):
            left.append(line)
        elif section is None and re.match(r"^# ECO (reroute|route|check|patch)", line):
            rounds.append(line[2:])
        else:
            problems.append(f"{path}: unread line {line!r}")
    if kept is None or count is None or section != "left":
        problems.append(f"{path} lacks the kept database, the count of markers left or their section")
    return kept, count, rounds, left


def clock_timing_problems(folder, text, limit):
    """The clean-up's clock timing of its one routing round: the clock net routed again, arrivals at SS and FF
    before and after the round listing the clock's sink, and the shifts that the log reports within LIMIT ps."""
    problems = []
    released = {name for path in sorted(folder.glob("clocks_*.txt")) for name in path.read_text().split()}
    if released != {CLOCK_NET}:
        problems.append(f"the clock nets routed again are {sorted(released)}, not {CLOCK_NET}")
    for corner in ("slow", "fast"):
        for stem in ("clock_1_input", "clock_1"):
            path = folder / f"{stem}_{corner}.tsv"
            lines = path.read_text().splitlines() if path.exists() else []
            if not any(line.split("\t")[:2] == [CLOCK_NET, CLOCK_SINK] for line in lines):
                problems.append(f"{path} does not time {CLOCK_SINK} below {CLOCK_NET}")
    shifts = {match.group(1): float(match.group(4)) for match in map(SHIFT_LINE.match, text.splitlines()) if match}
    if set(shifts) != {"slow", "fast"}:
        problems.append(f"the log reports clock shifts at {sorted(shifts)}, not at slow and fast")
    for corner, shift in sorted(shifts.items()):
        if abs(shift) > limit:
            problems.append(f"the stage passed with a clock shift of {shift:+.4f} ps at {corner}, over {limit:g} ps")
    return problems


def untimed_problems(folder):
    """A clean-up that routes no clock net again: nothing extracted or timed in its work FOLDER."""
    timed = sorted(path.name for path in folder.glob("*") if path.suffix in (".spef", ".tsv"))
    return [f"no clock net was routed again, and the stage extracted or timed: {' '.join(timed)}"] if timed else []


def reroute_problems(run, tag, database, before, env=None, clocked=False):
    """eco/kit_reroute.sh on DATABASE: no confirmed marker left, no open net, the database written, and only the
    nets that the markers name routed again, every other wire held. With CLOCKED, its round routes the clock net
    again and is timed within the limit; without, nothing is extracted or timed."""
    problems = []
    out, report, folder = run.work / f"{tag}.odb", run.work / f"{tag}.txt", run.work / tag
    ok, text = run.ran(tag, ["eco/kit_reroute.sh", str(database), str(out), str(folder), str(report)],
                       problems, env, timeout=600)
    show(text)
    if not ok:
        return problems
    if clocked:
        limit = float({**run.settings, **(env or {})}["ECO_CLOCK_SHIFT_LIMIT"])
        problems += clock_timing_problems(folder, text, limit)
    else:
        problems += untimed_problems(folder)
    kept, count, rounds, left = read_reroute_report(report, problems)
    if count != 0 or left:
        problems.append(f"the report leaves {count} confirmed markers: {left}")
    if kept is None or not Path(kept).exists() or not out.exists():
        problems.append(f"the database kept ({kept}) or the one written ({out}) is missing")
        return problems
    opens = [line for line in rounds if "open net" in line and not re.search(r"\b0 open nets", line)]
    if opens:
        problems.append(f"the rounds report open nets: {opens}")
    after = probe(run, f"probe_{tag}", out, problems)
    if after is None:
        return problems
    if after["ids"]:
        problems.append(f"after the clean-up the die has the markers {sorted(after['ids'])}")
    problems += connectivity(before, after)
    named = {net for nets in before["ids"].values() for net in nets}
    others = [name for name in changed_nets(before, after) if name not in named]
    if others:
        problems.append(f"nets that no marker names were routed again: {' '.join(others)}")
    return problems


def clock_failure_problems(run, tag):
    """The clean-up run TAG, whose clock shift exceeds its limit: it failed, naming the clock net, its sink and
    the shift, and wrote no database."""
    problems = []
    log = run.work / f"{tag}.log"
    text = log.read_text() if log.exists() else ""
    if not re.search(rf"^ERROR: ECO reroute: clock arrival at {CLOCK_SINK} below {CLOCK_NET} moves by [-+]\d+\.\d+ ps "
                     r"at (slow|fast) \((late|early)\), over the limit of [0-9.]+ ps(, as do \d+ other sinks below it)?$", text, re.MULTILINE):
        problems.append(f"{log} names no clock shift of {CLOCK_SINK} below {CLOCK_NET}: {text.strip()[-300:]}")
    if (run.work / f"{tag}.odb").exists():
        problems.append(f"the failed stage wrote {run.work / tag}.odb")
    return problems


def held_problems(run, tag, design, before):
    """flow/eco_route.tcl on the DEF DESIGN, one net named to be routed again: the special wiring that holds each
    other net, read where the global routing would start (tests/cases/patch/held.tcl), is the net's wire as
    BEFORE has it, shape for shape, patches (RECT) included."""
    problems = []
    names = sorted(name for name, net in before["nets"].items() if net["shapes"])
    if not names:
        return ["no net with a wire"]
    released = names[0]
    cells, release, held = run.work / f"{tag}_cells.txt", run.work / f"{tag}_release.txt", run.work / f"{tag}.txt"
    cells.write_text("")
    release.write_text(released + "\n")
    env = {"ROUTE_DEF": str(design), "ROUTE_CELLS": str(cells), "ROUTE_RELEASE": str(release),
           "HELD_OUT": str(held)}
    ok, _ = run.ran(tag, OPENROAD + [str(CASES / "held.tcl")], problems, env, timeout=120)
    if not ok:
        return problems
    if not held.exists():
        return problems + [f"no held wiring written to {held}"]
    shapes = {}
    for line in held.read_text().splitlines():
        name, *box = line.split()
        shapes.setdefault(name.replace("\\", ""), []).append(" ".join(box))
    wrong = [name for name, net in before["nets"].items()
             if name != released and sorted(shapes.get(name, [])) != net["shapes"]]
    if wrong:
        problems.append(f"held wiring differs from the wire on {len(wrong)} nets: {' '.join(sorted(wrong)[:10])}")
    if released in shapes:
        problems.append(f"{released}, named to be routed again, is held")
    return problems


def no_change_problems(run, tag, database, cells_text):
    """flow/eco_route.sh given a cell list that names no cell: it ends at once, leaves the database as it is and
    writes a marker list with no marker."""
    problems = []
    out, markers, cells = run.work / f"{tag}.odb", run.work / f"{tag}_markers.txt", run.work / f"{tag}_cells.txt"
    design = run.work / f"{tag}.def"
    shutil.copyfile(database, out)
    shutil.copyfile(CASES / "design.def", design)
    cells.write_text(cells_text)
    ok, text = run.ran(tag, ["flow/eco_route.sh", str(design), str(cells), str(out), str(markers)],
                       problems, env={"ECO_ROUTE_ROUNDS": "2"}, timeout=300)
    if not ok:
        return problems
    if not filecmp.cmp(database, out, shallow=False):
        problems.append(f"{out} differs from {database}")
    listed = read_marker_list(markers, problems)
    if listed:
        problems.append(f"{markers} lists {len(listed)} markers")
    if "ECO route: no changed cell" not in text:
        problems.append("eco_route.sh does not say that no cell changed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/marker_repair")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    started = time.time()
    os.chdir(ROOT)
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    run = Run(work, args.threads)

    problems = read_settings(run)
    run.verdict("settings", problems, " ".join(f"{name}={run.settings[name]}" for name in SETTINGS
                                               if not name.endswith(("_LEF", "_LEFS", "_DIR", "_LIBS", "_CELLS"))))
    case, before = build_case(run) if not problems else (None, None)
    if case:
        problems, patched, middle = patch_problems(run, "patch", case, before, CASES / "markers.txt", STAYS)
        run.verdict("patch", problems, "every marker that has a patch to move or a line end to extend is mended, "
                    "the plain place's stay, no new marker, no net changed but by the listed patches")
        if middle:
            patches = sum(" RECT " in line for line in (work / "probe_patch" / "wires.def").read_text().splitlines())
            problems = held_problems(run, "held", work / "probe_patch" / "wires.def", middle)
            if not patches:
                problems.append("the patched layout has no patch (RECT) to hold")
            run.verdict("held", problems, f"every net that a routing round does not route is held as special wiring "
                        f"with all its shapes, its {patches} patches (RECT) among them")
            problems = held_problems(run, "held_wrong", work / "probe_patch" / "wires.def", before)
            run.expect_failure("held_check_fails_on_other_wires", problems, "wires of the layout before its patches")
            problems = reroute_problems(run, "reroute", patched, middle)
            run.verdict("reroute", problems, "no confirmed marker left, none on the die, no open net, only the "
                        "nets of the markers routed again, nothing extracted or timed")
            problems = []
            clock_case = work / "clock_case.odb"
            env = {"CASE_ODB": str(patched), "CASE_CLOCKS": CLOCK_NET, "CASE_OUT": str(clock_case)}
            if run.ran("clock_case", OPENROAD + [str(CASES / "clock.tcl")], problems, env, timeout=120)[0]:
                timing = {"FUNC_SDC": str(CASES / "clock.sdc")}
                problems = reroute_problems(run, "reroute_clock", clock_case, middle, timing, clocked=True)
                run.verdict("reroute_clock", problems, f"a marker naming the clock net {CLOCK_NET}: routed again, the "
                            "round timed at SS and FF before it is kept, its sink within the limit, no marker left")
                problems = reroute_problems(run, "reroute_clock_limit", clock_case, middle,
                                            {**timing, "ECO_CLOCK_SHIFT_LIMIT": "0"}, clocked=True)
                run.expect_failure("clock_check_fails_on_zero_limit", problems, "a clock shift limit of 0 ps")
                problems = clock_failure_problems(run, "reroute_clock_limit")
                run.verdict("clock_failure", problems, "the stage fails naming the net, the sink and the shift, and "
                            "writes no database")
                # the test's own checks on the other run's output
                run.expect_failure("clock_failure_check_fails_on_a_pass", clock_failure_problems(run, "reroute_clock"),
                                   "the clean-up that passed")
                run.expect_failure("untimed_check_fails_on_a_timed_run", untimed_problems(work / "reroute_clock"),
                                   "the clean-up that timed its clock net")
                reroute_log = work / "reroute.log"
                problems = clock_timing_problems(work / "reroute", reroute_log.read_text() if reroute_log.exists()
                                                 else "", float(run.settings["ECO_CLOCK_SHIFT_LIMIT"]))
                run.expect_failure("clock_timing_check_fails_on_an_untimed_run", problems,
                                   "the clean-up that routed no clock net")
            else:
                run.verdict("reroute_clock", problems, "")
        else:
            run.verdict("reroute", ["no patched database to start from"], "")

        # Outcomes that a new layout can bring: a repair that changes no cell, no marker to patch, and a
        # database with no marker to clean up. Each stage goes on with its database as it is.
        problems = no_change_problems(run, "route_no_change", case, "\n")
        run.verdict("route_no_change", problems, "a cell list holding one empty line: nothing routed, the database "
                    "kept byte for byte, a marker list with no marker")
        problems = no_change_problems(run, "route_absent_cell", case, "no_such_cell\n")
        run.expect_failure("route_check_fails_on_absent_cell", problems, "a cell list naming a cell that the design lacks")
        empty = work / "no_markers.txt"
        empty.write_text("# markers that name a net routed in this round: none\n")
        problems, _, _ = patch_problems(run, "patch_no_marker", case, before, empty, None)
        run.verdict("patch_no_marker", problems, "an empty marker list: no patch, every marker of the die stays, "
                    "no shape changed")
        problems = []
        clean = probe(run, "probe_clean", work / "base.odb", problems)
        if clean is not None:
            problems = reroute_problems(run, "reroute_clean", work / "base.odb", clean)
        run.verdict("reroute_clean", problems, "a database with no marker: no round, the database kept, no net routed")

        # bad input: markers that no patch mends, held to the promise that each is mended
        plain = work / "plain_markers.txt"
        plain.write_text("".join(line + "\n" for line in (CASES / "markers.txt").read_text().splitlines()
                                 if STAYS in line))
        problems, _, _ = patch_problems(run, "patch_plain", case, before, plain, None)
        run.expect_failure("patch_check_fails_on_plain_markers", problems, "markers that no patch can mend")
        problems, _, _ = patch_problems(run, "patch_broken", case, before, CASES / "broken_markers.txt", STAYS)
        run.expect_failure("patch_check_fails_on_broken_list", problems, "a marker list with an unread line")
    else:
        run.verdict("patch", ["no case database"], "")
        run.verdict("reroute", ["no case database"], "")
    print(f"marker_repair: {time.time() - started:.0f} s, work folder {work}")
    print(f"{len(run.passed)} passed, {len(run.failed)} failed")
    return 1 if run.failed else 0


if __name__ == "__main__":
    sys.exit(main())
