#!/usr/bin/env bash
# Streams a routed DEF to GDS with the platform's cell layouts: stream_gds.sh DESIGN DEF OUT.gds "LEFS" "GDS FILES"
# The SRAM views have no layout, so their cells stay empty by name; any other empty cell is an error.
set -euo pipefail
design=$1 def=$2 out=$3 lefs=$4 gds=$5
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$def")
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --lef-files "$platform/lef/asap7_tech_1x_201209.lef" $lefs --reference-dir "$work"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="$gds" \
  -rd seal_file= -rd out_file="$out" -rd tech_file="$work/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"
