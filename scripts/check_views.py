#!/usr/bin/env python3
import argparse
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
# the setup arcs are the flat layout's own worst checks, so the two differ by the model's rounding alone. The
# clock-to-output tables take the load as one lumped capacitance where the layout has the extracted net, and
# interpolate between load points, which put the model up to 1.2 ps early at SS.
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

# worst input path into each port clock's registers, worst path to an output from each port clock
proc port_clock {{clock}} {{
    if {{$clock eq "" || [get_property $clock is_generated]}} {{
        return ""
    }}
    return [get_name $clock]
}}
set generated 0
# setup (max) and hold (min) alike, so that a view with another corner's delays fails on the side that it hides
foreach {{delay prefix}} {{max "" min hold_}} {{
    foreach end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {{
        if {{[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]}} continue
        set clock [port_clock [get_property $end endpoint_clock]]
        if {{$clock eq ""}} {{
            if {{$delay eq "max"}} {{
                incr generated
            }}
            continue
        }}
        if {{[info exists seen(${{prefix}}in,$clock)]}} continue
        set seen(${{prefix}}in,$clock) 1
        set start [[$end path] start_path]
        puts [format "%sinput %s %s %.4f %.4f %s" $prefix $clock [get_full_name [$start pin]] [expr {{[$end slack] * 1e12}}] \\
            [expr {{[$start arrival] * 1e12}}] [get_full_name [$end pin]]]
    }}
    foreach end [find_timing_paths -to $outputs -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {{
        if {{[$end is_unconstrained] || ![$end is_output_delay]}} continue
        set clock [port_clock [get_property $end startpoint_clock]]
        if {{$clock eq "" || [info exists seen(${{prefix}}out,$clock)]}} continue
        set seen(${{prefix}}out,$clock) 1
        puts [format "%soutput %s %s %.4f %.4f %.4f %s" $prefix $clock [get_full_name [$end pin]] [expr {{[$end slack] * 1e12}}] \\
            [expr {{[$end data_arrival_time] * 1e12}}] [expr {{[$end data_required_time] * 1e12}}] \\
            [get_full_name [[[$end path] start_path] pin]]]
    }}
}}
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


def wrapper_script(library, early, netlist, constraints, inputs, outputs):
    # the late view for setup, the early view for hold, as a top reads them
    lines = [f"read_liberty -max {library}", f"read_liberty -min {early}", f"read_verilog {netlist}",
             "link_design sbc_wrapper", *constraints,
             "set_propagated_clock [all_clocks]"]
    # the max and min budgets are set apart, so that a port's setup and hold paths each get the layout's own
    for kind, clock, port, slack, arrival, endpoint in inputs:
        delay = "min" if kind.startswith("hold_") else "max"
        lines += [
            f"set_input_delay -clock {clock} -{delay} {arrival:.4f} [get_ports {{{port}}}]",
            f"set end [lindex [find_timing_paths -from [get_ports {{{port}}}] -path_delay {delay}] 0]",
            f'puts [format "{kind} {clock} {port} %.4f" [expr {{[$end slack] * 1e12}}]]',
        ]
    for kind, clock, port, slack, arrival, required, startpoint in outputs:
        # the budget that puts the required time where the layout has it
        delay = "min" if kind.startswith("hold_") else "max"
        lines += [
            f"set_output_delay -clock {clock} -{delay} 0 [get_ports {{{port}}}]",
            f"set end [lindex [find_timing_paths -to [get_ports {{{port}}}] -path_delay {delay}] 0]",
            f"set budget [expr {{[$end data_required_time] * 1e12 - {required:.4f}}}]",
            f"set_output_delay -clock {clock} -{delay} $budget [get_ports {{{port}}}]",
            f"set end [lindex [find_timing_paths -to [get_ports {{{port}}}] -path_delay {delay}] 0]",
            f'puts [format "{kind} {clock} {port} %.4f" [expr {{[$end slack] * 1e12}}]]',
        ]
    return "\n".join(lines) + "\n"


def check_liberty(args, work, mode, corner, names, declared):
    library = args.views / f"sbc_{mode}_{corner}.lib"
    early = args.views / f"sbc_{mode}_{corner}_early.lib"
    for view in (library, early):
        first = view.read_text().splitlines()[0]
        check(first.startswith("/* generated by "), f"{view.name} first line: {first}")
    sdc_text = (args.views / f"{mode}.sdc").read_text()
    sdc = work / f"{mode}.sdc"
    sdc.write_text("\n".join(line for line in sdc_text.splitlines() if not line.startswith("set_driving_cell")) + "\n")
    text = openroad(flat_script(args, mode, corner, sdc), work, f"flat_{mode}_{corner}",
                    {"BUILD_DIR": str(args.layout.parent), "TMPDIR": os.environ.get("TMPDIR", "/tmp")})
    inputs = []
    outputs = []
    generated = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] in (["input"], ["hold_input"]):
            inputs.append((words[0], words[1], words[2], float(words[3]), float(words[4]), words[5]))
        elif words[:1] in (["output"], ["hold_output"]):
            outputs.append((words[0], words[1], words[2], float(words[3]), float(words[4]), float(words[5]), words[6]))
        elif words[:1] == ["generated"]:
            generated = int(words[1])
    kinds = {entry[0] for entry in inputs + outputs}
    if kinds != {"input", "output", "hold_input", "hold_output"} or generated is None:
        raise RuntimeError(f"flat {mode} {corner}: only {sorted(kinds)} of the four path kinds, see {work}/flat_{mode}_{corner}.log")
    constraints, clocks = wrapper_constraints(sdc_text)
    script = wrapper_script(library, early, wrapper_netlist(work, names, declared), constraints, inputs, outputs)
    (work / f"wrapper_{mode}_{corner}.tcl").write_text(script)
    text = run(["sta", "-no_init", "-no_splash", "-exit", str(work / f"wrapper_{mode}_{corner}.tcl")],
               work / f"wrapper_{mode}_{corner}.log")
    model = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] in (["input"], ["output"], ["hold_input"], ["hold_output"]):
            model[(words[0], words[1], words[2])] = float(words[3])
    results = []
    for direction, entries in (("input", inputs), ("output", outputs)):
        for entry in entries:
            kind, clock, port, slack = entry[:4]
            path = f"{port} -> {entry[5]}" if direction == "input" else f"{entry[6]} -> {port}"
            found = model.get((kind, clock, port))
            if found is None:
                results.append((False, f"{mode} {corner} {kind:11} {clock:8} {path}: no path in the model"))
                continue
            difference = found - slack
            results.append((abs(difference) <= TOLERANCE_PS,
                            f"{mode} {corner} {kind:11} {clock:8} flat {slack:9.2f} ps  model {found:9.2f} ps  "
                            f"difference {difference:+6.2f}  {path}"))
    results.append((generated == 0, f"{mode} {corner} input paths into generated clocks' registers, which the model "
                                    f"has no arc for: {generated}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back")
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="the routed database the views came from")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", choices=["lef", "gds", "liberty"], action="append")
    parser.add_argument("--case", action="append", help="a liberty view's mode and corner, as func_ss; default all four")
    args = parser.parse_args()
    args.shown = args.views
    args.views = args.views.resolve()
    args.layout = args.layout.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    parts = args.only or ["lef", "gds", "liberty"]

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

    if "liberty" in parts:
        print(f"\nliberty against the flat layout, tolerance {TOLERANCE_PS} ps on the slack")
        cases = [(mode, corner) for mode in ("func", "shift") for corner in ("ss", "ff")
                 if not args.case or f"{mode}_{corner}" in args.case]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {}
            for mode, corner in cases:
                case_work = work / f"{mode}_{corner}"
                case_work.mkdir(exist_ok=True)
                futures[(mode, corner)] = pool.submit(check_liberty, args, case_work, mode, corner, names, declared)
            for case in cases:
                try:
                    for passed, message in futures[case].result():
                        check(passed, message)
                except (RuntimeError, subprocess.TimeoutExpired, OSError) as problem:
                    check(False, f"{case[0]} {case[1]}: {problem}")

        print("\nparasitics")
        spefs = [args.views / f"sbc_{corner}.spef" for corner in ("ss", "tt", "ff")]
        same = all(filecmp.cmp(spefs[0], other, shallow=False) for other in spefs[1:])
        print(f"     ss, tt and ff files {'are equal' if same else 'differ'} (one rc rule set for every corner)")

    print(f"\ncheck_views: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
