#!/usr/bin/env bash
# Routing of an ECO's nets on a routed design, in rounds
#
# Each round (flow/eco_route.tcl) routes its nets with every other wire held as special wiring, and gives
# the held wires back. The router's checks against special wiring leave out corner spacing and
# end-of-line keep-out: run r09b's ECO had 3 markers by the router's count and 119 at sign-off, all
# beside its new wires. So each round's result is checked with every net regular (flow/eco_drc.tcl, the
# block in vertical strips), and the next round routes again the nets that the markers on the round's
# nets name, on both sides, and any net left open. Rounds end when no such marker or open net is left,
# after ECO_ROUTE_ROUNDS rounds, or when a round leaves no fewer than the best before it, whose result is
# then kept. An open net at the end fails the stage; markers left are reported, and sign-off judges them.
#
# usage: flow/eco_route.sh DEF CELLS OUT MARKERS
#   DEF: the ECO's design, its changed nets without wires; CELLS: the added, resized and moved cells;
#   OUT: the routed database; MARKERS: the markers left on routed nets, written at the end.
# Work files are written beside DEF. A repair may change no cell's footprint or connection (in a clean
# build of 7622ac2 the kit-update ECO's repair made five threshold swaps and nothing else): CELLS then
# names no cell, and the stage ends at once, leaves OUT as the repair wrote it and writes MARKERS with no
# marker. CELLS is read for names, not for its size: that build's file held one empty line.
set -euo pipefail
def=$1
cells=$2
out=$3
markers=$4
stem=${def%.def}
rounds=${ECO_ROUTE_ROUNDS:?}
strips=${ECO_CHECK_STRIPS:?}
openroad_run=(openroad -no_splash -no_init -threads "$THREADS" -exit)
test -f "$cells" || { echo "ERROR: ECO route: no cell list $cells"; exit 1; }
if ! grep -q '[^[:space:]]' "$cells"; then
    test -s "$out" || { echo "ERROR: ECO route: no changed cell, and no database $out"; exit 1; }
    echo "# markers that name a net routed in this round, written by flow/eco_route.sh: no changed cell, nothing routed" > "$markers"
    echo "ECO route: no changed cell, nothing to route; $out is kept as it is"
    exit 0
fi
: > "${stem}_release_0.txt"
input=$def
round_cells=$cells
best=-1
best_round=0
for round in $(seq 1 "$rounds"); do
    echo "ECO route: round $round"
    env ROUTE_DEF="$input" ROUTE_CELLS="$round_cells" ROUTE_RELEASE="${stem}_release_$((round - 1)).txt" \
        ROUTE_OUT="$out" ROUTE_OUT_DEF="${stem}_round_$round.def" ROUTE_NETS="${stem}_nets_$round.txt" \
        ROUTE_OPENS="${stem}_opens_$round.txt" ROUTE_DRC="${stem}_router_$round.rpt" \
        "${openroad_run[@]}" flow/eco_route.tcl
    files=()
    for strip in $(seq 0 $((strips - 1))); do
        env DRC_DB="$out" DRC_STRIP="$strip" DRC_STRIPS="$strips" DRC_OUT="${stem}_check_${round}_$strip.rpt" \
            "${openroad_run[@]}" flow/eco_drc.tcl > "${stem}_check_${round}_$strip.log" 2>&1 \
            || { tail -20 "${stem}_check_${round}_$strip.log"; echo "ERROR: ECO check of strip $strip failed"; exit 1; }
        grep 'ECO check' "${stem}_check_${round}_$strip.log"
        test -f "${stem}_check_${round}_$strip.rpt" || { echo "ERROR: no marker file for strip $strip"; exit 1; }
        files+=("${stem}_check_${round}_$strip.rpt")
    done
    python3 flow/eco_markers.py --nets "${stem}_nets_$round.txt" --opens "${stem}_opens_$round.txt" \
        --out "${stem}_markers_$round.txt" --release "${stem}_release_$round.txt" "${files[@]}"
    left=$(grep -vc '^#' "${stem}_markers_$round.txt" || true)
    opens=$(grep -c . "${stem}_opens_$round.txt" || true)
    echo "ECO route: round $round leaves $left markers on its nets and $opens open nets"
    # The result of the best round so far is kept; markers left by an earlier round stand beside its
    # nets, which later rounds route again, so a round's count covers every marker that the ECO left.
    if [ "$best" -lt 0 ] || [ $((left + opens)) -lt "$best" ]; then
        best=$((left + opens))
        best_round=$round
        cp "$out" "${stem}_best.odb"
    else
        echo "ECO route: round $round left no fewer than round $best_round, no further round"
        break
    fi
    if [ "$best" -eq 0 ]; then
        break
    fi
    input=${stem}_round_$round.def
    : > "${stem}_cells_none.txt"
    round_cells=${stem}_cells_none.txt
done
cp "${stem}_best.odb" "$out"
cp "${stem}_markers_$best_round.txt" "$markers"
rm -f "${stem}_best.odb"
echo "ECO route: the result of round $best_round is kept"
if [ -s "${stem}_opens_$best_round.txt" ]; then
    echo "ERROR: ECO route leaves open nets:"
    cat "${stem}_opens_$best_round.txt"
    exit 1
fi
