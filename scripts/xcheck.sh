#!/bin/sh
# Four-state reset check of rast_top in Icarus. Extra arguments go to the simulation (+skip_reset shows a failure).
set -eu
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rast_top.json'))['files']))")
iverilog -g2012 -DFUNCTIONAL -o "$out/rast_xcheck" -s rast_xcheck_tb \
  $files tb/rast_xcheck_tb.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
vvp -n "$out/rast_xcheck" "$@" > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q '^XCHECK PASS$' "$out/run.log"
