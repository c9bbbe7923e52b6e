#!/usr/bin/env bash
# ============================================================================
# gds.sh : sector GDS streamed from the final DEF by KLayout
# ============================================================================
set -euo pipefail

build=${1:-build/sector}
platform=$FLOW_HOME/platforms/sky130hd
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# KLayout looks for a .lyt's LEF files from the DEF's folder, and a GDS
# streamed without them loses its vias with a warning only. The copy names
# the LEF files by absolute path.
sed -e "s|<lef-files>.*</lef-files>|<lef-files>$platform/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$platform/lef/sky130_fd_sc_hd_merged.lef</lef-files>|" \
    -e "s|<base-path>.*</base-path>|<base-path>$platform/</base-path>|" \
    "$platform/sky130hd.lyt" > "$build/klayout.lyt"

# The DEF holds no metal fill, so the .lyt's fill suffix maps nothing.
if grep -q "^FILLS" "$build/final.def"; then
    echo "gds: final.def holds metal fill, which this layer map does not place on the kit's fill layers" >&2
    exit 1
fi

klayout -zz -rd design_name=sector -rd in_def="$build/final.def" -rd in_files="$cells" \
    -rd seal_file= -rd out_file="$build/final.gds" -rd tech_file="$build/klayout.lyt" \
    -rd layer_map= -r "$FLOW_HOME/util/def2stream.py"
