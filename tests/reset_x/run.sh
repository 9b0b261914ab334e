#!/bin/bash
# Four-state reset simulation of beam_engine in Icarus. Exits non-zero on failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${1:-$root/tests/reset_x/reset_x_tb.sv}
out=$root/build/verif/reset_x
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

cd "$root"
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl "$bench"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q "^RESET X PASS" "$out/reset_x.log"
