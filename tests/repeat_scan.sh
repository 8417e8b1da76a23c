#!/usr/bin/env bash
# The scan stitching stage repeats: flow/scan_stitch.py run again on the build's placed database under two
# other string-hash seeds must write the build's own 6_scan_chains.odb byte for byte. Until 649234c it did
# not: seeds 1 and 2 gave two different databases, and each build a new routed layout.
# usage: tests/repeat_scan.sh WORK  (run by make, which exports RESULTS and the kit settings)
set -euo pipefail
work=$1
built=$RESULTS/6_scan_chains.odb
for file in "$RESULTS/6_global_place.odb" "$built"; do
    test -f "$file" || { echo "FAIL repeat_scan: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
want=$(md5sum < "$built")
status=0
for seed in 1 2; do
    out=$work/seed_$seed
    mkdir -p "$out"
    ln -s "$(realpath "$RESULTS/6_global_place.odb")" "$out/6_global_place.odb"
    env RESULTS="$out" REPORTS="$out" PYTHONHASHSEED=$seed \
        openroad -python -no_splash -threads 1 -exit flow/scan_stitch.py 6_global_place.odb 6_scan_chains.odb \
        > "$out/log" 2>&1 || { tail -5 "$out/log"; echo "FAIL repeat_scan: scan_stitch.py failed under seed $seed"; exit 1; }
    test -f "$out/6_scan_chains.odb" || { echo "FAIL repeat_scan: no database under seed $seed"; exit 1; }
    if [ "$(md5sum < "$out/6_scan_chains.odb")" = "$want" ]; then
        echo "PASS repeat_scan: seed $seed writes the build's 6_scan_chains.odb"
    else
        echo "FAIL repeat_scan: seed $seed writes another database than the build's 6_scan_chains.odb"
        status=1
    fi
done
exit $status
