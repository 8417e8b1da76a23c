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
# A round that routes a clock net again moves its tree's delays. Before such a round's result is kept,
# both it and DB are extracted (flow/extract.tcl) and timed at SS and FF, one corner a session
# (eco/clock_arrivals.tcl), and the rise arrival, late and early, at every clock sink below the clock
# nets routed so far may move by ECO_CLOCK_SHIFT_LIMIT ps at most (eco/clock_shifts.py); a larger shift
# fails the stage, naming the net, the sink and the shift. Keeping the earlier round instead would leave
# its markers, which fail sign-off's routing check in any case. Rounds that route no clock net are not timed.
#
# usage: eco/kit_reroute.sh DB OUT DIR REPORT
#   DB: the patched database; OUT: the database written; DIR: work folder (emptied); REPORT: summary.
# Environment: ECO_KIT_REROUTE_ROUNDS, ECO_CHECK_STRIPS, REROUTE_BOX, REROUTE_HALO, ROUTE_ITERATIONS,
# PATCH_OVERLAPS, PATCH_TILE, ECO_CLOCK_SHIFT_LIMIT, THREADS, the layer and LEF variables of
# flow/eco_route.tcl, and for the timing FUNC_SDC, the Liberty variables of flow/open.tcl, and KIT_RC and
# EXTRACT_RULES at the kit-update level.
set -euo pipefail
db=$1
out=$2
dir=$3
report=$4
rounds=${ECO_KIT_REROUTE_ROUNDS:?}
strips=${ECO_CHECK_STRIPS:?}
: "${REROUTE_BOX:?}" "${REROUTE_HALO:?}"
limit=${ECO_CLOCK_SHIFT_LIMIT:?}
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

# extract DB TAG: DIR/TAG.spef
extract() {
    local db=$1 tag=$2
    env EXTRACT_DB="$db" EXTRACT_SPEF="$dir/$tag.spef" "${openroad_run[@]}" flow/extract.tcl \
        > "$dir/${tag}_extract.log" 2>&1 \
        || { tail -20 "$dir/${tag}_extract.log"; echo "ERROR: ECO reroute extraction of $tag failed"; exit 1; }
    test -s "$dir/$tag.spef" || { echo "ERROR: ECO reroute: no parasitics of $tag"; exit 1; }
}

# arrivals DB SPEF TAG: DIR/TAG_slow.tsv and DIR/TAG_fast.tsv, below the clock nets routed so far
arrivals() {
    local db=$1 spef=$2 tag=$3
    for corner in slow fast; do
        env ARRIVAL_DB="$db" ARRIVAL_SPEF="$spef" ARRIVAL_NETS="$dir/clock_nets.txt" ARRIVAL_OUT="$dir/${tag}_$corner.tsv" \
            CORNERS=$corner "${openroad_run[@]}" eco/clock_arrivals.tcl > "$dir/${tag}_$corner.log" 2>&1 \
            || { tail -20 "$dir/${tag}_$corner.log"; echo "ERROR: ECO reroute clock timing of $tag at $corner failed"; exit 1; }
        grep 'ECO reroute' "$dir/${tag}_$corner.log"
    done
}

# clock DB TAG: the clock arrivals of DB against those of the clean-up's input
clock() {
    local db=$1 tag=$2
    test -f "$dir/input.spef" || extract "$input" input
    extract "$db" "$tag"
    arrivals "$input" "$dir/input.spef" "${tag}_input"
    arrivals "$db" "$dir/$tag.spef" "$tag"
    python3 eco/clock_shifts.py --limit "$limit" slow "$dir/${tag}_input_slow.tsv" "$dir/${tag}_slow.tsv" \
        fast "$dir/${tag}_input_fast.tsv" "$dir/${tag}_fast.tsv" | tee -a "$dir/rounds.txt" \
        || { echo "ERROR: ECO reroute: clock check of $tag failed, no database kept"; exit 1; }
}

: > "$dir/empty.txt"
: > "$dir/rounds.txt"
: > "$dir/clock_nets.txt"
input=$db
current=$db
clocked=""
best=-1
best_db=""
best_markers=""
for round in $(seq 0 "$rounds"); do
    check "$current" "start_$round" REROUTE_RELEASE="$dir/release_$round.txt" REROUTE_DEF="$dir/route_$round.def" \
        REROUTE_CLOCKS="$dir/clocks_$round.txt"
    left=$(count "$dir/start_${round}_markers.txt")
    echo "ECO reroute: database of round $round has $left confirmed markers" | tee -a "$dir/rounds.txt"
    if [ "$best" -ge 0 ] && [ "$left" -ge "$best" ]; then
        echo "ECO reroute: no fewer than before, no further round" | tee -a "$dir/rounds.txt"
        break
    fi
    if [ -n "$clocked" ]; then
        clock "$current" "clock_$round"
        clocked=""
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
    test -f "$dir/clocks_$round.txt" || { echo "ERROR: ECO reroute: no clock net list for round $round"; exit 1; }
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
    if grep -q '[^[:space:]]' "$dir/clocks_$round.txt"; then
        echo "ECO reroute: round $next routes again the clock nets $(paste -sd ' ' "$dir/clocks_$round.txt")" \
            | tee -a "$dir/rounds.txt"
        sort -u "$dir/clock_nets.txt" "$dir/clocks_$round.txt" -o "$dir/clock_nets.txt"
        clocked=1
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
