#!/usr/bin/env bash
# ============================================================================
# gds.sh : top-level GDS with the cell, SRAM and sector layouts
# ============================================================================

set -euo pipefail

build=${1:-build/bodrum}
sector_gds=${2:-build/sector/final.gds}
platform=$FLOW_HOME/platforms/sky130hd
macro=sky130_sram_1kbyte_1rw1r_8x1024_8
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/$macro.gds

for file in "$build/final.def" "$cells" "$sram" "$sector_gds"; do
    [[ -f $file ]] || { echo "gds: $file is missing" >&2; exit 1; }
done

# KLayout looks for a .lyt's LEF files from the DEF's folder, and a GDS
# streamed without them loses its vias with a warning only. The copy names
# every LEF by absolute path, the macros by their run-time copies.
lefs=""
for lef in "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" \
           "$build/kit/$macro.lef" "$build/kit/sector.lef"; do
    lefs+="<lef-files>$(realpath "$lef")</lef-files>"
done
sed -e "s|<lef-files>.*</lef-files>|$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$platform/</base-path>|" \
    "$platform/sky130hd.lyt" >"$build/klayout.lyt"

klayout -b -zz -rd design_name=bodrum -rd in_def="$build/final.def" -rd tech_file="$build/klayout.lyt" \
    -rd in_files="$cells $sram $sector_gds" -rd out_file="$build/final.gds" \
    -r "$(dirname "$0")/gds.py"
