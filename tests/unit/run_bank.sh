#!/usr/bin/env bash
# Bank and FFT unit check against model/bank.py. An optional argument names
# another RTL folder to check in place of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${BANK_OUT:-$root/build/bank/unit}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
python3 "$root/model/bank.py" "$out"

verilator --binary --timing -j 2 \
  -DFUNCTIONAL --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module bank_tb -Mdir "$out/obj" -o bank_tb \
  -I"$out" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$rtl/brx_pkg.sv" \
  "$rtl/brx_sram_2p_256x32.sv" \
  "$rtl/brx_sram_1p_64x64.sv" \
  "$rtl/pfb_bank.sv" \
  "$rtl/fft_sdf_stage.sv" \
  "$rtl/fft_twiddle.sv" \
  "$rtl/fft_real_split.sv" \
  "$rtl/fft32_real.sv" \
  "$root/tests/unit/bank_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/bank_tb" +case="$out"
