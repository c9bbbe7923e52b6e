#!/usr/bin/env bash
# ============================================================================
# antenna_lef.sh : macro LEF copy with a gate area on every signal input
# ============================================================================

set -euo pipefail

in=${1:?usage: antenna_lef.sh INPUT_LEF OUTPUT_LEF}
out=${2:?usage: antenna_lef.sh INPUT_LEF OUTPUT_LEF}
mkdir -p "$(dirname "$out")"

# Every input gets a gate area of 0.06 um2, so that the top's wires into the
# macro are judged against a gate. Outputs get no diffusion area: a driver
# protects a wire only from the metal layer that joins it to the wire, and
# inside the macro that can be a layer above the pin's own (the sector
# routes up to met4, its pins are on met2 and met3). A LEF diffusion area
# holds on every layer, so it would pass top wires that the driver does not
# yet protect when they are etched. The top's wire from an output pin is
# therefore judged with the gates that it reaches alone, and repair.tcl
# puts a buffer beside every macro pin whose net reaches far. A pin that
# states its own figures keeps them.
awk '
    $1 == "PIN" { pin = $2; gate = 0 }
    $1 == "ANTENNAGATEAREA" { gate = 1 }
    { print }
    $1 == "DIRECTION" && $2 == "INPUT" && pin != "" && !gate { print "      ANTENNAGATEAREA 0.06 ;" }
    $1 == "END" && $2 == pin { pin = "" }
' "$in" >"$out.tmp"

inputs=$(grep -c 'DIRECTION INPUT' "$out.tmp" || true)
gates=$(grep -c 'ANTENNAGATEAREA' "$out.tmp" || true)
diffs=$(grep -c 'ANTENNADIFFAREA' "$in" || true)
if [[ $inputs -eq 0 || $inputs -ne $gates ]]; then
    echo "antenna_lef: $gates gate areas for $inputs inputs in $out" >&2
    rm -f "$out.tmp"
    exit 1
fi
mv "$out.tmp" "$out"
echo "antenna_lef: $out written ($inputs inputs with a gate area, $diffs diffusion areas of the source kept)"
