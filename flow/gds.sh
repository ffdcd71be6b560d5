#!/usr/bin/env bash
# GDS of one level: the routed DEF merged with the cells' layouts by KLayout
set -euo pipefail
level=$1
dir=build/$level
platform=$FLOW_HOME/platforms/asap7

lefs=($platform/lef/asap7_tech_1x_201209.lef
      $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef
      $platform/lef/fakeram7_256x32.lef)
layouts=($platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
if [ "$level" = rop_top ]; then
  lefs+=(build/rop_part/rop_part.lef)
  layouts+=(build/rop_part/6_final.gds)
fi

# KLayout finds the LEFs relative to the DEF's folder.
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $dir/klayout.lyt --lef-files "${lefs[@]}" --reference-dir $dir

# The kit's SRAM abstracts have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def=$dir/6_final.def \
  -rd in_files="${layouts[*]}" -rd seal_file= -rd out_file=$dir/6_final.gds \
  -rd tech_file=$dir/klayout.lyt -rd layer_map= -r $FLOW_HOME/util/def2stream.py
test -s $dir/6_final.gds
