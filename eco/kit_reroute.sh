#!/usr/bin/env bash
# Clean-up of the routing markers that a post-route ECO leaves after its line-end patches, in rounds: the
# frozen flow's stage 10_reroute and the kit-update ECO's eco_2_reroute
#
# Run r20 left 16 markers at five places after the patches (flow/eco_patch.sh): end-of-line keep-out and
# spacing between two nets on M2 to M5, and one corner spacing on M4. At each place the patch had made a
# new marker with a third wire. Each round here:
#   1. checks the database: the strips of flow/eco_drc.tcl, each marker confirmed by a check centred on it
#      (eco/kit_reroute.tcl), since the checker also reports markers at its tiles' edges that are not there;
#   2. routes again every signal net near a confirmed marker (flow/eco_route.tcl, every other wire held);
#   3. checks the result in strips and gives the markers on the round's nets to the line-end patches.
# Rounds end when no confirmed marker is left, after ECO_KIT_REROUTE_ROUNDS rounds, or when a round leaves
# no fewer markers than the database it started from, or when no signal net is named by or near a
# confirmed marker; the database with the fewest is kept. A round that
# leaves an open net ends the rounds too, and its result is not kept. Markers left are reported, and
# sign-off judges them.
#
# usage: eco/kit_reroute.sh DB OUT DIR REPORT
#   DB: the patched database; OUT: the database written; DIR: work folder (emptied); REPORT: summary.
# Environment: ECO_KIT_REROUTE_ROUNDS, ECO_CHECK_STRIPS, REROUTE_BOX, REROUTE_HALO, ROUTE_ITERATIONS,
# PATCH_OVERLAPS, PATCH_TILE, THREADS, and the layer and LEF variables of flow/eco_route.tcl.
set -euo pipefail
db=$1
out=$2
dir=$3
report=$4
rounds=${ECO_KIT_REROUTE_ROUNDS:?}
strips=${ECO_CHECK_STRIPS:?}
: "${REROUTE_BOX:?}" "${REROUTE_HALO:?}"
openroad_run=(openroad -no_splash -no_init -threads "$THREADS" -exit)
rm -rf "$dir"
mkdir -p "$dir"

# strips DB TAG: the marker files of the strips of flow/eco_drc.tcl, listed in the array "files"
strips() {
    local db=$1 tag=$2
    files=()
    for strip in $(seq 0 $((strips - 1))); do
        local stem=$dir/${tag}_strip_$strip
        env DRC_DB="$db" DRC_STRIP="$strip" DRC_STRIPS="$strips" DRC_OUT="$stem.rpt" \
            "${openroad_run[@]}" flow/eco_drc.tcl > "$stem.log" 2>&1 \
            || { tail -20 "$stem.log"; echo "ERROR: ECO reroute check of strip $strip failed"; exit 1; }
        test -f "$stem.rpt" || { echo "ERROR: no marker file for strip $strip"; exit 1; }
        files+=("$stem.rpt")
    done
}

# check DB TAG VAR=VALUE...: the strips, and their markers confirmed into DIR/TAG_markers.txt; the
# variables go to eco/kit_reroute.tcl (a routing round's release list and DEF).
check() {
    local db=$1 tag=$2
    shift 2
    strips "$db" "$tag"
    env REROUTE_DB="$db" REROUTE_CHECKS="${files[*]}" REROUTE_DIR="$dir/${tag}_confirm" \
        REROUTE_MARKERS="$dir/${tag}_markers.txt" "$@" "${openroad_run[@]}" eco/kit_reroute.tcl \
        > "$dir/${tag}_confirm.log" 2>&1 \
        || { tail -20 "$dir/${tag}_confirm.log"; echo "ERROR: ECO reroute confirmation failed"; exit 1; }
    grep 'ECO reroute' "$dir/${tag}_confirm.log"
    test -f "$dir/${tag}_markers.txt" || { echo "ERROR: no confirmed marker list for $tag"; exit 1; }
}

count() {
    grep -vc '^#' "$1" || true
}

: > "$dir/empty.txt"
: > "$dir/rounds.txt"
current=$db
best=-1
best_db=""
best_markers=""
for round in $(seq 0 "$rounds"); do
    check "$current" "start_$round" REROUTE_RELEASE="$dir/release_$round.txt" REROUTE_DEF="$dir/route_$round.def"
    left=$(count "$dir/start_${round}_markers.txt")
    echo "ECO reroute: database of round $round has $left confirmed markers" | tee -a "$dir/rounds.txt"
    if [ "$best" -ge 0 ] && [ "$left" -ge "$best" ]; then
        echo "ECO reroute: no fewer than before, no further round" | tee -a "$dir/rounds.txt"
        break
    fi
    best=$left
    best_db=$current
    best_markers=$dir/start_${round}_markers.txt
    if [ "$left" -eq 0 ] || [ "$round" -eq "$rounds" ]; then
        break
    fi
    # Confirmed markers that name no signal net and have none near them leave nothing to route.
    test -f "$dir/release_$round.txt" || { echo "ERROR: ECO reroute: no release list for round $round"; exit 1; }
    if ! grep -q '[^[:space:]]' "$dir/release_$round.txt"; then
        echo "ECO reroute: no signal net at the confirmed markers, no further round" | tee -a "$dir/rounds.txt"
        break
    fi
    next=$((round + 1))
    env ROUTE_DEF="$dir/route_$round.def" ROUTE_CELLS="$dir/empty.txt" ROUTE_RELEASE="$dir/release_$round.txt" \
        ROUTE_OUT="$dir/routed_$next.odb" ROUTE_OUT_DEF="$dir/routed_$next.def" ROUTE_NETS="$dir/nets_$next.txt" \
        ROUTE_OPENS="$dir/opens_$next.txt" ROUTE_DRC="$dir/router_$next.rpt" \
        "${openroad_run[@]}" flow/eco_route.tcl > "$dir/route_$next.log" 2>&1 \
        || { tail -20 "$dir/route_$next.log"; echo "ERROR: ECO reroute routing of round $next failed"; exit 1; }
    grep 'ECO route:' "$dir/route_$next.log" | tee -a "$dir/rounds.txt"
    if [ -s "$dir/opens_$next.txt" ]; then
        echo "ECO reroute: round $next leaves open nets, its result is not kept" | tee -a "$dir/rounds.txt"
        break
    fi
    # The markers on the round's nets go to the line-end patches, whose own check of the tiles around
    # them drops those that it does not find; the next round's check confirms what is left.
    strips "$dir/routed_$next.odb" "routed_$next"
    python3 flow/eco_markers.py --nets "$dir/nets_$next.txt" --opens "$dir/opens_$next.txt" \
        --out "$dir/routed_${next}_markers.txt" --release "$dir/routed_${next}_named.txt" "${files[@]}" \
        | tee -a "$dir/rounds.txt"
    routed_left=$(count "$dir/routed_${next}_markers.txt")
    if [ "$routed_left" -gt 0 ]; then
        flow/eco_patch.sh "$dir/routed_$next.odb" "$dir/patched_$next.odb" "$dir/patch_$next" \
            "$dir/patch_$next.txt" "$dir/routed_${next}_markers.txt"
        grep '^# patches accepted' "$dir/patch_$next.txt" | sed "s/^# /ECO reroute: round $next, /" | tee -a "$dir/rounds.txt"
        current=$dir/patched_$next.odb
    else
        current=$dir/routed_$next.odb
    fi
done
cp "$best_db" "$out"
{
    echo "# Clean-up of the routing markers that the ECO's patches left, written by eco/kit_reroute.sh"
    echo "# database kept: $best_db"
    echo "# confirmed markers left: $best"
    sed 's/^/# /' "$dir/rounds.txt"
    echo "# markers left"
    grep -v '^#' "$best_markers" || true
} > "$report"
grep '^# ' "$report"
