#!/bin/sh
# ============================================================================
# gds.sh : stream the final DEF to GDS with KLayout
# ============================================================================
set -eu

build=${MRT_BUILD_DIR:-build/mrt}
platform=${MRT_PLATFORM_DIR:-build/platform/asap7}
python=${PYTHON_EXE:-python3}

# Tech file
# The LEF paths in the tech file count from the DEF's folder, so the file is
# written beside the DEF and names the LEFs relative to it.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavor in L SL R; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram7_256x32.lef"
for file in $lefs; do
  test -f "$file" || { echo "error: $file is missing" >&2; exit 1; }
done
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template      "$platform/KLayout/asap7.lyt" \
  --output        "$build/klayout.lyt" \
  --lef-files     $lefs \
  --reference-dir "$build"

# Stream
# The SRAM macros are abstract and have no layout, so their cells stay empty.
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz \
  -rd design_name=mrt \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$cells" \
  -rd seal_file= \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
