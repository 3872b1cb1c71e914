#!/usr/bin/env bash
# Bin selection and front-end unit check against tests/unit/fe_cases.py. An
# optional argument names another RTL folder to check in place of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${FE_OUT:-$root/build/fe/unit}

mkdir -p "$out"
python3 "$root/tests/unit/fe_cases.py" "$out"

verilator --binary --timing -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module fe_tb -Mdir "$out/obj" -o fe_tb \
  -I"$out" -DCASE_DIR="\"$out\"" \
  "$rtl/brx_pkg.sv" \
  "$rtl/brx_rrc_pkg.sv" \
  "$rtl/fe_pkg.sv" \
  "$rtl/bin_select.sv" \
  "$rtl/fe_rrc.sv" \
  "$rtl/fe_context.sv" \
  "$rtl/fe_farrow.sv" \
  "$rtl/fe_nco.sv" \
  "$rtl/fe_timing.sv" \
  "$rtl/chan_frontend.sv" \
  "$root/tests/unit/fe_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/fe_tb"
