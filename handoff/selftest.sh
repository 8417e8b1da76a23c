#!/usr/bin/env bash
# Self-test of the hand-off checks on the small cases in tests/cases/handoff
set -uo pipefail
cases=tests/cases/handoff
out=${HANDOFF_SELFTEST_OUT:-build/handoff/selftest}
mkdir -p "$out"
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command exits with STATUS and prints PATTERN
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name: exit $actual, wanted $status with '$pattern' (log $out/$name.log)"
        failed=$((failed + 1))
    fi
}

views() {
    python3 handoff/check_views.py --netlist "$1" --lef "$2" --liberty "$3" --sdc $cases/sce.sdc \
        --config $cases/sce.toml --outline 10.8 16.2 --obstructed M1 M2 M3 M4 M5 M6 M7 \
        --supplies VDD=POWER=M7 VSS=GROUND=M7 --physical FILLER_ASAP7_75t_L TAPCELL_ASAP7_75t_L
}

timing() {
    env HANDOFF_DIR=handoff HANDOFF_NETLIST=$cases/sce.v HANDOFF_SPEF="$1" MODE_SDC="$2" CORNER_NAME=TT \
        REFERENCE_UNCONSTRAINED=/dev/null PORT_SLACK_OUT="$out/$3_ports.txt" \
        CHECK_OUT="$out/$3.txt" openroad -no_splash -no_init -threads 1 -exit handoff/check_timing.tcl
    local status=$?
    cat "$out/$3.txt" 2>/dev/null
    return $status
}

generate() {
    python3 handoff/sdc.py --source "$1" --mode func --corner tt --arrival "${3:-$cases/arrival.txt}" \
        --database small.odb --output "$out/$2.sdc" && cat "$out/$2.sdc"
}

ports() {
    python3 handoff/port_slack.py --own "$1" --handoff "$2"
}

# views
expect views_agree 0 "^PASS netlist, abstract and 1 timing views agree" views $cases/sce.v $cases/sce.lef $cases/sce.lib
expect views_output_without_arc 1 "^FAIL .*1 ports have no" views $cases/sce.v $cases/sce.lef $cases/sce_no_arc.lib
expect views_wrong_outline 1 "^FAIL LEF outline" views $cases/sce.v $cases/sce_outline.lef $cases/sce.lib
expect views_filler_in_netlist 1 "^FAIL the netlist holds physical cells: FILLER_ASAP7_75t_L" \
    views $cases/sce_filler.v $cases/sce.lef $cases/sce.lib

# netlist, parasitics and constraints
expect timing_clean 0 "worst slack max" timing $cases/sce.spef $cases/sce.sdc timing_clean
expect timing_net_without_parasitics 1 "loaded nets have no parasitics" timing $cases/sce_no_net.spef $cases/sce.sdc timing_no_net
expect timing_output_unconstrained 1 "leaves the timing setup incomplete" timing $cases/sce.spef $cases/sce_no_output_delay.sdc timing_no_output
expect timing_output_shifted 0 "worst slack max" timing $cases/sce.spef $cases/sce_output_shifted.sdc timing_shifted

# port slacks of the hand-off SDC against the mode's own, here the two runs above
expect ports_agree 0 "^PASS port slack against the mode's own SDC: 3 ports" ports "$out/timing_clean_ports.txt" "$out/timing_clean_ports.txt"
expect ports_output_budget_off 1 "^FAIL port slack .* 1 differences .*y setup" ports "$out/timing_clean_ports.txt" "$out/timing_shifted_ports.txt"
expect ports_missing 1 "is timed only with" ports "$out/timing_clean_ports.txt" $cases/port_slack_one_port.txt

# constraints generator
expect sdc_numbers 0 "^set_output_delay -clock clk -max 378.0 \[get_ports y\]" generate $cases/source.sdc source
expect sdc_early_for_min 0 "^set_input_delay -clock clk -min 18.0 \[get_ports {a\[\*\]}\]" generate $cases/source.sdc source_min
expect sdc_mean_only 1 "wanted clock, mean, early, late and reference register" generate $cases/source.sdc source_mean $cases/arrival_mean_only.txt
expect sdc_loop 1 "no rule for: foreach" generate $cases/source_loop.sdc source_loop

if [ $failed -ne 0 ]; then
    echo "$failed self-test cases failed"
    exit 1
fi
echo "every self-test case behaved as expected"
