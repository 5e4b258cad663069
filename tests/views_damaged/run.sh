#!/bin/bash
# the views' read-back must fail on damaged views: a copy of the built views with one LEF pin renamed, one GDS pin
# label moved off its pin, the setup checks of the func SS model made 20 ps larger, the clock-to-output tables of
# m_axis_tdata[9] in the func FF model made 5 ps smaller, the port-to-port arc from link_rst_n to m_axis_tvalid in the
# func SS model made 5 ps larger, the func FF early view given the func SS early view's delays (a fast view with the
# slow delays, which hides hold misses at a top), the func SS SDC with adc_valid's setup budget 300 ps larger and the
# func FF SDC with link_clk's period 200 ps shorter; passes only if scripts/check_views.py fails on each of the eight,
# and on nothing else
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$root/build/sbc/views}
layout=${2:-$root/build/sbc/final.odb}
out=${3:-$root/build/views_damaged}
rm -rf "$out"
mkdir -p "$out"
cp -r "$views" "$out/views"
cd "$root"

# lef: adc_valid renamed
sed -i 's/^  PIN adc_valid$/  PIN adc_valid_damaged/; s/^  END adc_valid$/  END adc_valid_damaged/' "$out/views/sbc.lef"
grep -q 'PIN adc_valid_damaged' "$out/views/sbc.lef"

# gds: the labels of adc_valid moved 20 um into the block
python3 - "$out/views/sbc.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text() and shape.text_string == "adc_valid":
            shape.text = shape.text.moved(db.Vector(round(20 / layout.dbu), 0))
            moved += 1
if not moved:
    sys.exit("adc_valid has no label")
layout.write(sys.argv[1])
PY

# liberty: every setup check of the func SS model 20 ps larger
python3 - "$out/views/sbc_func_ss.lib" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
kind = None
changed = 0
for index, line in enumerate(lines):
    found = re.search(r"timing_type : (\w+);", line)
    if found:
        kind = found.group(1)
    value = re.match(r'^(\s*)values\("([-0-9.eE+]+)"\);', line)
    if value and kind and kind.startswith("setup_"):
        lines[index] = f'{value.group(1)}values("{float(value.group(2)) + 20:.5f}");'
        changed += 1
if not changed:
    sys.exit("no setup check in the model")
open(sys.argv[1], "w").write("\n".join(lines))
PY

# liberty: the clock-to-output tables of m_axis_tdata[9] in the func FF model 5 ps earlier
python3 - "$out/views/sbc_func_ff.lib" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
pin = kind = table = None
changed = 0
for index, line in enumerate(lines):
    found = re.match(r'\s*pin\("(.*)"\)', line)
    if found:
        pin = found.group(1)
    found = re.search(r"timing_type : (\w+);", line)
    if found:
        kind = found.group(1)
    found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
    if found:
        table = found.group(1)
    value = re.match(r'^(\s*)values\("(.*)"\);', line)
    if value and pin == "m_axis_tdata[9]" and kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
        moved = ",".join(f"{float(number) - 5:.5f}" for number in value.group(2).split(","))
        lines[index] = f'{value.group(1)}values("{moved}");'
        changed += 1
if changed != 2:
    sys.exit(f"{changed} clock-to-output tables of m_axis_tdata[9] found, 2 expected")
open(sys.argv[1], "w").write("\n".join(lines))
PY

# liberty: the delay tables of the port-to-port arc from link_rst_n to m_axis_tvalid in the func SS model 5 ps later
python3 - "$out/views/sbc_func_ss.lib" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
pin = related = kind = table = None
changed = 0
for index, line in enumerate(lines):
    found = re.match(r'\s*pin\("(.*)"\)', line)
    if found:
        pin = found.group(1)
    found = re.search(r'related_pin : "(.*)";', line)
    if found:
        related = found.group(1)
    found = re.search(r"timing_type : (\w+);", line)
    if found:
        kind = found.group(1)
    found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
    if found:
        table = found.group(1)
    value = re.match(r'^(\s*)values\("(.*)"\);', line)
    if value and pin == "m_axis_tvalid" and related == "link_rst_n" and kind == "combinational" and table in ("cell_rise", "cell_fall"):
        moved = ",".join(f"{float(number) + 5:.5f}" for number in value.group(2).split(","))
        lines[index] = f'{value.group(1)}values("{moved}");'
        changed += 1
if changed != 2:
    sys.exit(f"{changed} delay tables of the arc from link_rst_n to m_axis_tvalid found, 2 expected")
open(sys.argv[1], "w").write("\n".join(lines))
PY

# early view: the func FF one holds the func SS one's tables under its own name
sed 's/^library (sbc_func_ss_early) {$/library (sbc_func_ff_early) {/' "$out/views/sbc_func_ss_early.lib" \
    > "$out/views/sbc_func_ff_early.lib"
grep -q '^library (sbc_func_ff_early) {$' "$out/views/sbc_func_ff_early.lib"

# sdc: adc_valid's setup budget 750 ps for 450 at SS, link_clk's period 3000 ps for 3200 at FF
sed -i 's/^set_input_delay 450\.0000 \(-clock \[get_clocks {core_clk}\] -max .*\[get_ports {adc_valid}\]\)$/set_input_delay 750.0000 \1/' \
    "$out/views/func_ss.sdc"
grep -q '^set_input_delay 750\.0000 -clock \[get_clocks {core_clk}\] -max .*\[get_ports {adc_valid}\]$' "$out/views/func_ss.sdc"
sed -i 's/^create_clock -name link_clk -period 3200\.0000 /create_clock -name link_clk -period 3000.0000 /' "$out/views/func_ff.sdc"
grep -q '^create_clock -name link_clk -period 3000\.0000 ' "$out/views/func_ff.sdc"

status=0
python3 scripts/check_views.py --views "$out/views" --work "$out/work" --layout "$layout" --case func_ss --case func_ff --jobs 3 \
    > "$out/check.log" 2>&1 || status=$?
cat "$out/check.log"
failed=$(grep -c '^FAIL' "$out/check.log" || true)
# the renamed pin fails the port match and the edge check
lef=$(grep -c -E '^FAIL (.*signal pins against .*not in the netlist: adc_valid_damaged|each pin on its group.s edge; not: adc_valid_damaged )' \
    "$out/check.log" || true)
gds=$(grep -c '^FAIL .*adc_valid (no pin shape under the label)' "$out/check.log" || true)
lib=$(grep -c '^FAIL func ss input ' "$out/check.log" || true)
through=$(grep -c '^FAIL func ss through .*link_rst_n -> m_axis_tvalid' "$out/check.log" || true)
# the early view with the SS delays fails the hold lines and the port-to-port arc's early delays
early=$(grep -c -E '^FAIL func ff (hold_|through +min )' "$out/check.log" || true)
early_output=$(grep -c '^FAIL func ff hold_output ' "$out/check.log" || true)
late=$(grep -c '^FAIL func ff setup_output ' "$out/check.log" || true)
late_port=$(grep -c -E '^FAIL func ff setup_output +link_clk +flat .*m_axis_tdata\[9\]$' "$out/check.log" || true)
sdc_ss=$(grep -c '^FAIL func ss sdc' "$out/check.log" || true)
sdc_ss_port=$(grep -c -E '^FAIL func ss sdc setup input +adc_valid:' "$out/check.log" || true)
sdc_ff=$(grep -c '^FAIL func ff sdc' "$out/check.log" || true)
sdc_ff_port=$(grep -c -E '^FAIL func ff sdc setup output +m_axis_' "$out/check.log" || true)
other=$((failed - lef - gds - lib - through - late - early - sdc_ss - sdc_ff))
echo "views_damaged: check_views exit $status, $failed failed lines; lef $lef, gds $gds, func ss model $lib," \
    "func ss port-to-port arc $through," \
    "func ff model at outputs $late ($late_port at m_axis_tdata[9]), func ff early view $early ($early_output at outputs), func ss sdc $sdc_ss ($sdc_ss_port at adc_valid)," \
    "func ff sdc $sdc_ff ($sdc_ff_port at stream outputs), other $other"
if [ "$status" -ne 0 ] && [ "$lef" -ge 1 ] && [ "$gds" -ge 1 ] && [ "$lib" -ge 1 ] && [ "$through" -ge 1 ] && [ "$late_port" -eq 1 ] && [ "$early_output" -ge 1 ] \
    && [ "$sdc_ss_port" -eq 1 ] && [ "$sdc_ff_port" -ge 1 ] && [ "$other" -eq 0 ]; then
    echo "views_damaged: PASS, the read-back failed on each damaged view"
else
    echo "views_damaged: FAIL"
    exit 1
fi
