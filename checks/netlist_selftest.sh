#!/usr/bin/env bash
# The scan shift and reset simulations pass on a netlist and fail on its broken copies
# usage: checks/netlist_selftest.sh NETLIST CHAINFILE
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST CHAINFILE" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
cd "$(dirname "$0")/.."
build=${CHECKS_BUILD:-build/checks}
work=$build/netlist_selftest
rm -rf "$work"
mkdir -p "$work"
cases=tests/cases/checks
passed=0
failed=0

run() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    CHECKS_BUILD=$work/$name "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; }; then
        passed=$((passed + 1))
        echo "PASS $name ($(grep -h '^FIGURE' "$work/$name.log" | tr '\n' ' '))"
    else
        failed=$((failed + 1))
        echo "FAIL $name: exit $status, expected $expect (log $work/$name.log)"
        tail -10 "$work/$name.log"
    fi
}

# broken copies
python3 checks/break_chain.py "$netlist" "$chains" $cases/scan_chain_broken.txt "$work/chain_broken.v" > "$work/break.log" 2>&1 \
    || { echo "FAIL break_chain.py"; cat "$work/break.log"; exit 1; }
python3 checks/cut_reset.py "$netlist" $cases/reset_cut.txt "$work/reset_cut.v" --platform "$FLOW_HOME/platforms/asap7" > "$work/cut.log" 2>&1 \
    || { echo "FAIL cut_reset.py"; cat "$work/cut.log"; exit 1; }

# The four simulations run side by side, each in a build folder of its own, and each writes its verdict
# line to a file that is counted once all have ended.
run scan_shift pass "" checks/scan_shift.sh "$netlist" "$chains" > "$work/scan_shift.result" &
run scan_shift_broken fail "scan_chains_passed 15/16" checks/scan_shift.sh "$work/chain_broken.v" "$chains" \
    > "$work/scan_shift_broken.result" &
run reset_xprop pass "" checks/reset_xprop.sh "$netlist" > "$work/reset_xprop.result" &
run reset_xprop_cut fail "control outputs unknown" checks/reset_xprop.sh "$work/reset_cut.v" > "$work/reset_xprop_cut.result" &
wait
for name in scan_shift scan_shift_broken reset_xprop reset_xprop_cut; do
    if [ ! -s "$work/$name.result" ]; then
        failed=$((failed + 1))
        echo "FAIL $name: no verdict"
        continue
    fi
    cat "$work/$name.result"
    if grep -q '^PASS ' "$work/$name.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
