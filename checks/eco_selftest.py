"""The kit update and the ECO checks each fail on their bad inputs and pass on the good ones."""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = Path("tests/cases/eco")
LIBERTY = "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib"
OPENROAD = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit"]
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-threads", "1", "-exit"]


class Run:
    def __init__(self, work, platform):
        self.work = work
        self.platform = platform
        self.passed = []
        self.failed = []

    def command(self, name, command, env=None):
        log = self.work / f"{name}.log"
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, "PLATFORM_DIR": str(self.platform), **(env or {})}).returncode
        return status, log.read_text(errors="replace")

    def verdict(self, name, good, why):
        if good:
            self.passed.append(name)
            print(f"PASS {name}")
        else:
            self.failed.append(name)
            print(f"FAIL {name}: {why} (log {self.work / name}.log)")

    def expect(self, name, command, fails=None, shows=(), env=None):
        """The command passes, or fails and prints the pattern; either way it prints each of shows."""
        status, text = self.command(name, command, env)
        if fails:
            good = status != 0 and fails in text
            why = f"exit status {status}, expected nonzero with '{fails}'"
        else:
            good, why = status == 0, f"exit status {status}"
        missing = [line for line in shows if not re.search(rf"^{re.escape(line)}$", text, re.MULTILINE)]
        self.verdict(name, good and not missing, why if not good else f"does not print {missing}")
        return text


def kit_update(run, name, out, fails=None, shows=(), **paths):
    kit = CASES / "kit"
    command = [sys.executable, "flow/kit_update.py", "--out", str(out),
               "--liberty-folder", str(paths.get("liberty", kit / "lib" / "NLDM")),
               "--layer-rc", str(paths.get("layer_rc", kit / "setRC.tcl")),
               "--rules", str(paths.get("rules", kit / "rcx_patterns.rules")), LIBERTY]
    return run.expect(name, command, fails, shows)


def spef_nets(path):
    """Total capacitance and the resistor lines of each net."""
    nets, name = {}, None
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("*D_NET"):
            _, name, total = line.split()
            nets[name] = [float(total), []]
        elif line.startswith("*"):
            section = line.split()[0]
        elif name and section == "*RES" and line.strip():
            nets[name][1].append(line.split())
    return nets


def kit_cases(run):
    out = run.work / "kit"
    text = kit_update(run, "kit_good", out)
    written = (out / LIBERTY).read_text()
    banned = re.findall(r"cell \((\w+)\) \{\n\s+dont_use : true;", written)
    expected = {f"{name}_ASAP7_75t_R" for name in [
        "AOI22x1", "AOI22xp33", "AOI22xp5", "AOI211x1", "AOI211xp5", "AOI31xp33", "AOI31xp67", "OAI22x1", "OAI22xp33",
        "OAI22xp5", "OAI211xp5", "OAI31xp33", "OAI31xp67", "A2O1A1Ixp33", "O2A1O1Ixp33", "O2A1O1Ixp5", "INVxp33"]}
    run.verdict("kit_good_ban", set(banned) == expected and len(banned) == len(expected),
                f"dont_use on {sorted(banned)}")
    rc = (out / "setRC.tcl").read_text()
    raised = "-layer M7 -resistance 2.00000E-02 -capacitance 1.90400E-01" in rc \
        and "-layer M8 -resistance 2.00000E-02 -capacitance 1.80000E-01" in rc
    run.verdict("kit_good_layer_rc", raised, "M7 is not raised by 12% or M8 is changed")
    rules = (out / "rcx_patterns.rules").read_text()
    raised = "0.018 0.0001904 2.24e-05 0.015" in rules and "0.018 1.8e-04 2e-05 0.015" in rules
    run.verdict("kit_good_rules", raised and "0 0.018 0 0.03" in rules, "M7 not raised, M8 or resistance changed")
    print("\n".join(line for line in text.splitlines() if line.startswith("RVT")))

    kit_update(run, "kit_missing_cell", out, "lacks the named cells OAI31xp67_ASAP7_75t_R",
               liberty=CASES / "kit_missing_cell")
    kit_update(run, "kit_wrong_inputs", out, "AOI31xp33_ASAP7_75t_R is named as a four-input cell but has 5 inputs",
               liberty=CASES / "kit_wrong_inputs")
    kit_update(run, "kit_layer_rc_missing_layer", out, "sets no capacitance on M5",
               layer_rc=CASES / "setRC_missing_layer.tcl")
    kit_update(run, "kit_rules_missing_layer", out, "has no capacitance or resistance tables for M6",
               rules=CASES / "rcx_missing_layer.rules")
    kit_update(run, "kit_missing_liberty", out, "is missing", liberty=CASES)


def extraction_case(run):
    """Both sets of rules on the same wires: every net 12% more capacitance, the same resistors."""
    out = run.work / "kit_platform"
    run.expect("kit_platform", [sys.executable, "flow/kit_update.py", "--platform", str(run.platform),
                                "--out", str(out), LIBERTY, LIBERTY.replace("_AO_", "_OA_")])
    spefs = {}
    for name, rules in (("kit", run.platform / "rcx_patterns.rules"), ("updated", out / "rcx_patterns.rules")):
        spefs[name] = run.work / f"wires_{name}.spef"
        run.expect(f"extract_{name}", OPENROAD + [str(CASES / "wires_extract.tcl")],
                   env={"CASE_DEF": str(CASES / "wires.def"), "CASE_RULES": str(rules), "CASE_SPEF": str(spefs[name])})
    if not all(path.exists() for path in spefs.values()):
        run.verdict("extraction_ratio", False, "no parasitics")
        return
    before, after = spef_nets(spefs["kit"]), spef_nets(spefs["updated"])
    ratios = [after[net][0] / before[net][0] for net in before if net in after and before[net][0] > 0]
    same_resistors = all(before[net][1] == after.get(net, [0, None])[1] for net in before)
    good = len(ratios) == 12 and all(abs(ratio - 1.12) < 1e-3 for ratio in ratios) and same_resistors
    run.verdict("extraction_ratio", good, f"capacitance ratios {ratios}, resistors equal {same_resistors}")
    print(f"FIGURE extraction_capacitance_ratio {min(ratios, default=0):.4f} to {max(ratios, default=0):.4f}")


def eco_cases(run):
    databases = {}
    for path in sorted(CASES.glob("eco_*.def")):
        databases[path.stem] = run.work / f"{path.stem}.odb"
        status, _ = run.command(f"{path.stem}_database", OPENROAD + [str(CASES / "eco_database.tcl")],
                                env={"CASE_DEF": str(path), "CASE_ODB": str(databases[path.stem])})
        if status:
            run.verdict(f"{path.stem}_database", False, f"exit status {status}")

    def figures(eco, *extra, causes=True):
        command = OPENROAD_PYTHON + ["checks/eco_figures.py", "--frozen", str(databases["eco_frozen"]),
                                     "--eco", str(eco), "--report", str(run.work / f"{Path(eco).stem}.txt")]
        return command + (["--causes", str(CASES / "eco_causes.tsv")] if causes else []) + list(extra)

    run.expect("eco_good", figures(databases["eco_good"], "all"),
               shows=["FIGURE eco_banned_replaced_in_place 2", "FIGURE eco_other_changes 3", "PASS causes"])
    run.expect("eco_banned", figures(databases["eco_frozen"], "banned"), "FAIL banned: 2 banned instances remain")
    run.expect("eco_spread", figures(databases["eco_spread"], "changes"),
               "FAIL changes: 5 other changed instances are 10.42% of 48, above 10%")
    run.expect("eco_macro", figures(databases["eco_macro"], "macros"), "FAIL macros: macro bank is")
    run.expect("eco_pin", figures(databases["eco_pin"], "pins"), "FAIL pins: pin din is")
    run.expect("eco_unexplained", figures(databases["eco_unexplained"], "causes", causes=False),
               "FAIL causes: 2 changed instances have no cause, first buffer_5 hold_buffer_0")
    run.expect("eco_far", figures(databases["eco_far"], "changes"),
               shows=["FIGURE eco_replacement_cells_in_place 3", "FIGURE eco_other_changes 4"])
    run.expect("eco_missing_database", figures(run.work / "missing.odb"), "FAIL input: database")
    run.expect("eco_not_a_database", figures(CASES / "eco_good.def"), "eco_good.def is not an OpenDB database")
    run.expect("eco_bad_cause_file", figures(databases["eco_good"]) + ["--causes", str(CASES / "eco_good.def")],
               "eco_good.def:2: expected an instance and one of ban setup hold slew displaced")


def penalty_cases(run):
    """The slack sessions and the comparison of checks/eco_endpoint_slacks.tcl and checks/penalty_compare.py."""
    cases = CASES / "penalty"
    database = run.work / "penalty.odb"
    status, _ = run.command("penalty_database", OPENROAD + [str(CASES / "eco_database.tcl")],
                            env={"CASE_DEF": str(cases / "design.def"), "CASE_ODB": str(database)})
    if status:
        run.verdict("penalty_database", False, f"exit status {status}")
    libraries = run.platform / "lib" / "NLDM"
    session = {"FLOW_DIR": "flow", "THREADS": "1", "CORNERS": "slow", "MACRO_LIBS": "", "SIGNAL_LAYERS": "M2-M7",
               "CLOCK_LAYERS": "M4-M7", "DONT_USE_CELLS": "DFFHQNx3_ASAP7_75t_R",
               "SS_LIBS": f"{libraries / 'asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz'} "
                          f"{libraries / 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'}",
               "FUNC_SDC": str(cases / "design.sdc"), "SLACK_DB": str(database),
               "SLACK_SPEF": str(cases / "design.spef"), "SLACK_OUT": str(run.work / "penalty_slacks.tsv")}
    slacks = OPENROAD + ["checks/eco_endpoint_slacks.tcl"]

    table = run.work / "penalty_slacks.tsv"
    run.expect("slacks_good", slacks, env=session, shows=[f"3 setup endpoints written to {table}"])
    written = table.read_text().splitlines() if table.exists() else []
    names = {line.split("\t")[0] for line in written[1:]}
    expected = {"dout", "u_core.u_gather_xbar.lane_q[3]$_DFF_P_/D", "u_core.u_bank_arbiter.grant_q[0]$_DFF_P_/D"}
    run.verdict("slacks_good_names", written[:1] == ["endpoint\tslack_ps"] and names == expected,
                f"endpoints {sorted(names)}")
    run.expect("slacks_missing_spef", slacks, "missing.spef is missing",
               env={**session, "SLACK_SPEF": str(run.work / "missing.spef")})
    run.expect("slacks_two_corners", slacks, "port budgets count from the clock arrival of one corner",
               env={**session, "CORNERS": "slow fast"})
    run.expect("slacks_not_a_spef", slacks, "[ERROR STA-", env={**session, "SLACK_SPEF": str(cases / "design.def")})
    run.expect("slacks_no_endpoint", slacks, "STA found no constrained setup endpoint",
               env={**session, "FUNC_SDC": str(cases / "unclocked.sdc")})

    def compare(**files):
        paths = {"frozen": cases / "frozen_slacks.tsv", "eco": cases / "eco_slacks.tsv", "detail": cases / "detail.txt",
                 "logs": cases / "session.log", **files}
        return [sys.executable, "checks/penalty_compare.py", "--frozen", str(paths["frozen"]),
                "--eco", str(paths["eco"]), "--detail", str(paths["detail"]), "--logs", str(paths["logs"]),
                "--report", str(run.work / "penalty_compare.txt")]

    run.expect("penalty_good", compare(), shows=[
        "FIGURE endpoints_compared 4", "FIGURE endpoints_only_eco 1", "FIGURE frozen_slack_against_detail_max_ps 0.000",
        "FIGURE loss_median_ps 8.5", "FIGURE endpoints_loss_above_estimate 2", "FIGURE under_estimate_worst_ps 10.0",
        "FIGURE under_estimate_worst_endpoint u_core.g_lane[2].u_mac_lane.product[3][10]$_DFF_P_/D",
        "FIGURE loss_over_estimate_median 1.200", "FIGURE endpoints_loss_above_trial 2",
        "FIGURE trial_under_estimate_worst_ps 2.0", "FIGURE loss_over_trial_median 0.833",
        "FIGURE endpoints_loss_above_check_penalty 1", "FIGURE loss_over_check_penalty_median 0.800"])
    report = run.work / "penalty_compare.txt"
    units = re.findall(r"^(u_core\.\S+|ports)\s+\d+ ", report.read_text() if report.exists() else "", re.MULTILINE)
    run.verdict("penalty_good_units",
                units == ["u_core.u_gather_xbar", "u_core.u_bank_arbiter", "u_core.g_lane", "ports"],
                f"units in the order {units}")
    run.expect("penalty_missing_file", compare(eco=run.work / "missing.tsv"), "missing.tsv is missing")
    run.expect("penalty_missing_column", compare(detail=cases / "detail_no_trial.txt"),
               "detail_no_trial.txt does not start with the columns")
    run.expect("penalty_unparsed_line", compare(frozen=cases / "frozen_unparsed.tsv"),
               "frozen_unparsed.tsv line 3 is not understood")
    run.expect("penalty_empty", compare(eco=cases / "eco_empty.tsv"), "eco_empty.tsv lists no endpoint")
    run.expect("penalty_session_error", compare(logs=cases / "session_error.log"),
               "session_error.log reports an error")
    run.expect("penalty_unmatched", compare(logs=cases / "session_unmatched.log"),
               "session_unmatched.log reports an error")
    run.expect("penalty_other_database", compare(detail=cases / "detail_other_database.txt"),
               "they are not of one database")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/eco/selftest")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    os.chdir(ROOT)
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    run = Run(work, Path(args.platform))

    subprocess.run([sys.executable, str(CASES / "make_eco_cases.py"), str(work / "cases")], check=True)
    for path in sorted((work / "cases").rglob("*")):
        committed = CASES / path.relative_to(work / "cases")
        if path.is_file() and not (committed.exists() and filecmp.cmp(path, committed, shallow=False)):
            run.verdict("cases", False, f"{committed} differs from its generator")

    kit_cases(run)
    extraction_case(run)
    eco_cases(run)
    penalty_cases(run)
    print(f"{len(run.passed)} passed, {len(run.failed)} failed")
    return 1 if run.failed else 0


if __name__ == "__main__":
    sys.exit(main())
