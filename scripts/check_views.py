#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import filecmp
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ROOT = pathlib.Path(__file__).resolve().parent.parent

# slack in the model against the flat layout on the same path
# the setup and hold checks are the flat layout's own, so the two differ by the model's rounding alone. The
# clock-to-output tables and the port-to-port arcs' tables are moved to the layout's arrivals and delays at the sdc's
# output load, which this check sets too, so they differ there by the rounding alone. Another load is not checked.
TOLERANCE_PS = 2.0

# edges of the floorplan's pin groups
EDGES = [
    ("west", r"core_clk|core_rst_n|adc_data\[\d+\]|adc_valid"),
    ("east", r"link_clk|link_rst_n|m_axis_\w+(\[\d+\])?"),
    ("north", r"hclk|hresetn|ahb_\w+(\[\d+\])?|irq"),
    ("south", r"scan_clk|test_mode|scan_en|scan_(in|out)\[\d+\]"),
]

failures = []


def check(passed, message):
    # one write per line, since the liberty cases check from worker threads
    print(f"{'ok  ' if passed else 'FAIL'} {message}\n", end="", flush=True)
    if not passed:
        failures.append(message)


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(env or {})}, timeout=3600)
    text = pathlib.Path(log).read_text()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        raise RuntimeError(f"{command[0]} failed, see {log}")
    return text


def openroad(script, work, name, env=None):
    path = work / f"{name}.tcl"
    path.write_text(script)
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(path)], work / f"{name}.log", env)


def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"^module\s+sbc\s*\(([^;]*)\);", text, re.M)
    if not header:
        raise RuntimeError(f"no module sbc in {path}")
    body = text[header.end():text.index("endmodule", header.end())]
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        declared[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    missing = [name for name in names if name not in declared]
    if missing:
        raise RuntimeError(f"{path}: no declaration of {', '.join(missing)}")
    bits = {}
    for name in names:
        direction, span = declared[name]
        if span is None:
            bits[name] = direction
        else:
            for index in range(min(span), max(span) + 1):
                bits[f"{name}[{index}]"] = direction
    return names, declared, bits


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if x0 == die[0]:
        sides.append("west")
    if x1 == die[2]:
        sides.append("east")
    if y0 == die[1]:
        sides.append("south")
    if y1 == die[3]:
        sides.append("north")
    return sides


def expected_edge(name):
    for edge, pattern in EDGES:
        if re.fullmatch(pattern, name):
            return edge
    return None


def covered(boxes, x0, x1):
    length = 0
    for left, right in sorted((max(b[0], x0), min(b[2], x1)) for b in boxes):
        if right > left:
            length += right - left
    return length


# lef, read into the routed database's technology
def check_lef(args, work, signals, supplies):
    script = f"""
read_db {args.layout}
read_lef -library {args.views}/sbc.lef
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach obstruction [$block getObstructions] {{
    set box [$obstruction getBBox]
    if {{[[$box getTechLayer] getName] eq "M7"}} {{
        puts "stripe [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
}}
set master [[ord::get_db] findMaster sbc]
puts "size [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            puts "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    puts "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""
    text = openroad(script, work, "lef")
    die = None
    size = None
    stripes = []
    pins = {}
    obstructions = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = tuple(map(int, words[1:5]))
        elif words[0] == "size":
            size = tuple(map(int, words[1:3]))
        elif words[0] == "stripe":
            stripes.append(tuple(map(int, words[1:5])))
        elif words[0] == "pin":
            name, use, direction, layer = words[1:5]
            entry = pins.setdefault(name, {"use": use, "direction": direction, "shapes": []})
            entry["shapes"].append((layer, tuple(map(int, words[5:9]))))
        elif words[0] == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(map(int, words[2:6])))
    if die is None or size is None or not stripes:
        raise RuntimeError(f"lef session printed no die, size or stripe, see {work}/lef.log")
    width, height = die[2] - die[0], die[3] - die[1]

    print(f"\nlef {args.shown}/sbc.lef")
    check(size == (width, height), f"size {size[0] / 1000:.3f} by {size[1] / 1000:.3f} um, layout {width / 1000:.3f} by {height / 1000:.3f}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    extra = sorted(signal_pins - set(signals))
    absent = sorted(set(signals) - signal_pins)
    check(not extra and not absent, f"{len(signal_pins)} signal pins against {len(signals)} netlist ports"
          + (f"; not in the netlist: {', '.join(extra[:8])}" if extra else "")
          + (f"; not in the lef: {', '.join(absent[:8])}" if absent else ""))
    wrong = [name for name in sorted(signal_pins & set(signals)) if pins[name]["direction"].lower() != signals[name]]
    check(not wrong, f"pin directions as in the netlist" + (f"; differ: {', '.join(wrong[:8])}" if wrong else ""))

    sides = {}
    off_edge = []
    misplaced = []
    layers = {}
    for name in sorted(signal_pins):
        for layer, box in pins[name]["shapes"]:
            found = edge_of(box, (0, 0, width, height))
            if not found:
                off_edge.append(name)
                continue
            sides.setdefault(found[0], set()).add(name)
            layers.setdefault(found[0], set()).add(layer)
            if expected_edge(name) not in found:
                misplaced.append(f"{name} ({found[0]})")
    check(not off_edge, "every signal pin shape on the block's edge" + (f"; not: {', '.join(off_edge[:8])}" if off_edge else ""))
    check(not misplaced, "each pin on its group's edge" + (f"; not: {', '.join(misplaced[:8])}" if misplaced else ""))
    for side in ("west", "east", "north", "south"):
        print(f"     {side:5} {len(sides.get(side, ())):3} pins on {', '.join(sorted(layers.get(side, ())))}")

    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    check(set(supply_pins) == set(supplies), f"supply pins {', '.join(sorted(supply_pins))}, netlist with supplies {', '.join(sorted(supplies))}")
    for name, pin in sorted(supply_pins.items()):
        counts = {}
        for layer, box in pin["shapes"]:
            counts[layer] = counts.get(layer, 0) + 1
        use = {"VDD": "POWER", "VSS": "GROUND"}.get(name)
        check(pin["use"] == use and set(counts) == {"M8", "M9"},
              f"{name} USE {pin['use']}, " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(counts.items())))

    full = (0, 0, width, height)
    closed = [layer for layer in ("M1", "M2", "M3", "M4", "M5", "M6") if full not in obstructions.get(layer, [])]
    check(not closed, "m1 to m6 obstructed over the whole block" + (f"; open: {', '.join(closed)}" if closed else ""))
    check(set(obstructions) <= {"M1", "M2", "M3", "M4", "M5", "M6", "M7"},
          f"obstructions on {', '.join(sorted(obstructions))} only")
    m7 = obstructions.get("M7", [])
    overlaps = [stripe for stripe in stripes for box in m7
                if min(box[2], stripe[2]) > max(box[0], stripe[0]) and min(box[3], stripe[3]) > max(box[1], stripe[1])]
    check(not overlaps, f"m7 obstructions leave the {len(stripes)} reserved stripes open"
          + (f"; {len(overlaps)} stripes blocked, first at x {overlaps[0][0] / 1000:.3f} um" if overlaps else ""))
    reserved = sum(stripe[2] - stripe[0] for stripe in stripes)
    blocked = covered(m7, 0, width)
    full_height = all(box[1] == 0 and box[3] == height for box in m7)
    check(full_height and blocked + reserved == width,
          f"m7 obstructed {blocked / 1000:.3f} um and reserved {reserved / 1000:.3f} um of {width / 1000:.3f} um"
          f" ({100.0 * reserved / width:.1f}% open)")
    return stripes, (0, 0, width, height), len(pins)


def layer_map():
    text = (FLOW_HOME / "platforms/asap7/KLayout/asap7.lyt").read_text()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def check_gds(args, signals, supplies, stripes, die):
    print(f"\ngds {args.shown}/sbc.gds")
    layout = kdb.Layout()
    layout.read(str(args.views / "sbc.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == ["sbc"], f"top cell {', '.join(tops)}")
    top = layout.top_cell()
    scale = 1000 * layout.dbu
    mapping = layer_map()
    labels = {}
    misplaced = []
    off_edge = []
    for metal in [f"M{index}" for index in range(1, 10)]:
        label_layer = layout.find_layer(*mapping[f"{metal}.LABEL"])
        pin_layer = layout.find_layer(*mapping[f"{metal}.PIN"])
        if label_layer is None:
            continue
        pin_shapes = kdb.Region(top.begin_shapes_rec(pin_layer)) if pin_layer is not None else kdb.Region()
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            point = shape.text_pos
            labels.setdefault(name, []).append(metal)
            under = [polygon.bbox() for polygon in pin_shapes.interacting(kdb.Region(kdb.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)))]
            if not under:
                misplaced.append(f"{name} (no pin shape under the label)")
                continue
            if name in supplies:
                continue
            box = under[0]
            found = edge_of((round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale)), die)
            if not found:
                off_edge.append(name)
            elif expected_edge(name) not in found:
                misplaced.append(f"{name} ({found[0]})")
    signal_labels = {name for name in labels if name not in supplies}
    extra = sorted(signal_labels - set(signals))
    absent = sorted(set(signals) - signal_labels)
    check(not extra and not absent, f"{len(signal_labels)} signal pin labels against {len(signals)} netlist ports"
          + (f"; not in the netlist: {', '.join(extra[:8])}" if extra else "")
          + (f"; no label: {', '.join(absent[:8])}" if absent else ""))
    check(not off_edge, "every signal label on a pin shape at the block's edge" + (f"; not: {', '.join(off_edge[:8])}" if off_edge else ""))
    check(not misplaced, "each label on a pin shape of its group's edge" + (f"; not: {', '.join(misplaced[:8])}" if misplaced else ""))
    check(all(name in labels for name in supplies),
          "supply labels " + ", ".join(f"{name} on {', '.join(sorted(set(labels.get(name, ['none']))))}" for name in sorted(supplies)))
    bbox = top.bbox()
    outline = (round(bbox.left * scale), round(bbox.bottom * scale), round(bbox.right * scale), round(bbox.top * scale))
    check(outline == die, f"outline {outline[2] / 1000:.3f} by {outline[3] / 1000:.3f} um")
    metal7 = kdb.Region(top.begin_shapes_rec(layout.find_layer(*mapping["M7"])))
    reserved = kdb.Region()
    for x0, y0, x1, y1 in stripes:
        reserved.insert(kdb.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale)))
    inside = metal7 & reserved
    check(inside.is_empty(), f"no m7 shape in the reserved stripes ({metal7.count()} m7 shapes)"
          + ("" if inside.is_empty() else f"; {inside.count()} inside, first at {inside.bbox()}"))


# liberty against the flat layout
def flat_script(args, mode, corner, sdc):
    return f"""
set corners {corner}
source flow/setup.tcl
source flow/sessions.tcl
set_thread_count 1
read_db {args.layout}
read_spef {args.views}/sbc_{corner}.spef
{"open_clock_gates" if mode == "shift" else ""}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]

set sources {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{
        dict set sources [get_full_name $source] 1
    }}
}}
set inputs {{}}
foreach port [get_ports -filter "direction == input"] {{
    if {{![dict exists $sources [get_full_name $port]]}} {{
        lappend inputs $port
    }}
}}
set outputs [get_ports -filter "direction == output"]

proc port_clock {{clock}} {{
    if {{$clock eq "" || [get_property $clock is_generated]}} {{
        return ""
    }}
    return [get_name $clock]
}}
set generated 0
# setup on each port clock's worst path
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {{
    if {{[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]}} continue
    set clock [port_clock [get_property $end endpoint_clock]]
    if {{$clock eq ""}} {{
        incr generated
        continue
    }}
    if {{[info exists seen(in,$clock)]}} continue
    set seen(in,$clock) 1
    set start [[$end path] start_path]
    puts [format "input %s %s %.4f %.4f %s" $clock [get_full_name [$start pin]] [expr {{[$end slack] * 1e12}}] \
        [expr {{[$start arrival] * 1e12}}] [get_full_name [$end pin]]]
}}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 40 -endpoint_path_count 2 -sort_by_slack] {{
    if {{[$end is_unconstrained] || ![$end is_output_delay]}} continue
    if {{[[[[$end path] start_path] pin] is_top_level_port]}} continue
    set clock [port_clock [get_property $end startpoint_clock]]
    if {{$clock eq "" || [info exists seen(out,$clock)]}} continue
    set seen(out,$clock) 1
    puts [format "output %s %s %.4f %.4f %.4f %s" $clock [get_full_name [$end pin]] [expr {{[$end slack] * 1e12}}] \
        [expr {{[$end data_arrival_time] * 1e12}}] [expr {{[$end data_required_time] * 1e12}}] \
        [get_full_name [[[$end path] start_path] pin]]]
}}

# hold at every port, worst path for each port clock, so that a view with another corner's delays fails and every
# early arc is read
foreach port $inputs {{
    set worst {{}}
    foreach end [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {{
        if {{[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]}} continue
        set clock [port_clock [get_property $end endpoint_clock]]
        if {{$clock eq ""}} {{
            puts "hold_generated [get_full_name $port]"
            continue
        }}
        if {{![dict exists $worst $clock] || [$end slack] < [[dict get $worst $clock] slack]}} {{
            dict set worst $clock $end
        }}
    }}
    dict for {{clock end}} $worst {{
        set start [[$end path] start_path]
        puts [format "hold_input %s %s %.4f %.4f %s" $clock [get_full_name $port] [expr {{[$end slack] * 1e12}}] \
            [expr {{[$start arrival] * 1e12}}] [get_full_name [$end pin]]]
    }}
}}
# setup at every output as well, which reads every late clock-to-output table
foreach {{kind delay}} {{hold_output min setup_output max}} {{
    foreach port $outputs {{
        set worst {{}}
        # clock-to-output paths only: link_rst_n reaches m_axis_tvalid through a gate, which the model gives as a
        # combinational arc of its own, compared below
        foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 10 -endpoint_path_count 10] {{
            if {{[$end is_unconstrained] || ![$end is_output_delay]}} continue
            if {{[[[[$end path] start_path] pin] is_top_level_port]}} continue
            set clock [port_clock [get_property $end startpoint_clock]]
            if {{$clock eq ""}} continue
            if {{![dict exists $worst $clock] || [$end slack] < [[dict get $worst $clock] slack]}} {{
                dict set worst $clock $end
            }}
        }}
        dict for {{clock end}} $worst {{
            puts [format "%s %s %s %.4f %.4f %.4f %s" $kind $clock [get_full_name $port] [expr {{[$end slack] * 1e12}}] \
                [expr {{[$end data_arrival_time] * 1e12}}] [expr {{[$end data_required_time] * 1e12}}] \
                [get_full_name [[[$end path] start_path] pin]]]
        }}
    }}
}}
# port-to-port paths, which the model gives as combinational arcs with no clock: every pair of ports that a path joins
# without a register, and its delay from the input to the output, late and early, at each edge of the output
set output_ports {{}}
foreach port $outputs {{
    dict set output_ports [get_full_name $port] $port
}}
set pairs 0
foreach port $inputs {{
    set reached {{}}
    foreach end [find_timing_paths -from $port -to $outputs -unconstrained -path_delay max -group_path_count 100000 -endpoint_path_count 1] {{
        if {{[[$end pin] is_top_level_port]}} {{
            dict set reached [get_full_name [$end pin]] 1
        }}
    }}
    foreach output [dict keys $reached] {{
        incr pairs
        # the pair's own exceptions unset, since func declares the hold of link_rst_n to m_axis_tvalid false and
        # leaves no early path to measure; this comes after every other query of the session
        unset_path_exceptions -from $port -to [dict get $output_ports $output]
        foreach delay {{max min}} {{
            foreach edge {{rise fall}} {{
                set end [lindex [find_timing_paths -from $port -${{edge}}_to [dict get $output_ports $output] -path_delay $delay \
                    -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
                if {{$end eq ""}} {{
                    puts "through [get_full_name $port] $output $delay $edge none"
                    continue
                }}
                puts [format "through %s %s %s %s %.4f" [get_full_name $port] $output $delay $edge \
                    [expr {{([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}}]]
            }}
        }}
    }}
}}
puts "through_pairs $pairs"
puts "generated $generated"
"""


def wrapper_netlist(work, names, declared):
    lines = [f"module sbc_wrapper ({', '.join(names)});"]
    for name in names:
        direction, span = declared[name]
        lines.append(f"  {direction} {'' if span is None else f'[{span[0]}:{span[1]}] '}{name};")
    lines.append(f"  sbc u_sbc ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path = work / "wrapper.v"
    path.write_text("\n".join(lines) + "\n")
    return path


# the mode's own clocks on ports, their uncertainty, derates and output load, as the top would set them
def wrapper_constraints(sdc_text):
    kept = []
    clocks = set()
    for line in sdc_text.splitlines():
        line = line.strip()
        match = re.match(r"create_clock\s+-name\s+(\w+)\s.*\[get_ports\s+\w+\]$", line)
        if match:
            clocks.add(match.group(1))
            kept.append(line)
        elif line.startswith("set_units") or line.startswith("set_load"):
            kept.append(line)
        elif re.fullmatch(r"set_timing_derate\s+-(early|late)\s+[\d.]+", line):
            kept.append(line)
        elif line.startswith("set_clock_uncertainty"):
            target = re.search(r"\[get_clocks\s+(\w+)\]", line)
            if target and target.group(1) in clocks:
                kept.append(line)
            elif line.endswith("[all_clocks]"):
                kept.append(line)
    return kept, clocks


def wrapper_script(library, early, netlist, constraints, inputs, outputs, pairs):
    # the late view for setup, the early view for hold, as a top reads them
    lines = [f"read_liberty -max {library}", f"read_liberty -min {early}", f"read_verilog {netlist}",
             "link_design sbc_wrapper", *constraints,
             "set_propagated_clock [all_clocks]",
             "proc worst {option port delay clock} {",
             "    set worst {}",
             "    foreach end [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 10 -endpoint_path_count 10] {",
             "        if {[$end is_unconstrained]} continue",
             "        if {$option eq \"-to\" && [[[[$end path] start_path] pin] is_top_level_port]} continue",
             "        set at [get_property $end [expr {$option eq \"-from\" ? \"endpoint_clock\" : \"startpoint_clock\"}]]",
             "        if {$at eq {} || [get_name $at] ne $clock} continue",
             "        if {$worst eq {} || [$end slack] < [$worst slack]} {",
             "            set worst $end",
             "        }",
             "    }",
             "    return $worst",
             "}",
             "proc show {kind clock port end} {",
             "    puts [format \"%s %s %s %s\" $kind $clock $port [expr {$end eq {} ? \"none\" : [format %.4f [expr {[$end slack] * 1e12}]]}]]",
             "}"]
    # each port-to-port pair of the layout or the model, measured before any budget is set: its delay from the input
    # to the output, from an input arrival of 0
    for source, target in sorted(pairs):
        for delay in ("max", "min"):
            for edge in ("rise", "fall"):
                lines += [
                    f"set end [lindex [find_timing_paths -from [get_ports {{{source}}}] -{edge}_to [get_ports {{{target}}}] "
                    f"-path_delay {delay} -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]",
                    f"puts [format \"through %s %s %s %s %s\" {{{source}}} {{{target}}} {delay} {edge} [expr {{$end eq {{}} ? \"none\" : "
                    f"[format %.4f [expr {{([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}}]]}}]]",
                ]
    # the max and min budgets are set apart, so that a port's setup and hold paths each get the layout's own
    for kind, clock, port, slack, arrival, endpoint in inputs:
        delay = "min" if kind.startswith("hold_") else "max"
        lines += [
            f"set_input_delay -clock {clock} -{delay} {arrival:.4f} [get_ports {{{port}}}]",
            f"show {kind} {clock} {{{port}}} [worst -from {{{port}}} {delay} {clock}]",
        ]
    for kind, clock, port, slack, arrival, required, startpoint in outputs:
        # the budget that puts the required time where the layout has it
        delay = "min" if kind.startswith("hold_") else "max"
        lines += [
            f"set_output_delay -clock {clock} -{delay} 0 [get_ports {{{port}}}]",
            f"set end [worst -to {{{port}}} {delay} {clock}]",
            f"if {{$end ne {{}}}} {{",
            f"    set_output_delay -clock {clock} -{delay} [expr {{[$end data_required_time] * 1e12 - {required:.4f}}}] [get_ports {{{port}}}]",
            f"    set end [worst -to {{{port}}} {delay} {clock}]",
            f"}}",
            f"show {kind} {clock} {{{port}}} $end",
        ]
    return "\n".join(lines) + "\n"


# ports with an arc in the early view: clock-to-output arcs and the hold checks at inputs, each with its clock
def model_arcs(path):
    arcs = {"hold_input": set(), "hold_output": set(), "setup_output": set(), "through": set()}
    pin = related = None
    for line in path.read_text().splitlines():
        found = re.match(r'\s*pin\("(.*)"\)', line)
        if found:
            pin, related = found.group(1), None
        found = re.search(r'related_pin : "(.*)";', line)
        if found:
            related = found.group(1)
        found = re.search(r"timing_type : (\w+);", line)
        if found and found.group(1) in ("rising_edge", "falling_edge"):
            arcs["hold_output"].add((pin, related))
            arcs["setup_output"].add((pin, related))
        elif found and found.group(1) in ("hold_rising", "hold_falling"):
            arcs["hold_input"].add((pin, related))
        elif found and found.group(1) == "combinational":
            arcs["through"].add((related, pin))
    return arcs


def project_sdc(mode):
    return os.environ.get("SHIFT_SDC_FILE" if mode == "shift" else "SDC_FILE", f"constraints/{mode}.sdc")


def check_liberty(args, work, mode, corner, names, declared):
    library = args.views / f"sbc_{mode}_{corner}.lib"
    early = args.views / f"sbc_{mode}_{corner}_early.lib"
    for view in (library, early):
        first = view.read_text().splitlines()[0]
        check(first.startswith("/* generated by "), f"{view.name} first line: {first}")
    # the project's own sdc, not the delivered copy, which the sdc case reads back
    sdc_text = (ROOT / project_sdc(mode)).read_text()
    sdc = work / f"{mode}.sdc"
    sdc.write_text("\n".join(line for line in sdc_text.splitlines() if not line.startswith("set_driving_cell")) + "\n")
    text = openroad(flat_script(args, mode, corner, sdc), work, f"flat_{mode}_{corner}",
                    {"BUILD_DIR": str(args.layout.parent), "TMPDIR": os.environ.get("TMPDIR", "/tmp")})
    inputs = []
    outputs = []
    generated = None
    hold_generated = []
    through = {}
    through_pairs = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["through"] and len(words) == 6:
            through[tuple(words[1:5])] = None if words[5] == "none" else float(words[5])
        elif words[:1] == ["through_pairs"] and len(words) == 2:
            through_pairs = int(words[1])
        elif words[:1] in (["input"], ["hold_input"]):
            inputs.append((words[0], words[1], words[2], float(words[3]), float(words[4]), words[5]))
        elif words[:1] in (["output"], ["hold_output"], ["setup_output"]):
            outputs.append((words[0], words[1], words[2], float(words[3]), float(words[4]), float(words[5]), words[6]))
        elif words[:1] == ["generated"]:
            generated = int(words[1])
        elif words[:1] == ["hold_generated"] and words[1] not in hold_generated:
            hold_generated.append(words[1])
    kinds = {entry[0] for entry in inputs + outputs}
    if kinds != {"input", "output", "hold_input", "hold_output", "setup_output"} or generated is None:
        raise RuntimeError(f"flat {mode} {corner}: only {sorted(kinds)} of the five path kinds, see {work}/flat_{mode}_{corner}.log")
    flat_pairs = {key[:2] for key in through}
    if through_pairs is None or len(flat_pairs) != through_pairs or len(through) != 4 * through_pairs:
        raise RuntimeError(f"flat {mode} {corner}: port-to-port paths not read in full, see {work}/flat_{mode}_{corner}.log")
    late_arcs = model_arcs(library)["through"]
    early_arcs = model_arcs(early)["through"]
    constraints, clocks = wrapper_constraints(sdc_text)
    script = wrapper_script(library, early, wrapper_netlist(work, names, declared), constraints, inputs, outputs,
                            flat_pairs | late_arcs | early_arcs)
    (work / f"wrapper_{mode}_{corner}.tcl").write_text(script)
    text = run(["sta", "-no_init", "-no_splash", "-exit", str(work / f"wrapper_{mode}_{corner}.tcl")],
               work / f"wrapper_{mode}_{corner}.log")
    model = {}
    model_through = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] in (["input"], ["output"], ["hold_input"], ["hold_output"], ["setup_output"]) and len(words) == 4:
            model[(words[0], words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[:1] == ["through"] and len(words) == 6:
            model_through[tuple(words[1:5])] = None if words[5] == "none" else float(words[5])
    results = []

    # port-to-port arcs: the same pairs in the layout, the model and its early view, and each delay within the
    # tolerance, late (the model) and early (the early view)
    for view, arcs in ((library, late_arcs), (early, early_arcs)):
        results.append((arcs == flat_pairs, f"{mode} {corner} {view.name}: {len(arcs)} port-to-port arcs, the flat layout "
                                            f"{len(flat_pairs)} port-to-port paths"
                        + "".join(f"; {name}: {', '.join(f'{a} -> {b}' for a, b in sorted(found))}"
                                  for name, found in (("not in the model", flat_pairs - arcs), ("not in the layout", arcs - flat_pairs))
                                  if found)))
    for source, target in sorted(flat_pairs | late_arcs | early_arcs):
        for delay in ("max", "min"):
            for edge in ("rise", "fall"):
                key = (source, target, delay, edge)
                flat, found = through.get(key), model_through.get(key)
                label = f"{mode} {corner} through     {delay} {edge:4} {source} -> {target}"
                if flat is None or found is None:
                    results.append((False, f"{label}: layout {flat} ps, model {found} ps"))
                    continue
                results.append((abs(found - flat) <= TOLERANCE_PS,
                                f"{label}: flat {flat:9.2f} ps  model {found:9.2f} ps  difference {found - flat:+6.2f}"))
    compared = {"hold_input": {}, "hold_output": {}, "setup_output": {}}
    for direction, entries in (("input", inputs), ("output", outputs)):
        for entry in entries:
            kind, clock, port, slack = entry[:4]
            path = f"{port} -> {entry[5]}" if direction == "input" else f"{entry[6]} -> {port}"
            found = model.get((kind, clock, port))
            if found is None:
                results.append((False, f"{mode} {corner} {kind:11} {clock:8} {path}: no path in the model"))
                continue
            difference = found - slack
            if kind in compared:
                # every port's hold and output setup is summed up below, and shown alone only when it fails
                compared[kind][(port, clock)] = (slack, found, difference, path)
                if abs(difference) > TOLERANCE_PS:
                    results.append((False, f"{mode} {corner} {kind:11} {clock:8} flat {slack:9.2f} ps  model {found:9.2f} ps  "
                                           f"difference {difference:+6.2f}  {path}"))
                continue
            results.append((abs(difference) <= TOLERANCE_PS,
                            f"{mode} {corner} {kind:11} {clock:8} flat {slack:9.2f} ps  model {found:9.2f} ps  "
                            f"difference {difference:+6.2f}  {path}"))
    for kind, entries in compared.items():
        for clock in sorted({key[1] for key in entries}):
            group = {key: value for key, value in entries.items() if key[1] == clock}
            worst = min(group.values(), key=lambda value: value[0])
            largest = max(group.values(), key=lambda value: abs(value[2]))
            results.append((abs(largest[2]) <= TOLERANCE_PS,
                            f"{mode} {corner} {kind:11} {clock:8} {len(group):3} ports, worst flat {worst[0]:9.2f} ps  "
                            f"model {worst[1]:9.2f} ps at {worst[3]}; largest difference {largest[2]:+6.2f} at {largest[3]}"))
    arcs = {**model_arcs(early), "setup_output": model_arcs(library)["setup_output"]}
    for kind, view, side, check_name in (("hold_output", early, "clock-to-output arcs", "hold"),
                                         ("hold_input", early, "input hold checks", "hold"),
                                         ("setup_output", library, "clock-to-output arcs", "setup")):
        missing = sorted(arcs[kind] - set(compared[kind]))
        results.append((not missing, f"{mode} {corner} {view.name}: {len(set(compared[kind]) & arcs[kind])} of "
                                     f"{len(arcs[kind])} {side} compared with the flat layout's {check_name}"
                                     + (f"; not compared: {', '.join(f'{port} ({clock})' for port, clock in missing[:8])}" if missing else "")))
    results.append((generated == 0 and not hold_generated,
                    f"{mode} {corner} input paths into generated clocks' registers, which the model has no arc for: "
                    f"{generated} setup, {len(hold_generated)} hold" + (f" ({', '.join(hold_generated[:8])})" if hold_generated else "")))
    return results


# delivered sdc against the flat layout
# the interfaces of the port timing table, for the summary lines
PORT_GROUPS = [
    ("converter", r"adc_data\[\d+\]|adc_valid"),
    ("stream", r"m_axis_\w+(\[\d+\])?"),
    ("ahb", r"hresetn|ahb_\w+(\[\d+\])?|irq"),
    ("scan", r"scan_(in|out)\[\d+\]"),
    ("static", r"core_rst_n|link_rst_n|test_mode|scan_en"),
    ("clock", r"core_clk|link_clk|hclk|scan_clk"),
]
FORBIDDEN = [r"^\s*source\b", r"/opt/signoff", r"at_mean_arrival"]

# the same queries in openroad on the layout and in sta on the delivered views
PORT_SLACKS = """
proc port_slacks {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] 1
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $sources $name]} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        foreach {delay side} {max setup min hold} {
            set worst {}
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                if {![$end is_unconstrained] && ($worst eq {} || [$end slack] < [$worst slack])} {
                    set worst $end
                }
            }
            if {$worst eq {}} {
                puts "port $side $direction $name none"
                continue
            }
            set far [expr {$direction eq "input" ? [$worst pin] : [[[$worst path] start_path] pin]}]
            puts [format "port %s %s %s %.4f %s" $side $direction $name [expr {[$worst slack] * 1e12}] [get_full_name $far]]
        }
    }
    foreach {delay side} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_unconstrained]} continue
            set clock [get_property $end endpoint_clock]
            set name [expr {$clock eq {} ? "unclocked" : [get_name $clock]}]
            if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
                dict set worst $name $end
            }
        }
        dict for {name end} $worst {
            puts [format "clock %s %s %.4f %s" $side $name [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
        }
    }
    puts "slacks done"
}
"""


def platform_liberty(corner):
    # as flow/setup.tcl reads them
    tag = corner.upper()
    files = []
    for vt in ("L", "R", "SL"):
        files.append(f"asap7sc7p5t_INVBUF_{vt}VT_{tag}_nldm_220122.lib.gz")
        files += [f"asap7sc7p5t_{group}_{vt}VT_{tag}_nldm_211120.lib.gz" for group in ("SIMPLE", "AO", "OA")]
        files.append(f"asap7sc7p5t_SEQ_{vt}VT_{tag}_nldm_220123.lib")
    macros = re.search(r"^set macros \{(.*)\}", (ROOT / "flow/setup.tcl").read_text(), re.M)
    if not macros:
        raise RuntimeError("no macro list in flow/setup.tcl")
    files += [f"{name}.lib" for name in macros.group(1).split()]
    paths = [FLOW_HOME / "platforms/asap7/lib/NLDM" / name for name in files]
    absent = [str(path) for path in paths if not path.exists()]
    if absent:
        raise RuntimeError(f"no liberty {', '.join(absent)}")
    return paths


def sdc_commands(text):
    # one entry per command, continuation lines joined; comments and set_units apart
    commands = []
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#") and not line.startswith("set_units "):
            commands.append(line)
    return commands


def slack_lines(text, where):
    ports = {}
    clocks = {}
    done = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["port"] and len(words) in (5, 6):
            ports[(words[1], words[2], words[3])] = (None if words[4] == "none" else float(words[4]), words[5] if len(words) == 6 else "")
        elif words[:1] == ["clock"] and len(words) == 5:
            clocks[(words[1], words[2])] = (float(words[3]), words[4])
        elif line == "slacks done":
            done = True
    if not done or not ports:
        raise RuntimeError(f"no port slacks from {where}")
    return ports, clocks


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return "other"


def check_sdc(args, work, mode, corner):
    label = f"{mode} {corner} sdc"
    delivered = args.views / f"{mode}_{corner}.sdc"
    text = delivered.read_text()
    results = [(text.startswith("# generated by "), f"{label}: first line {text.splitlines()[0] if text else '(empty)'}")]
    found = [pattern for pattern in FORBIDDEN if re.search(pattern, text, re.M)]
    results.append((not found, f"{label}: no outside file or sign-off procedure" + (f"; found {', '.join(found)}" if found else "")))
    results.append((bool(re.search(r"^set_units -time ps -capacitance fF$", text, re.M)), f"{label}: set_units -time ps -capacitance fF"))

    layout_sdc = work / f"layout_{mode}_{corner}.sdc"
    script = f"""set corners {corner}
source flow/setup.tcl
source flow/sessions.tcl
set_thread_count 1
set ::clock_tree_built 1
load_extracted {args.layout.stem} {project_sdc(mode)}
write_sdc -no_timestamp -digits 4 {layout_sdc}
{PORT_SLACKS}
port_slacks
"""
    environment = {"BUILD_DIR": str(args.layout.parent), "TMPDIR": os.environ.get("TMPDIR", "/tmp"),
                   "SDC_FILE": project_sdc("func"), "SHIFT_SDC_FILE": project_sdc("shift")}
    layout_ports, layout_clocks = slack_lines(openroad(script, work, f"layout_sdc_{mode}_{corner}", environment),
                                              f"{work}/layout_sdc_{mode}_{corner}.log")

    # the sdc before the parasitics, as a top reads them; any warning in between is a line not taken as written
    read_sdc = work / f"read_{mode}_{corner}.sdc"
    lines = [f"read_liberty {path}" for path in platform_liberty(corner)]
    lines += [f"read_verilog {args.views}/sbc.v", "link_design sbc", 'puts "delivered begin"',
              f"read_sdc {delivered}", f"read_spef {args.views}/sbc_{corner}.spef", 'puts "delivered end"',
              f"write_sdc -no_timestamp -digits 4 {read_sdc}", PORT_SLACKS, "port_slacks"]
    path = work / f"delivered_sdc_{mode}_{corner}.tcl"
    path.write_text("\n".join(lines) + "\n")
    log = run(["sta", "-no_init", "-no_splash", "-exit", str(path)], work / f"delivered_sdc_{mode}_{corner}.log")
    if "delivered begin" not in log or "delivered end" not in log:
        raise RuntimeError(f"sta did not read {delivered.name}, see {work}/delivered_sdc_{mode}_{corner}.log")
    warnings = [line for line in log[log.index("delivered begin"):log.index("delivered end")].splitlines()
                if re.match(r"(Warning|Error)", line)]
    results.append((not warnings, f"{label}: read in sta with sbc.v and sbc_{corner}.spef, {len(warnings)} warnings"
                    + (f"; first: {warnings[0]}" if warnings else "")))
    ports, clocks = slack_lines(log, f"{work}/delivered_sdc_{mode}_{corner}.log")

    pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))
    results.append((None, f"{label}: reference pins {', '.join(pins)}"))
    commands = sdc_commands(text)
    for name, other in (("the layout session's write_sdc", layout_sdc), ("sta's write_sdc after reading it", read_sdc)):
        theirs = sdc_commands(other.read_text())
        missing = list((collections.Counter(theirs) - collections.Counter(commands)).elements())
        extra = list((collections.Counter(commands) - collections.Counter(theirs)).elements())
        results.append((not missing and not extra, f"{label}: {len(commands)} commands, equal to {name}"
                        + (f"; {len(missing)} missing, {len(extra)} more or changed" if missing or extra else "")
                        + (f"; missing {missing[0][:160]}" if missing else "")
                        + (f"; changed {extra[0][:160]}" if extra else "")))

    compared = 0
    groups = {}
    for key in sorted(set(layout_ports) | set(ports)):
        side, direction, port = key
        flat, far = layout_ports.get(key, (None, ""))
        read = ports.get(key, (None, ""))[0]
        if key not in layout_ports or key not in ports:
            results.append((False, f"{label} {side:5} {direction:6} {port}: in only one of the two sessions"))
            continue
        if flat is None and read is None:
            continue
        compared += 1
        if flat is None or read is None:
            results.append((False, f"{label} {side:5} {direction:6} {port}: layout {flat} ps, delivered {read} ps"))
            continue
        difference = read - flat
        if abs(difference) > TOLERANCE_PS:
            results.append((False, f"{label} {side:5} {direction:6} {port}: layout {flat:9.2f} ps  delivered {read:9.2f} ps  "
                                   f"difference {difference:+8.2f}  {far}"))
        groups.setdefault((side, port_group(port), direction), []).append((flat, read, difference, port))
    for (side, group, direction), entries in sorted(groups.items()):
        worst = min(entries)
        largest = max(entries, key=lambda entry: abs(entry[2]))
        results.append((abs(largest[2]) <= TOLERANCE_PS,
                        f"{label} {side:5} {group:9} {direction:6} {len(entries):3} ports  layout {worst[0]:9.2f} ps  "
                        f"delivered {worst[1]:9.2f} ps at {worst[3]}; largest difference {largest[2]:+6.2f} at {largest[3]}"))
    results.append((compared > 0, f"{label}: {compared} port slacks compared, "
                                  f"{sum(1 for value in layout_ports.values() if value[0] is None)} port sides unconstrained in the layout"))
    for key in sorted(set(layout_clocks) | set(clocks)):
        side, clock = key
        if key not in layout_clocks or key not in clocks:
            results.append((False, f"{label} {side:5} clock {clock}: worst path in only one of the two sessions"))
            continue
        difference = clocks[key][0] - layout_clocks[key][0]
        results.append((abs(difference) <= TOLERANCE_PS,
                        f"{label} {side:5} clock {clock:9} layout {layout_clocks[key][0]:9.2f} ps  delivered {clocks[key][0]:9.2f} ps  "
                        f"difference {difference:+6.2f}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back")
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="the routed database the views came from")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", choices=["lef", "gds", "liberty", "sdc"], action="append")
    parser.add_argument("--case", action="append", help="a mode and corner of the liberty and sdc read-back, as func_ss; default all four")
    args = parser.parse_args()
    args.shown = args.views
    args.views = args.views.resolve()
    args.layout = args.layout.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    parts = args.only or ["lef", "gds", "liberty", "sdc"]

    names, declared, signals = netlist_ports(args.views / "sbc.v")
    power_names, _, power_bits = netlist_ports(args.views / "sbc_power.v")
    supplies = {name: direction for name, direction in power_bits.items() if name not in signals}
    print(f"netlist: {len(names)} ports of sbc, {len(signals)} bits; with supplies also {', '.join(sorted(supplies))}")
    check(set(power_bits) - set(supplies) == set(signals), "netlists with and without supplies have the same signal ports")
    check(all(direction == "inout" for direction in supplies.values()) and set(supplies) == {"VDD", "VSS"},
          "supply ports VDD and VSS, inout")

    stripes, die, _ = check_lef(args, work, signals, supplies)
    if "gds" in parts:
        check_gds(args, signals, supplies, stripes, die)

    cases = [(mode, corner) for mode in ("func", "shift") for corner in ("ss", "ff")
             if not args.case or f"{mode}_{corner}" in args.case]
    checks = [(part, check_part) for part, check_part in (("liberty", check_liberty), ("sdc", check_sdc)) if part in parts]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for part, check_part in checks:
            for mode, corner in cases:
                case_work = work / (f"{mode}_{corner}" if part == "liberty" else f"sdc_{mode}_{corner}")
                case_work.mkdir(exist_ok=True)
                extra = (names, declared) if part == "liberty" else ()
                futures[(part, mode, corner)] = pool.submit(check_part, args, case_work, mode, corner, *extra)
        for part, check_part in checks:
            if part == "liberty":
                print(f"\nliberty against the flat layout, tolerance {TOLERANCE_PS} ps on the slack")
            else:
                print(f"\ndelivered sdc in sta against the flat layout, tolerance {TOLERANCE_PS} ps on the slack")
            for mode, corner in cases:
                try:
                    for passed, message in futures[(part, mode, corner)].result():
                        if passed is None:
                            print(f"     {message}")
                        else:
                            check(passed, message)
                except (RuntimeError, subprocess.TimeoutExpired, OSError) as problem:
                    check(False, f"{mode} {corner}{' sdc' if part == 'sdc' else ''}: {problem}")

    if "liberty" in parts:
        print("\nparasitics")
        spefs = [args.views / f"sbc_{corner}.spef" for corner in ("ss", "tt", "ff")]
        same = all(filecmp.cmp(spefs[0], other, shallow=False) for other in spefs[1:])
        print(f"     ss, tt and ff files {'are equal' if same else 'differ'} (one rc rule set for every corner)")

    print(f"\ncheck_views: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
