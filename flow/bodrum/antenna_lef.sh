#!/usr/bin/env bash
# ============================================================================
# antenna_lef.sh : macro LEF copy with a gate area on every input
# ============================================================================

set -euo pipefail

in=${1:?usage: antenna_lef.sh INPUT_LEF OUTPUT_LEF}
out=${2:?usage: antenna_lef.sh INPUT_LEF OUTPUT_LEF}
mkdir -p "$(dirname "$out")"

# A pin that already states a gate area keeps it.
awk '
    $1 == "PIN" { pin = $2; stated = 0 }
    $1 == "ANTENNAGATEAREA" { stated = 1 }
    { print }
    $1 == "DIRECTION" && $2 == "INPUT" && pin != "" && !stated { print "      ANTENNAGATEAREA 0.06 ;" }
    $1 == "END" && $2 == pin { pin = "" }
' "$in" >"$out.tmp"

inputs=$(grep -c 'DIRECTION INPUT' "$out.tmp" || true)
areas=$(grep -c 'ANTENNAGATEAREA' "$out.tmp" || true)
if [[ $inputs -eq 0 || $inputs -ne $areas ]]; then
    echo "antenna_lef: $areas gate areas for $inputs inputs in $out" >&2
    rm -f "$out.tmp"
    exit 1
fi
mv "$out.tmp" "$out"
echo "antenna_lef: $out written ($inputs inputs)"
