#!/bin/sh
# usage: finish_gds.sh MERGED_GDS DIE_SIDE_UM FINISHED_GDS [BASE_FINISHED_GDS]
# adds the kit's seal ring, the kit's metal fill and the own Activ and GatPoly fill to the merged GDS; a
# metal-only ECO names its base's finished GDS, whose Activ and GatPoly fill it takes unchanged
set -e
merged=$1
die=$2
finished=$3
base=${4:-}
work=$(dirname "$finished")/gds_work
mkdir -p "$work"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
kit_scripts=$KLAYOUT_PATH/tech/scripts

klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" \
  -rd width="$die" -rd height="$die" -rd input="$merged" -rd output="$work/sealed.gds"

# the kit's Activ step does not finish on this die, so it is left out here and done by activ_fill.py
klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" -rd output_file="$work/metal_fill.gds" -rd no_activ "$work/sealed.gds"

if [ -n "$base" ]; then
  [ -f "$base" ] || { echo "finish_gds.sh: no base GDS $base"; exit 1; }
  klayout -n sg13g2 -zz -r "$(dirname "$0")/activ_fill.py" -rd input="$work/metal_fill.gds" -rd output="$finished" -rd base="$base"
else
  klayout -n sg13g2 -zz -r "$(dirname "$0")/activ_fill.py" -rd input="$work/metal_fill.gds" -rd output="$finished"
fi
