"""The scan reorder and the shift simulation of its result, on good and bad chain order files.

The reorder passes on a database and its chain order file, and fails on an order file with two flops
exchanged. The shift simulation passes on the reordered netlist with the new order file, and fails with the
order from before the reorder.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", type=Path, help="database after the clock tree")
    parser.add_argument("chains", type=Path, help="its chain order file")
    args = parser.parse_args()
    database, chains = args.database.resolve(), args.chains.resolve()
    work = (Path(os.environ.get("CHECKS_BUILD", "build/checks")) / "scan_reorder").resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = []

    def run(name, expect, pattern, command):
        with open(work / f"{name}.log", "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, CHECKS_BUILD=str(work / name))).returncode
        text = (work / f"{name}.log").read_text()
        good = status == 0 if expect == "pass" else status != 0 and re.search(pattern, text) is not None
        figures = " ".join(line for line in text.splitlines() if line.startswith("FIGURE"))
        print(f"{'PASS' if good else 'FAIL'} {name} ({figures}; exit {status}, expected {expect}, "
              f"log {work / name}.log)")
        if not good:
            print("\n".join(text.splitlines()[-10:]))
        results.append(good)
        return good

    def reorder(source, name, order):
        return ["openroad", "-python", "-no_splash", "-threads", "2", "-exit", "flow/scan_reorder.py",
                str(source), str(work / f"{name}.odb"), "--chains-in", str(order),
                "--chains-out", str(work / f"{name}_chains.txt"), "--report", str(work / f"{name}_report.txt")]

    run("exchange", "pass", "", ["python3", "checks/break_chain.py", "/dev/null", str(chains), "--order",
                                 str(CASES / "chain_order_exchanged.txt"), str(work / "chains_exchanged.txt")])
    good = run("reorder", "pass", "", reorder(database, "reordered", chains))
    run("reorder_exchanged", "fail", r"the input database differs from \S+ at position 3 ",
        reorder(database, "exchanged", work / "chains_exchanged.txt"))
    if (work / "exchanged.odb").exists():
        print("FAIL reorder_exchanged wrote a database")
        results.append(False)
    if good:
        physical = subprocess.run(["make", "-s", "--eval=print_physical: ; @echo $(PHYSICAL_CELLS)", "print_physical"],
                                  cwd=ROOT, capture_output=True, text=True).stdout.strip()
        (work / "write_netlist.tcl").write_text(f"read_db {work}/reordered.odb\n"
                                                f"write_verilog -remove_cells {{{physical}}} {work}/reordered.v\n")
        run("netlist", "pass", "", ["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                                    str(work / "write_netlist.tcl")])
        run("scan_shift_reordered", "pass", "",
            ["checks/scan_shift.sh", str(work / "reordered.v"), str(work / "reordered_chains.txt")])
        run("scan_shift_order_before", "fail", "FAIL: flops at positions",
            ["checks/scan_shift.sh", str(work / "reordered.v"), str(chains)])
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
