#!/usr/bin/env bash
# Four-state reset simulation of a netlist: control outputs low in reset and known after it
# usage: checks/reset_xprop.sh NETLIST [+data_unknown]   (build folder: $CHECKS_BUILD, default build/checks)
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 NETLIST [+data_unknown]" >&2
    exit 2
fi
netlist=$(realpath "$1")
cd "$(dirname "$0")/.."
build=${CHECKS_BUILD:-build/checks}
work=$build/reset_xprop
mkdir -p "$work"
: "${FLOW_HOME:?FLOW_HOME is not set}"
start=$(date +%s)

macros=$(sed -n 's/^MACROS = //p' flow/config.mk)
python3 checks/cell_models.py --platform "$FLOW_HOME/platforms/asap7" --macros $macros --out "$work/cells.v"

iverilog -g2012 -o "$work/bench.vvp" -s reset_xprop_tb \
    checks/reset_xprop_tb.v "$netlist" "$work/cells.v" > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "FAIL: the bench does not compile"
    exit 1
}
timeout 600 vvp -n "$work/bench.vvp" ${2:-} > "$work/run.log" 2>&1 || {
    tail -20 "$work/run.log"
    echo "FAIL: the simulation stopped or timed out"
    exit 1
}
echo "netlist $netlist ${2:-}"
grep -v "^warning: ce_in=1" "$work/run.log" | grep -v "\$finish called" || true
echo "SRAM accesses with unknown address or write enable: $(grep -c '^warning: ce_in=1' "$work/run.log" || true)"
echo "time $(( $(date +%s) - start )) s"
figure=$(sed -n 's/^FIGURE reset_controls_passed //p' "$work/run.log")
if [ -z "$figure" ]; then
    echo "FAIL: no result line"
    exit 1
fi
if [ "${figure%/*}" != "${figure#*/}" ]; then
    echo "FAIL: control outputs unknown or high in reset"
    exit 1
fi
