#!/bin/sh
# Streams the final DEF to GDS with KLayout, merging the standard cells' layouts.
# The technology file is a run-time copy of the platform's, given absolute LEF paths,
# since KLayout otherwise looks for the LEFs beside the DEF and drops the vias.
set -eu
mkdir -p "$FINAL_DIR"
lyt=$FINAL_DIR/klayout.lyt
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$lyt" \
  --lef-files "$TECH_LEF" $STD_LEFS $MACRO_LEFS \
  --reference-dir "$(cd "$FINAL_DIR" && pwd)"
klayout -zz -rd design_name="$DESIGN" \
  -rd in_def="$FINAL_DIR/$DESIGN.def" \
  -rd in_files="$GDS_FILES" \
  -rd seal_file="" \
  -rd out_file="$FINAL_DIR/$DESIGN.gds" \
  -rd tech_file="$lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$FINAL_DIR/$DESIGN.gds"
