#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus run of the top from an unknown power-up
# ============================================================================

set -euo pipefail

out=build/verify/four_state
rtl_dir=rtl
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        *) echo "usage: $0 [--out DIR] [--rtl DIR]" >&2; exit 2 ;;
    esac
done

kit_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
kit_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
for file in "$kit_cells/primitives.v" "$kit_cells/sky130_fd_sc_hd.v" "$kit_sram" tests/cases/latency/counts.hex; do
    [ -f "$file" ] || { echo "four_state: $file is missing"; echo "FOUR-STATE FAIL"; exit 1; }
done

# design files from design.json, optionally from another RTL folder
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=()
for file in $design; do
    files+=("$rtl_dir/${file#rtl/}")
done

mkdir -p "$out"

# The kit's SRAM model starts unknown and drives X between reads, which the
# bench's own model does not. Icarus needs its memory declared before the
# reads that name it, so a run-time copy moves the declaration up and
# silences the report of every access.
sram=$out/sky130_sram_1kbyte_1rw1r_8x1024_8.v
declaration='reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
grep -q "^ *$declaration" "$kit_sram" || { echo "four_state: no memory declaration in $kit_sram"; echo "FOUR-STATE FAIL"; exit 1; }
sed -e "/^ *$declaration/d" \
    -e "s/^\( *parameter VERBOSE *= *\)1/\10/" \
    -e "/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" \
    "$kit_sram" > "$sram"

start=$(date +%s)
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -DFUNCTIONAL -DUNIT_DELAY= \
    "$kit_cells/primitives.v" "$kit_cells/sky130_fd_sc_hd.v" "$sram" \
    "${files[@]}" tb/four_state_tb.sv > "$out/compile.log" 2>&1 || {
    tail -20 "$out/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }

timeout 3600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
grep -v '^VCD\|^WARNING' "$out/run.log" | tail -25

last=$(grep -v '^\S*: \$finish' "$out/run.log" | grep -v '^$' | tail -1)
if [ "$last" = "FOUR-STATE PASS" ] && ! grep -q '^ERROR' "$out/run.log"; then
    echo "four_state: pass in $seconds s ($out/run.log)"
else
    echo "four_state: FAIL in $seconds s ($out/run.log)"
    exit 1
fi
