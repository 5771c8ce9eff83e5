#!/bin/sh
# ============================================================================
# run_clk_root.sh  Build and run the clock root unit testbench
# ============================================================================
# Uses Verilator directly. CLK_ROOT_RTL may name another clk_root source.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/clk_root}
rtl=${CLK_ROOT_RTL:-$root/rtl/clk_root.sv}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$out"

# LVT cell models, renamed at run time from the kit's RVT views
for group in SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_$group.v" > "$out/cells_$group.v"
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module clk_root_tb --Mdir "$out/obj" -o clk_root_tb \
  "$out"/cells_*.v "$root/rtl/rst_sync.sv" "$rtl" "$root/tests/clk_root_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/clk_root_tb" | tee "$out/run.log"
grep -q "^CLK_ROOT PASS" "$out/run.log"
