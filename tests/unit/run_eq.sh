#!/bin/bash
# Builds and runs the equalizer, packer and tap store unit check. An optional
# argument names the RTL folder to check in place of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-${EQ_RTL:-$root/rtl}}
out=${EQ_OUT:-$root/build/eq/unit}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for unit in brx_pkg eq_cmul qam_slicer lms_equalizer decision_packer modem_tap_store brx_sram_1p_256x64; do
  if [ ! -f "$rtl/$unit.sv" ]; then
    echo "run_eq: no $unit.sv in $rtl" >&2
    exit 1
  fi
done

mkdir -p "$out"
verilator --binary --timing --assert -DFUNCTIONAL -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module eq_tb -Mdir "$out/obj" -o eq_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$rtl/brx_pkg.sv" "$rtl/eq_cmul.sv" "$rtl/qam_slicer.sv" "$rtl/lms_equalizer.sv" \
  "$rtl/decision_packer.sv" "$rtl/modem_tap_store.sv" "$rtl/brx_sram_1p_256x64.sv" \
  "$root/tests/unit/eq_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/eq_tb" | tee "$out/eq_tb.log"
grep -q "^EQ UNIT PASS" "$out/eq_tb.log"
