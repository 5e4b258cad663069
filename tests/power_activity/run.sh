#!/bin/bash
# usage: run.sh [work_dir]; PROBE selects another probe source, RELEASE another reference revision
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-/var/cache/power-activity}
probe=${PROBE:-$here/sbc_power_probe.sv}
release=${RELEASE:-68ceec6}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp

# rows of the probe's table
ports="u_history.u_hist_ram0.write u_history.u_hist_ram0.read u_history.u_hist_ram1.write u_history.u_hist_ram1.read
u_stream.u_obuf_ram0.write u_stream.u_obuf_ram0.read u_stream.u_obuf_ram1.write u_stream.u_obuf_ram1.read
u_scale.u_band_ram0 u_scale.u_band_ram1 u_window.u_coef_ram0 u_window.u_coef_ram1 u_alloc.u_map_ram"
gates="u_clocks.u_window_gate u_clocks.u_transform_gate"
domains="core_root div2_root div4_root link_root hclk_root"
units="u_capture u_history u_window u_transform u_scale u_alloc u_quant u_packer u_stream u_regs u_clocks"

status=0

fail() {
    echo "power_activity: $*: FAIL"
    status=1
}

seconds() {
    date +%s.%N
}

# a missing or unreadable row fails
check() {
    local name=$1 log=$2 expect=$3
    grep -qx "BENCH PASS" "$log" || fail "$name: the workload run did not end with BENCH PASS"
    awk -v name="$name" -v expect="$expect" -v ports="$ports" -v gates="$gates" -v domains="$domains" '
        function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
        function bad(text) { print "power_activity: " name ": " text ": FAIL"; failed = 1 }
        BEGIN {
            split(ports, list, /[ \n]+/); for (i in list) kind[list[i]] = "port"
            split(gates, list, /[ \n]+/); for (i in list) kind[list[i]] = "gate"
            split(domains, list, /[ \n]+/); for (i in list) kind[list[i]] = "domain"
        }
        $1 == "power_activity" && $2 == "window" && number($4) { window = $4 }
        $1 == "power_activity" && $2 == "bring_up" && number($4) { bring_up = $4 }
        ($1 in kind) && kind[$1] == "port" {
            seen[$1]++
            if (NF != 8 || !number($3) || !number($4) || !number($6) || !number($7)) {
                bad($1 " row unreadable")
                next
            }
            if ($3 == 0) bad($1 " has no clock edges")
            if (expect == "enabled" && ($6 != $4 || $7 != 0))
                bad($1 " passes " $6 " edges to the macro for " $4 " enabled edges, " $7 " edges differ")
            if (expect == "every" && ($6 != $3 || $7 != $3 - $4))
                bad($1 " passes " $6 " of " $3 " edges to the macro")
        }
        ($1 in kind) && kind[$1] == "gate" {
            seen[$1]++
            if (NF != 8 || !number($3) || !number($4) || !number($5) || !number($6) || !number($7)) {
                bad($1 " row unreadable")
                next
            }
            if ($3 == 0) bad($1 " has no clock edges")
            if ($5 != $4 || $6 != 0) bad($1 " passes " $5 " edges for " $4 " open edges, " $6 " edges differ")
        }
        ($1 in kind) && kind[$1] == "domain" {
            seen[$1]++
            if (NF != 4 || !number($2) || $2 == 0) bad($1 " has no clock edges")
        }
        END {
            for (row in kind)
                if (seen[row] != 1) bad(row " printed " seen[row] + 0 " times")
            if (window + 0 <= 0) bad("no simulated window")
            if (bring_up + 0 <= 0) bad("no frame pair started")
            exit failed
        }
    ' "$log" || status=1
}

simulate() {
    local name=$1 rtl=$2 expect=$3
    local out=$work/$name
    local start middle end code
    mkdir -p "$out"
    rm -f "$out/run.log"

    # the bench's run selection compiles to one function of about 146,000 lines: 1 minute at -O0, 8 at -O1
    start=$(seconds)
    if ! verilator --binary --timing --timescale 1ns/1ps -j 2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
        -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
        --Mdir "$out/obj" -o sim \
        -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        "$rtl"/*.v "$root"/tb/models/*.v "$root/tb/sbc_tb_model.sv" "$root/tb/sbc_tb.sv" "$probe" \
        > "$out/build.log" 2>&1
    then
        fail "$name: build failed, see $out/build.log"
        return
    fi

    # case files from the root
    middle=$(seconds)
    (cd "$root" && "$out/obj/sim" +verilator+seed+1 +test=workload +period_ns=1) > "$out/run.log" 2>&1
    code=$?
    end=$(seconds)
    [ $code -eq 0 ] || fail "$name: simulation ended with status $code, see $out/run.log"

    echo "$name: $rtl"
    awk '/^power_activity (window|bring_up)/ || table { print } /^power_activity bring_up/ { table = 1 }' "$out/run.log" |
        grep -v '^- '
    printf "build %.0f s, simulation %.2f s\n\n" "$(echo "$middle - $start" | bc)" "$(echo "$end - $middle" | bc)"
    check "$name" "$out/run.log" "$expect"
}

# register bits per unit
registers() {
    local name=$1 rtl=$2
    local out=$work/$name/registers
    local script=""
    rm -rf "$out"
    mkdir -p "$out"
    for unit in $units sbc; do
        module=sbc_${unit#u_}
        [ "$unit" = sbc ] && module=sbc
        script+="design -load source; hierarchy -top $module; proc; flatten; memory; opt_clean; simplemap; "
        script+="tee -q -o $out/$unit.txt stat; "
    done
    if ! yosys -q -l "$out/yosys.log" -p "read_liberty -lib $liberty/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
        $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
        read_verilog -lib $root/tb/models/*.v; read_verilog $rtl/*.v; design -save source; $script" > /dev/null 2>&1
    then
        fail "$name: yosys failed, see $out/yosys.log"
        return
    fi
    printf "%-12s %8s %8s %8s %8s\n" "$name unit" "flops" "latches" "gates" "srams"
    for unit in $units sbc; do
        if [ ! -s "$out/$unit.txt" ]; then
            fail "$name: no register count for $unit"
            continue
        fi
        awk -v unit="$unit" '
            $2 ~ /^\$_(AL|S)?DFF/ { flops += $1 }
            $2 ~ /^\$_DLATCH/ { latches += $1 }
            $2 ~ /^ICG/ { gates += $1 }
            $2 ~ /^fake/ { srams += $1 }
            END { printf "%-12s %8d %8d %8d %8d\n", unit, flops, latches, gates, srams }
        ' "$out/$unit.txt"
    done
    echo
}

# edges at the macros
compare() {
    echo "edges at the sram clock pins"
    printf "%-30s %-10s %8s %8s %8s\n" "sram clock pin" "domain" "release" "current" "ratio"
    awk -v ports="$ports" '
        BEGIN { count = split(ports, list, /[ \n]+/); for (i = 1; i <= count; i++) wanted[list[i]] = 1 }
        FNR == 1 { file++ }
        ($1 in wanted) && NF == 8 { domain[$1] = $2; gated[file, $1] = $6 }
        END {
            for (i = 1; i <= count; i++) {
                row = list[i]
                ratio = (gated[1, row] > 0) ? gated[2, row] / gated[1, row] : 0
                printf "%-30s %-10s %8d %8d %8.4f\n", row, domain[row], gated[1, row], gated[2, row], ratio
            }
        }
    ' "$work/release/run.log" "$work/current/run.log"
    echo
}

# release 1.0 sources
mkdir -p "$work/release/rtl" || exit 1
rm -f "$work"/release/rtl/*.v
files=$(git -C "$root" ls-tree --name-only "$release" rtl/) || fail "no RTL at $release"
for file in $files; do
    git -C "$root" show "$release:$file" > "$work/release/$file" || fail "$release:$file unreadable"
done

# release 1.0 has no leaf gate, so every edge must reach its macro
simulate release "$work/release/rtl" every
simulate current "$root/rtl" enabled
[ -s "$work/release/run.log" ] && [ -s "$work/current/run.log" ] && compare
registers release "$work/release/rtl"
registers current "$root/rtl"

if [ $status -eq 0 ]; then
    echo "power_activity: PASS"
else
    echo "power_activity: FAIL"
fi
exit $status
