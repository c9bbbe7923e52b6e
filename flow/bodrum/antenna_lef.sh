#!/usr/bin/env bash
# ============================================================================
# antenna_lef.sh : macro LEF copy with antenna areas on its signal pins
# ============================================================================

set -euo pipefail

in=${1:?usage: antenna_lef.sh INPUT_LEF OUTPUT_LEF}
out=${2:?usage: antenna_lef.sh INPUT_LEF OUTPUT_LEF}
mkdir -p "$(dirname "$out")"

# Every input gets a gate area, so that the top's wires into the macro are
# judged. Every output gets the diffusion of a sky130_fd_sc_hd__buf_1, the
# smallest cell that can drive a port, because the driver inside already
# joins the pin on a lower metal when the top's wires are etched. Without
# it, a net between two macros counts as a gate with no diode at all. A pin
# that states its own figures keeps them.
awk '
    $1 == "PIN" { pin = $2; gate = 0; diff = 0 }
    $1 == "ANTENNAGATEAREA" { gate = 1 }
    $1 == "ANTENNADIFFAREA" { diff = 1 }
    { print }
    $1 == "DIRECTION" && $2 == "INPUT"  && pin != "" && !gate { print "      ANTENNAGATEAREA 0.06 ;" }
    $1 == "DIRECTION" && $2 == "OUTPUT" && pin != "" && !diff { print "      ANTENNADIFFAREA 0.3406 ;" }
    $1 == "END" && $2 == pin { pin = "" }
' "$in" >"$out.tmp"

inputs=$(grep -c 'DIRECTION INPUT' "$out.tmp" || true)
outputs=$(grep -c 'DIRECTION OUTPUT' "$out.tmp" || true)
gates=$(grep -c 'ANTENNAGATEAREA' "$out.tmp" || true)
diffs=$(grep -c 'ANTENNADIFFAREA' "$out.tmp" || true)
if [[ $inputs -eq 0 || $inputs -ne $gates || $outputs -ne $diffs ]]; then
    echo "antenna_lef: $gates gate areas for $inputs inputs, $diffs diffusion areas for $outputs outputs in $out" >&2
    rm -f "$out.tmp"
    exit 1
fi
mv "$out.tmp" "$out"
echo "antenna_lef: $out written ($inputs inputs, $outputs outputs)"
