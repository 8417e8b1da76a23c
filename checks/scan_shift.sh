#!/usr/bin/env bash
# Scan shift simulation of a netlist: every chain against the chain order file
# usage: checks/scan_shift.sh NETLIST CHAINFILE   (build folder: $CHECKS_BUILD, default build/checks)
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST CHAINFILE" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
cd "$(dirname "$0")/.."
build=${CHECKS_BUILD:-build/checks}
work=$build/scan_shift
mkdir -p "$work"
: "${FLOW_HOME:?FLOW_HOME is not set}"
start=$(date +%s)

macros=$(sed -n 's/^MACROS = //p' flow/config.mk)
python3 checks/cell_models.py --platform "$FLOW_HOME/platforms/asap7" --macros $macros --out "$work/cells.v"

# Each shift is traced; the fill takes the longest chain, and a window of random bits follows.
longest=$(awk '!/^#/ && NF == 4 {n[$1]++} END {m = 0; for (c in n) if (n[c] > m) m = n[c]; print m}' "$chains")
if [ "$longest" -lt 1 ]; then
    echo "FAIL: no chain in $chains"
    exit 1
fi
shifts=$((longest + 200))

python3 checks/scan_shift.py "$chains" --include "$work/scan_flops.vh"
iverilog -g2012 -o "$work/bench.vvp" -s scan_shift_tb -P scan_shift_tb.SHIFTS=$shifts -I "$work" \
    checks/scan_shift_tb.v "$netlist" "$work/cells.v" > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "FAIL: the bench does not compile"
    exit 1
}
rm -f "$work/trace.txt"
timeout 1800 vvp -n "$work/bench.vvp" +trace="$work/trace.txt" > "$work/run.log" 2>&1 || {
    tail -20 "$work/run.log"
    echo "FAIL: the simulation stopped or timed out"
    exit 1
}
grep -q "^shifts done: $shifts" "$work/run.log" || {
    tail -20 "$work/run.log"
    echo "FAIL: the simulation did not finish its shifts"
    exit 1
}
echo "netlist $netlist, chains $chains, $shifts shifts on each clock"
status=0
python3 checks/scan_shift.py "$chains" "$work/trace.txt" || status=$?
echo "time $(( $(date +%s) - start )) s"
exit $status
