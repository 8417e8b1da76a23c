#!/usr/bin/env bash
# Streams the final DEF of sce to GDS with the kit's cell layouts
set -euo pipefail
def=$1
gds=$2
objects=${OBJECTS:?}
mkdir -p "$objects"

# run-time technology file, with LEF paths relative to the DEF's folder
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$objects/klayout.lyt" \
  --lef-files $TECH_LEF $CELL_LEFS $MACRO_LEFS \
  --reference-dir "$(dirname "$def")"

# The SRAM macros have no layout in the kit: their cells stay empty.
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz -rd design_name="$DESIGN" -rd in_def="$def" \
  -rd in_files="$PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file="$gds" -rd tech_file="$objects/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$gds"
