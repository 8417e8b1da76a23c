#!/usr/bin/env bash
# Each project check fails on its bad input, and passes on the good one
set -uo pipefail
cd "$(dirname "$0")/.."

work=${CHECKS_BUILD:-build/checks}/selftest
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cases=tests/cases/checks
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

report() {
    local verdict=$1 name=$2
    if [ "$verdict" = ok ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (log $work/$name.log)"
        tail -15 "$work/$name.log"
    fi
}

# expect_fail NAME PATTERN COMMAND...: the command exits nonzero and prints PATTERN
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
        report ok "$name"
    else
        echo "exit status $status, expected nonzero with '$pattern'" >> "$work/$name.log"
        report bad "$name"
    fi
}

expect_pass() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        report ok "$name"
    else
        report bad "$name"
    fi
}

# cases as committed
python3 $cases/make_layout_cases.py "$work/cases" || { echo "FAIL make_layout_cases.py"; failed=$((failed + 1)); }
for file in "$work"/cases/*; do
    cmp -s "$file" "$cases/$(basename "$file")" || { echo "FAIL $cases/$(basename "$file") differs from its generator"; failed=$((failed + 1)); }
done

# kit views and databases of the cases
python3 flow/kit.py "$platform/lib/NLDM" "$work/kit" \
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
libs="$work/kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib $work/kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib $work/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
for design in layout layout_slvt layout_square; do
    PLATFORM_DIR=$platform CASE_DEF=$cases/$design.def CASE_ODB=$work/$design.odb \
        openroad -no_splash -no_init -threads 1 -exit $cases/layout_database.tcl > "$work/$design.database.log" 2>&1 \
        || { echo "FAIL database of $design"; failed=$((failed + 1)); }
done

# parasitics of the good case, whole and with the net between the AOI22 and the inverter left out
PLATFORM_DIR=$platform CASE_LIBS="$libs" CASE_ODB=$work/layout.odb CASE_SPEF=$work/layout.spef \
    openroad -no_splash -no_init -threads 1 -exit $cases/layout_spef.tcl > "$work/layout.spef.log" 2>&1 \
    || { echo "FAIL parasitics of layout"; failed=$((failed + 1)); }
awk '/^\*D_NET sum /{skip = 1} !skip {print} /^\*END/{skip = 0}' "$work/layout.spef" > "$work/layout_partial.spef"

# figures CHECK OPTIONS...: options given here yield to the case's own
figures() {
    local check=$1
    shift
    openroad -python -no_splash -threads 4 -exit checks/layout_figures.py "$check" \
        --libs $libs --rc "$platform/setRC.tcl" --work "$work/figures" --sdc $cases/layout.sdc \
        --synth-report $cases/layout_synth.txt "$@"
}

# layout figures
expect_pass layout_good figures all --odb "$work/layout.odb"
expect_fail layout_slvt "FAIL slvt: SLVT share" figures slvt --odb "$work/layout_slvt.odb"
expect_fail layout_outline "FAIL floorplan: outline is" \
    figures floorplan --odb "$work/layout_square.odb" --synth-report $cases/layout_square_synth.txt
expect_fail layout_utilization "FAIL floorplan: starting utilization" \
    figures floorplan --odb "$work/layout.odb" --synth-report $cases/layout_synth_low.txt
expect_fail layout_no_synthesis_report "FAIL floorplan: cannot run" \
    figures floorplan --odb "$work/layout.odb" --synth-report "$work/missing.txt"
expect_fail layout_not_a_database "FAIL input" figures banned --odb $cases/layout.def
expect_fail layout_no_liberty "FAIL banned: cannot run: cells without Liberty" \
    figures banned --odb "$work/layout.odb" --libs "$work/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
expect_fail layout_penalty "FAIL penalty: 1 endpoints have less setup slack" \
    figures penalty --odb "$work/layout.odb" --sdc $cases/layout_tight.sdc
for line in "endpoints_negative_before_penalty 0" "path_endpoints_short 1" "trial_endpoints_short 1"; do
    grep -q "FIGURE $line\$" "$work/layout_penalty.log" \
        || { echo "FAIL layout_penalty does not give $line"; failed=$((failed + 1)); }
done
expect_pass layout_spef figures penalty --odb "$work/layout.odb" --spef "$work/layout.spef"
expect_fail layout_partial_spef "FAIL penalty: cannot run: 1 drivers on the paths have no parasitics" \
    figures penalty --odb "$work/layout.odb" --spef "$work/layout_partial.spef"
expect_fail layout_no_spef "FAIL penalty: cannot run: SPEF" \
    figures penalty --odb "$work/layout.odb" --spef "$work/missing.spef"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
