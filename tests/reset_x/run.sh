#!/bin/bash
# four-state reset simulation: no control output of sbc may be unknown once every reset has acted
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/reset_x}
rtl=${2:-$root/rtl}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -o "$out/sim" -s sbc_reset_x_tb \
  "$root/tests/reset_x/sbc_reset_x_tb.v" "$rtl"/*.v "$root"/tb/models/*.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v 2>&1 | tee "$out/compile.log"
vvp -n "$out/sim" | tee "$out/run.log"
grep -q "RESET X PASS" "$out/run.log"
