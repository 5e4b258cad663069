#!/bin/bash
# usage: run.sh BUILD_FOLDER DATABASE.odb, or run.sh BUILD_FOLDER NETLIST.v for a netlist already written
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
if [ $# -ne 2 ]; then
    echo "usage: $0 BUILD_FOLDER DATABASE.odb|NETLIST.v"
    exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
source=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
jobs=${SCAN_SHIFT_JOBS:-8}
started=$(date +%s)

fail() {
    echo "$1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

elapsed() {
    echo "$(( $(date +%s) - started )) s"
}

for tool in openroad verilator iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$source" ] || fail "$2 does not exist"
rm -rf "$out/obj" "$out"/record_*.txt "$out"/chains.json "$out"/shift_cell_check.*

# netlist
case $source in
    *.odb)
        netlist=$out/netlist.v
        printf 'read_db %s\nwrite_verilog %s\n' "$source" "$netlist" > "$out/write_netlist.tcl"
        openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
            || fail "write_verilog failed, see $out/write_netlist.log"
        ;;
    *.v)
        netlist=$source
        ;;
    *)
        fail "$2 is neither a database (.odb) nor a netlist (.v)"
        ;;
esac
echo "netlist $netlist written after $(elapsed)"

# chains from scan_in to scan_out
python3 "$here/scan_chains.py" trace "$netlist" "$out" --macros "$repo"/tb/models/*.v 2>&1 | tee "$out/trace.log" \
    || fail "the netlist could not be read, see $out/trace.log"
cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$out/chains.json") \
    || fail "no shift length in $out/chains.json"

# the flip-flops, latches and clock gates are simulated with shift models,
# first checked against the platform's models with four-state values
iverilog -g2012 -o "$out/shift_cell_check.vvp" -s shift_cell_check "$out/shift_cell_check.v" "$out/shift_cells.v" \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$out/shift_cell_check.log" 2>&1 \
    && vvp -n "$out/shift_cell_check.vvp" >> "$out/shift_cell_check.log" 2>&1 \
    || fail "the shift models could not be checked, see $out/shift_cell_check.log"
grep '^shift models' "$out/shift_cell_check.log"
grep -q '^shift models: [1-9][0-9]* cells, [1-9][0-9]* comparisons, 0 mismatches' "$out/shift_cell_check.log" \
    || fail "the shift models differ from the platform's models, see $out/shift_cell_check.log"

# the platform's models name the regular threshold cells only, so the low and
# super-low threshold cells take them, with the same function
verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --x-assign unique --x-initial unique --top-module scan_shift_tb -GCYCLES="$cycles" \
    -j "$jobs" -Mdir "$out/obj" -o scan_shift \
    "$here/scan_shift_tb.v" "$out/shift_cells.v" "$out/sim_netlist.v" "$repo"/tb/models/*.v \
    "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/empty.v \
    > "$out/compile.log" 2>&1 || fail "verilator failed, see $out/compile.log"
echo "simulation built after $(elapsed)"

# two runs from different random initial states, so that a bit that
# depends on the initial state shows as unknown
runs=()
for seed in 1 2; do
    timeout 600 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+$seed \
        +pattern="$out/pattern.txt" +record="$out/record_$seed.txt" > "$out/sim_$seed.log" 2>&1 &
    runs+=($!)
done
for run in "${runs[@]}"; do
    wait "$run" || fail "simulation failed, see $out/sim_1.log and $out/sim_2.log"
done
echo "shifted $cycles cycles after $(elapsed)"

python3 "$here/scan_chains.py" check "$out" "$out/record_1.txt" "$out/record_2.txt" | tee "$out/result.log"
status=${PIPESTATUS[0]}
echo "run time $(elapsed)"
exit "$status"
