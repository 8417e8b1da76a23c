#!/usr/bin/env bash
# Hold and setup endpoints under the ECO margins, in each mode and corner from a session of its own,
# merged into one list for each check (LIST, and LIST's stem with _setup) with each endpoint's worst
# slack.
#
# Port budgets count from the mean clock arrival of the corner being timed. With several corners loaded
# in one session, an input's budget at FF came from another corner's arrival: in run r09 the ECO's
# three-corner session read the hold of scan_in[10] into its chain's first flop as met, and FF alone
# read -4.9 ps, as sign-off does.
# usage: flow/eco_views.sh LIST  (ECO_IN, ECO_SPEF and KIT_RC pass through to flow/eco_views.tcl)
set -euo pipefail
list=$1
stem=${list%.txt}
status=0
for mode in func shift; do
    pids=()
    for corner in slow typical fast; do
        env CORNERS=$corner MODE=$mode MODE_SDC=constraints/$mode.sdc ECO_VIEW_LIST=${stem}_${mode}_${corner}.txt \
            openroad -no_splash -no_init -threads 2 -exit flow/eco_views.tcl > "${stem}_${mode}_${corner}.log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
done
for mode in func shift; do
    for corner in slow typical fast; do
        grep -v 'STA-1212\|STA-1111\|STA-1140' "${stem}_${mode}_${corner}.log"
        test -s "${stem}_${mode}_${corner}.txt" || { echo "ERROR: no hold list for $mode at $corner"; status=1; }
        test -s "${stem}_${mode}_${corner}_setup.txt" || { echo "ERROR: no setup list for $mode at $corner"; status=1; }
    done
done
[ $status -eq 0 ] || exit 1
{
    echo "# hold endpoints under the ECO margin in func and shift at SS, TT and FF, worst slack each, written by flow/eco_views.sh"
    for mode in func shift; do
        for corner in slow typical fast; do
            grep -v '^#' "${stem}_${mode}_${corner}.txt" || true
        done
    done | sort -k2,2g | awk '!seen[$1]++'
} > "$list"
{
    echo "# setup endpoints under the ECO margin in func and shift at SS, TT and FF, worst slack each, written by flow/eco_views.sh"
    # grep selects nothing where no endpoint misses, which is no error
    { grep -hv '^#' "${stem}"_*_*_setup.txt || true; } | sort -k2,2g | awk '!seen[$1]++'
} > "${stem}_setup.txt"
echo "$(grep -vc '^#' "$list" || true) hold endpoints under the margin in all modes and corners"
echo "$(grep -vc '^#' "${stem}_setup.txt" || true) setup endpoints under the margin in all modes and corners"
