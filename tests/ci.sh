#!/usr/bin/env bash
# Continuous-integration checks, each counted as passed or failed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

check() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (log $out/$name.log)"
        tail -20 "$out/$name.log"
    fi
}

# Counts a check that runs in the background, once it has ended.
collect() {
    local name=$1 pid=$2 log=$3
    echo "== $name"
    if wait "$pid"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (log $log)"
    fi
}

verdict() {
    # signoff exits 0 on PARTIAL too, so the verdict line is read as well
    local log=$1
    grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$log" && ! grep -q '^FAIL ' "$log"
}

function_checks() {
    signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants --out "$out/function" > "$out/function.out" 2>&1
    local status=$?
    cat "$out/function.out"
    [ $status -eq 0 ] && verdict "$out/function.out"
}

early_checks() {
    signoff run signoff/sce.toml --early build/flow/results/7_detail_place.odb > "$out/early.out" 2>&1
    local status=$?
    cat "$out/early.out"
    [ $status -eq 0 ] && verdict "$out/early.out"
}

# function checks run beside the flow
function_checks > "$out/function.log" 2>&1 &
function_pid=$!

netlist_checks() {
    local netlist=build/ci/7_detail_place.v
    printf 'read_db build/flow/results/7_detail_place.odb\nwrite_verilog -remove_cells {%s} %s\n' \
        "$PHYSICAL_CELLS" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_splash -no_init -exit "$out/write_netlist.tcl" || return 1
    checks/netlist_selftest.sh "$netlist" build/flow/reports/scan_chains.txt
}

# The physical cells' names come from the flow settings.
PHYSICAL_CELLS=$(make -s --eval='print_physical: ; @echo $(PHYSICAL_CELLS)' print_physical)

# The flow through detailed placement is the longest check: it starts first, once the kit that the
# self-tests read too is built, and the short checks run beside it.
make kit > "$out/kit.log" 2>&1 || { echo "FAIL kit (log $out/kit.log)"; tail -20 "$out/kit.log"; }
make check_flow > "$out/flow.log" 2>&1 &
flow_pid=$!

check model python3 model/sce_model.py --self-test
check gather_latency tb/run_gather_latency.sh
check layout_checks checks/selftest.sh
check eco_checks make eco_selftest
check handoff_checks make handoff_selftest
check marker_repair python3 tests/marker_repair.py --work build/ci/marker_repair

collect flow $flow_pid "$out/flow.log"
check repeat_scan make -s repeat_scan

# the netlist simulations run beside the early sign-off
netlist_checks > "$out/netlist_checks.log" 2>&1 &
netlist_pid=$!
check early early_checks

collect netlist_checks $netlist_pid "$out/netlist_checks.log"
grep -E '^(PASS|FAIL)' "$out/netlist_checks.log" || true

collect function $function_pid "$out/function.log"
grep -E '^(PASS|FAIL|SIGNOFF|figures)' "$out/function.log" || true

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
