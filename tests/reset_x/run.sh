#!/bin/bash
# four-state reset simulation: no control output of sbc may be unknown once every reset has acted,
# and CORE_DOWN clears from every power-up state of the clock unit
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/reset_x}
rtl=${2:-$root/rtl}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$root"/tb/models/*.v
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v)
iverilog -g2012 -o "$out/sim" -s sbc_reset_x_tb \
  "$root/tests/reset_x/sbc_reset_x_tb.v" "$rtl"/*.v "${models[@]}" 2>&1 | tee "$out/compile.log"
vvp -n "$out/sim" | tee "$out/run.log"
status=0
grep -q "RESET X PASS" "$out/run.log" || status=1

# power-up states: seed 0 is the stated one, the others are drawn from the seed
iverilog -g2012 -o "$out/power_up" -s sbc_power_up_tb \
  "$root/tests/reset_x/sbc_power_up_tb.v" "$rtl"/*.v "${models[@]}" > "$out/power_up_compile.log" 2>&1
: > "$out/power_up.log"
for case in 0:3.5 0:3.8 0:1.7 1:3.5 2:0.4 3:1.3 4:2.2 5:3.1 6:4.0 7:4.7 8:3.8; do
  vvp -n "$out/power_up" +seed="${case%%:*}" +hclk_offset="${case##*:}" >> "$out/power_up.log"
done
grep -E "^(BENCH FAIL|power_up:)" "$out/power_up.log"
if grep -q "^BENCH FAIL" "$out/power_up.log" || [ "$(grep -c ': PASS$' "$out/power_up.log")" -ne 11 ]; then
  echo "POWER UP FAIL"
  status=1
else
  echo "POWER UP PASS"
fi
exit $status
