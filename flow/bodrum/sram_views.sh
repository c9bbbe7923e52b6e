#!/usr/bin/env bash
# ============================================================================
# sram_views.sh : run-time SRAM views for the top-level flow
# ============================================================================

set -euo pipefail

macro=sky130_sram_1kbyte_1rw1r_8x1024_8
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros
out=${1:?usage: sram_views.sh OUTPUT_DIR}
mkdir -p "$out"

# Liberty without the pin slew limit
# The 0.04 ns limit on the address and mask pins is met by no cell, and it
# stops repair_design at the slow corner. The SDC's design-wide limit holds
# these pins instead, and sign-off lists them as macro-pin exceptions.
sed -e '/max_transition *: *0\.04 *;/d' "$kit/lib/${macro}_TT_1p8V_25C.lib" >"$out/$macro.lib"
if grep -q 'max_transition *: *0\.04' "$out/$macro.lib"; then
    echo "sram_views: slew limit still present in $out/$macro.lib" >&2
    exit 1
fi

# LEF with a gate area on every input and no diffusion on its outputs
# The kit's LEF has no antenna figures, so nets into the macro would pass
# the router's antenna check while breaking the rule in the GDS.
"$(dirname "$0")/antenna_lef.sh" "$kit/lef/$macro.lef" "$out/$macro.lef"
echo "sram_views: $out/$macro.lib and $out/$macro.lef written"
