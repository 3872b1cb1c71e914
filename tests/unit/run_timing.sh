#!/usr/bin/env bash
# Gardner step and slip unit check of fe_timing against
# tests/unit/timing_cases.py. An optional argument names another RTL folder to
# check in place of release 1.1's patched copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-${TIMING_RTL:-$root/rtl}}
if [ ! -f "$rtl_dir/fe_timing.sv" ]; then
  echo "run_timing: no fe_timing.sv in $rtl_dir" >&2
  exit 1
fi
rtl=$(cd "$rtl_dir" && pwd)
out=${TIMING_OUT:-$root/build/unit_timing}
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 "$root/tests/unit/timing_cases.py" "$out"

verilator --binary --timing -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module timing_tb -Mdir "$out/obj" -o timing_tb \
  -DCASE_DIR="\"$out\"" \
  "$rtl/brx_pkg.sv" \
  "$rtl/fe_pkg.sv" \
  "$rtl/fe_timing.sv" \
  "$root/tests/unit/timing_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/timing_tb" | tee "$out/timing_tb.log"
grep -q "^timing_tb: PASS" "$out/timing_tb.log"
