#!/usr/bin/env bash
# Streams the final DEF with the kit's cell layouts into one GDS. The SRAMs
# have abstracts only, so their cells stay empty, as in a stock block.
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
lefs+=" $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef"

# The technology file names its LEF files relative to the DEF, so the run
# gets a copy with absolute paths.
files=""
for lef in $lefs; do files+="<lef-files>$lef</lef-files>"; done
sed -e "s|<lef-files>.*</lef-files>|$files|" $platform/KLayout/asap7.lyt > $build/klayout.lyt

gds=""
for vt in L R SL; do gds+=" $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"; done
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=calpe_mpt -rd in_def=$build/final.def -rd in_files="${gds# }" \
  -rd seal_file="" -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
