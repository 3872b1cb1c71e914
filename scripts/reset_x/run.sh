#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus, or with "bad" of a copy that lacks one reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/reset_x
out=${RESET_X_OUT:-$root/build/checks/reset_x}
rtl=$root/rtl
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
: "${FLOW_HOME:?FLOW_HOME is not set}"

for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "RESET_X FAIL $tool is not on PATH"; exit 1; }
done

case ${1:-good} in
  good) ;;
  bad)
    # s_axi_bvalid without its reset: with bready low it holds X forever
    out=$out/bad
    rm -rf "$out/rtl"
    mkdir -p "$out"
    cp -r "$root/rtl" "$out/rtl"
    sed -i '/^      s_axi_bvalid <= 1.b0;$/d' "$out/rtl/axi_lite_port.sv"
    removed=$(diff "$root/rtl/axi_lite_port.sv" "$out/rtl/axi_lite_port.sv" | grep -c '^<' || true)
    if [ "$removed" != 1 ]; then
      echo "RESET_X FAIL the bad copy removed $removed lines, 1 expected"
      exit 1
    fi
    rtl=$out/rtl
    ;;
  *)
    echo "usage: $0 [good|bad]"
    exit 1
    ;;
esac

mkdir -p "$out"
start=$SECONDS

# RTL to Verilog that Icarus can elaborate
CHECK_ROOT=$root RTL_DIR=$rtl OUT_FILE=$out/brx_slice_elab.v \
  timeout 600 yosys -q -l "$out/elaborate.log" -c "$here/elaborate.tcl" > /dev/null || {
  echo "RESET_X FAIL elaboration, see $out/elaborate.log"
  exit 1
}

timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s reset_x_tb \
  "$here/reset_x_tb.sv" "$here/cells.v" "$out/brx_slice_elab.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "RESET_X FAIL compilation, see $out/compile.log"
  exit 1
}

status=0
timeout 900 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || status=$?
grep '^RESET_X' "$out/run.log" || true
echo "reset_x took $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "RESET_X FAIL simulation ended with status $status, see $out/run.log"
  exit 1
fi
if grep -q '^RESET_X FAIL\|^RESET_X X' "$out/run.log" || ! grep -qx 'RESET_X PASS' "$out/run.log"; then
  exit 1
fi
