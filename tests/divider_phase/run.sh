#!/bin/sh
# usage: run.sh [work_dir] [seed]; CLOCKS_RTL selects another sbc_clocks source
set -e

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:-$repo/build/divider_phase}
seed=${2:-1}
clocks=${CLOCKS_RTL:-$repo/rtl/sbc_clocks.v}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$work"

# the kit cell models give the muxes, delay cells and gates their logic
if ! iverilog -g2012 -o "$work/divider_phase.vvp" \
    "$here/divider_phase_tb.v" \
    "$clocks" \
    "$repo/rtl/sbc_clocks_delay.v" \
    "$repo/rtl/sbc_clock_mux.v" \
    "$repo/rtl/sbc_clock_gate.v" \
    "$repo/rtl/sbc_sync.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$work/compile.log" 2>&1
then
    echo "divider_phase: compile failed, see $work/compile.log: FAIL"
    exit 1
fi

set +e
vvp -n "$work/divider_phase.vvp" +seed="$seed" > "$work/run.log" 2>&1
status=$?
set -e

grep '^divider_phase:' "$work/run.log" || echo "divider_phase: no result line, see $work/run.log: FAIL"
if [ $status -ne 0 ] || ! grep -q '^divider_phase:.*: PASS$' "$work/run.log"; then
    exit 1
fi
