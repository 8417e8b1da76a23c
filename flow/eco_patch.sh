#!/usr/bin/env bash
# Corner-spacing and end-of-line repair of a routed ECO database by line-end patches (flow/eco_patch.tcl),
# in passes
#
# A baseline session checks the tiles around the markers; each pass then tries the next candidate patch of
# every marker still open, from the input database with the patches accepted so far, and keeps those
# whose marker is gone with no new marker beside them. The last session writes the database with the
# accepted patches. Markers that no candidate mends stay, and sign-off judges them.
#
# usage: flow/eco_patch.sh DB OUT DIR REPORT MARKER_LIST...
#   DB: the routed database; OUT: the patched database; DIR: work folder (emptied); REPORT: summary;
#   MARKER_LIST: marker lists of flow/eco_markers.py.
set -euo pipefail
db=$1
out=$2
dir=$3
report=$4
shift 4
rm -rf "$dir"
mkdir -p "$dir"
openroad_run=(openroad -no_splash -no_init -threads "$THREADS" -exit flow/eco_patch.tcl)
common=(PATCH_DB="$db" PATCH_MARKERS="$*" PATCH_DIR="$dir" PATCH_OUT="$out")
env "${common[@]}" PATCH_MODE=baseline "${openroad_run[@]}" > "$dir/baseline.log" 2>&1 \
    || { tail -20 "$dir/baseline.log"; echo "ERROR: ECO patch baseline failed"; exit 1; }
grep 'ECO patch' "$dir/baseline.log"
: > "$dir/accepted.txt"
passes=$(( $(wc -w <<< "$PATCH_OVERLAPS") * 2 ))
for pass in $(seq 0 $((passes - 1))); do
    env "${common[@]}" PATCH_MODE=trial PATCH_PASS="$pass" "${openroad_run[@]}" > "$dir/pass_$pass.log" 2>&1 \
        || { tail -20 "$dir/pass_$pass.log"; echo "ERROR: ECO patch pass $pass failed"; exit 1; }
    grep 'ECO patch' "$dir/pass_$pass.log"
    if grep -q 'tries 0 patches' "$dir/pass_$pass.log"; then
        break
    fi
done
env "${common[@]}" PATCH_MODE=final "${openroad_run[@]}" > "$dir/final.log" 2>&1 \
    || { tail -20 "$dir/final.log"; echo "ERROR: ECO patch final session failed"; exit 1; }
grep 'ECO patch' "$dir/final.log"
test -s "$out" || { echo "ERROR: ECO patch wrote no database"; exit 1; }
{
    echo "# ECO line-end patches, written by flow/eco_patch.sh"
    echo "# markers read: $(grep -c . "$dir/markers.txt")"
    echo "# markers skipped: $(grep -c $'\tskipped' "$dir/markers.txt" || true)"
    echo "# markers absent from the baseline check: $(grep -c $'\tabsent' "$dir/markers.txt" || true)"
    echo "# markers in the baseline check of the tiles: $(grep -c . "$dir/baseline.txt" || true)"
    echo "# patches accepted: $(grep -c . "$dir/accepted.txt" || true)"
    echo "# marker, patch (net, layer, box in database units)"
    cat "$dir/accepted.txt"
    echo "# markers without a patch"
    cut -f1 "$dir/accepted.txt" | sort > "$dir/patched_ids.txt"
    grep -v -F -f "$dir/patched_ids.txt" "$dir/markers.txt" || true
} > "$report"
grep '^# ' "$report"
