#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import sys

CHAINS = 8
CHECKED_BITS = 1024

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE_LINE = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(?:R|L|SL)(?=\s)", re.M)


def base_name(cell):
    return VT_SUFFIX.sub("", cell)


# cell pin directions

def model_ports(files):
    ports = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            header = header or ""
            pins = []
            outputs = set()
            direction = None
            for item in header.split(","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", item))
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    direction = words[0]
                pins.append(words[-1])
                if direction == "output":
                    outputs.add(words[-1])
            for declaration in re.finditer(r"^\s*output\b([^;]*);", body, re.M):
                for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", declaration.group(1))):
                    if word not in ("reg", "wire", "logic"):
                        outputs.add(word)
            ports[name] = (pins, outputs)
    return ports


# netlist

class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", "\\" + escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if value == "module":
                self.skip_to(";")
            elif value in ("input", "output", "inout"):
                self.declaration(value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.skip_to(";")
            elif value == "assign":
                target = self.reference()
                self.expect("=")
                self.assigns[target] = self.reference()
                self.expect(";")
            elif value == "endmodule":
                break
            elif kind == "id":
                self.instance(value)
            else:
                raise SyntaxError(f"unexpected {value!r} in netlist")
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise SyntaxError(f"expected {symbol!r}, found {value!r}")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self, direction):
        low = high = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            self.expect(":")
            low = int(self.take()[1])
            self.expect("]")
        while True:
            name = self.take()[1]
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
            if direction == "input":
                self.inputs.update(bits)
            else:
                self.outputs.update(bits)
            if self.take()[1] == ";":
                return

    def reference(self):
        kind, value = self.take()
        if value == "{":
            parts = []
            while True:
                parts.append(self.reference())
                if self.take()[1] == "}":
                    return tuple(parts)
        if kind == "const":
            return "'" + value
        if kind != "id":
            raise SyntaxError(f"unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take()
            index = self.take()[1]
            self.expect("]")
            value = f"{value}[{index}]"
        return value

    def instance(self, cell):
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = None if self.peek() == ")" else self.reference()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise SyntaxError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


def connectivity(netlist, ports):
    drivers = {}
    loads = {}
    unknown = set()
    for name, (cell, pins) in netlist.instances.items():
        model = ports.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell)) or ports.get(cell)
        if model is None:
            unknown.add(cell)
            continue
        outputs = model[1]
        for pin, net in pins.items():
            nets = net if isinstance(net, tuple) else (net,)
            for bit in nets:
                if bit is None or bit.startswith("'"):
                    continue
                if pin in outputs:
                    drivers.setdefault(bit, []).append((name, pin))
                else:
                    loads.setdefault(bit, []).append((name, pin))
    for target, source in netlist.assigns.items():
        drivers.setdefault(target, []).append(("assign", source))
    return drivers, loads, unknown


# chain tracing

def scan_enable_nets(netlist, loads):
    nets = {"scan_en"}
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell = base_name(netlist.instances[name][0])
            if cell.startswith(("BUF", "HB")):
                output = netlist.instances[name][1].get("Y")
                if isinstance(output, str) and output not in nets:
                    nets.add(output)
                    pending.append(output)
    for target, source in netlist.assigns.items():
        if source in nets:
            nets.add(target)
    return nets


def clock_tree(netlist, drivers, net, cache):
    if net in cache:
        return cache[net]
    start = net
    seen = []
    inverted = False
    root = None
    while root is None:
        if net is None or isinstance(net, tuple) or net.startswith("'"):
            root = "constant"
            break
        if net in seen:
            root = "loop"
            break
        seen.append(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            root = net if net in netlist.inputs else "undriven"
            break
        name, pin = found[0]
        if name == "assign":
            net = pin
            continue
        cell = base_name(netlist.instances[name][0])
        if cell.startswith(("BUF", "HB")):
            net = netlist.instances[name][1].get("A")
        elif cell.startswith("INV"):
            inverted = not inverted
            net = netlist.instances[name][1].get("A")
        else:
            root = name
    tree = root + (" inverted" if inverted else "")
    cache[start] = tree
    return tree


def trace(netlist, drivers, enable_nets, chain):
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    if net not in netlist.outputs:
        return None, f"the netlist has no port {net}"
    path = []
    seen = set()
    while net != start:
        if net is None:
            return None, f"{path[-1][1]} has no connection on its scan path pin"
        if isinstance(net, tuple):
            return None, f"the path reaches a bus at {path[-1][1] if path else net}"
        if net.startswith("'"):
            return None, f"{path[-1][1] if path else 'scan_out'} is tied to {net[1:]}"
        if net in seen:
            return None, f"the path loops at net {net}"
        seen.add(net)
        if net in netlist.inputs:
            return None, f"the path reaches input port {net} instead of {start}"
        found = drivers.get(net, [])
        if not found:
            return None, f"net {net} has no driver"
        if len(found) > 1:
            return None, f"net {net} has {len(found)} drivers"
        name, pin = found[0]
        if name == "assign":
            net = pin
            continue
        cell, pins = netlist.instances[name]
        base = base_name(cell)
        if base.startswith("SDF") and pin == "QN":
            path.append(("flop", name))
            net = pins.get("SI")
        elif base.startswith(("DLL", "DHL")) and pin == "Q":
            path.append(("latch", name))
            net = pins.get("D")
        elif base.startswith(("BUF", "HB")):
            path.append(("buffer", name))
            net = pins.get("A")
        elif base.startswith("INV"):
            path.append(("inverter", name))
            net = pins.get("A")
        elif base.startswith("AND2") and all(kind == "buffer" for kind, _ in path):
            data = [pins.get(input_pin) for input_pin in ("A", "B") if pins.get(input_pin) not in enable_nets]
            if len(data) != 1:
                return None, f"scan-out gate {name} has no single data input beside scan_en"
            path.append(("gate", name))
            net = data[0]
        else:
            return None, f"unexpected {cell} {name} (pin {pin}) on the path"
    path.reverse()
    return path, None


def describe(netlist, drivers, chain, path, tree_cache):
    flops = [name for kind, name in path if kind == "flop"]
    latches = [name for kind, name in path if kind == "latch"]
    inverters = sum(1 for kind, name in path if kind == "inverter")
    problems = []
    if not flops:
        problems.append("no scan flop on the path")
    if "gate" not in [kind for kind, name in path]:
        problems.append("scan_out is not gated by scan_en")

    # tree changes
    changes = 0
    previous = None
    between = []
    for kind, name in path:
        if kind not in ("flop", "latch"):
            continue
        tree = clock_tree(netlist, drivers, netlist.instances[name][1].get("CLK"), tree_cache)
        if kind == "latch":
            between.append((name, tree))
            continue
        if previous is not None and tree != previous[1]:
            changes += 1
            if not between:
                problems.append(f"tree change from {previous[0]} ({previous[1]}) to {name} ({tree}) without a lockup latch")
            for latch, latch_tree in between:
                if latch_tree != previous[1]:
                    problems.append(f"lockup latch {latch} is on {latch_tree}, not on the launching tree {previous[1]}")
        previous = (name, tree)
        between = []

    last = flops[-1] if flops else ""
    if "first_stage" in last:
        problems.append(f"the chain ends on synchronizer first stage {last}")
    return {
        "chain": chain,
        "length": len(flops),
        "inverting": (len(flops) + inverters) % 2 == 1,
        "latches": len(latches),
        "inverters": inverters,
        "changes": changes,
        "first": flops[0] if flops else "",
        "last": last,
        "flops": flops,
        "problems": problems,
    }


# simulation netlist

# shift models by cell family, with the clock edge or level, the data and the output
FAMILIES = [
    ("SDFH", "posedge", "~(SE ? SI : D)", "QN"),
    ("SDFL", "negedge", "~(SE ? SI : D)", "QN"),
    ("DFFHQN", "posedge", "~D", "QN"),
    ("DFFLQN", "negedge", "~D", "QN"),
    ("DFFHQ", "posedge", "D", "Q"),
    ("DFFLQ", "negedge", "D", "Q"),
    ("DHL", "CLK", "D", "Q"),
    ("DLL", "!CLK", "D", "Q"),
]


def shift_model(cell, pins):
    base = base_name(cell)
    header = f"module {cell}_shift ({', '.join(pins)});"
    inputs = [pin for pin in pins if pin not in ("Q", "QN", "GCLK")]
    if base.startswith("ICG"):
        return "\n".join([
            header,
            "    output GCLK;",
            f"    input {', '.join(inputs)};",
            "    reg enable;",
            "    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;",
            "    assign GCLK = CLK & enable;",
            "endmodule",
        ])
    for prefix, event, value, output in FAMILIES:
        if base.startswith(prefix) and sorted(pins) == sorted(inputs + [output]):
            if event.endswith("edge"):
                body = f"    always @({event} CLK) {output} <= {value};"
            else:
                body = f"    always @(CLK or {' or '.join(pin for pin in inputs if pin != 'CLK')}) if ({event}) {output} = {value};"
            return "\n".join([header, f"    output reg {output};", f"    input {', '.join(inputs)};", body, "endmodule"])
    return None


def simulation_netlist(source, out, ports, sequential):
    used = set()

    def rename(match):
        cell = f"{match.group(2)}_ASAP7_75t_R"
        if cell in sequential:
            used.add(cell)
            cell += "_shift"
        return match.group(1) + cell

    text = INSTANCE_LINE.sub(rename, open(source).read())
    with open(os.path.join(out, "sim_netlist.v"), "w") as handle:
        handle.write(text)

    models = ["`timescale 1ns/10ps"]
    missing = []
    for cell in sorted(used):
        model = shift_model(cell, ports[cell][0])
        if model is None:
            missing.append(cell)
        else:
            models.append(model)
    with open(os.path.join(out, "shift_cells.v"), "w") as handle:
        handle.write("\n\n".join(models) + "\n")

    # every shift model beside the platform model, one input toggled at a time
    lines = ["`timescale 1ns/10ps", "module shift_cell_check;"]
    width = sum(len(ports[cell][0]) for cell in used) or 1
    lines.append(f"    reg [{width - 1}:0] stimulus;")
    compares = []
    bit = 0
    for index, cell in enumerate(sorted(set(used) - set(missing))):
        pins, outputs = ports[cell]
        connections = []
        for pin in pins:
            if pin in outputs:
                lines.append(f"    wire platform_{index}_{pin}, model_{index}_{pin};")
                compares.append((f"platform_{index}_{pin}", f"model_{index}_{pin}", f"{cell} {pin}"))
            else:
                connections.append(f".{pin}(stimulus[{bit}])")
                bit += 1
        for prefix in ("platform", "model"):
            ports_text = ", ".join(connections + [f".{pin}({prefix}_{index}_{pin})" for pin in pins if pin in outputs])
            suffix = "_shift" if prefix == "model" else ""
            lines.append(f"    {cell}{suffix} {prefix}_{index} ({ports_text});")
    lines += [
        "    integer step, compared = 0, mismatches = 0;",
        "    initial begin",
        "        #1 stimulus = 0;",
        "        for (step = 0; step < 20000; step = step + 1) begin",
        f"            #1 stimulus = stimulus ^ ({width}'d1 << ($unsigned($random) % {max(bit, 1)}));",
        "            #1;",
    ]
    for platform, model, label in compares:
        lines.append(f"            if ({platform} === 1'b0 || {platform} === 1'b1) begin")
        lines.append("                compared = compared + 1;")
        lines.append(f"                if ({model} !== {platform}) begin")
        lines.append("                    mismatches = mismatches + 1;")
        lines.append(f"                    if (mismatches <= 5) $display(\"shift model of {label} gives %b, platform %b at %0t\", {model}, {platform}, $time);")
        lines.append("                end")
        lines.append("            end")
    lines += [
        "        end",
        f"        $display(\"shift models: {len(used) - len(missing)} cells, %0d comparisons, %0d mismatches\", compared, mismatches);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(os.path.join(out, "shift_cell_check.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


def prepare(arguments):
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v")) + [os.path.join(cells, "empty.v")] + arguments.macros
    ports = model_ports(models)
    sequential = set(model_ports(glob.glob(os.path.join(cells, "asap7sc7p5t_SEQ_RVT_*.v"))))

    netlist = Netlist(arguments.netlist)
    drivers, loads, unknown = connectivity(netlist, ports)
    enable_nets = scan_enable_nets(netlist, loads)
    out = arguments.out

    chains = []
    tree_cache = {}
    for chain in range(CHAINS):
        path, error = trace(netlist, drivers, enable_nets, chain)
        if path is None:
            chains.append({"chain": chain, "length": None, "problems": [error]})
        else:
            chains.append(describe(netlist, drivers, chain, path, tree_cache))

    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if base_name(cell).startswith("SDF")}
    placed = {}
    for entry in chains:
        for flop in entry.get("flops", []):
            placed[flop] = placed.get(flop, 0) + 1
    summary = {
        "netlist": os.path.abspath(arguments.netlist),
        "instances": len(netlist.instances),
        "scan_flops": len(scan_flops),
        "unchained": sorted(scan_flops - set(placed)),
        "shared": sorted(flop for flop, count in placed.items() if count > 1),
        "chains": chains,
    }

    # pattern, one line a shift cycle, bit i for scan_in[i]
    lengths = [entry["length"] for entry in chains if entry["length"]]
    cycles = max(lengths, default=0) + CHECKED_BITS
    generator = random.Random(arguments.seed)
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write(format(generator.getrandbits(CHAINS), f"0{CHAINS}b") + "\n")
    summary["cycles"] = cycles
    summary["seed"] = arguments.seed

    missing = simulation_netlist(arguments.netlist, out, ports, sequential)
    summary["unknown_cells"] = sorted(set(unknown) | set(missing))
    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    for entry in chains:
        if entry["length"] is not None:
            print(f"chain {entry['chain']} traced: {entry['length']} flops, {entry['latches']} lockup latches, "
                  f"{entry['inverters']} inverters, {entry['changes']} tree changes, from {entry['first']} to {entry['last']}")
        for problem in entry["problems"]:
            print(f"chain {entry['chain']}: {problem}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(placed)}, unchained: {len(summary['unchained'])}, "
          f"on two chains: {len(summary['shared'])}")
    if summary["unknown_cells"]:
        print(f"cells without a model: {' '.join(summary['unknown_cells'])}")
    print(f"shift cycles: {cycles}")


# comparison

def read_bits(path, cycles):
    rows = []
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, line):
                return None, f"unparsed line {line!r} in {path}"
            rows.append(line[::-1].lower())
    if len(rows) != cycles:
        return None, f"{path} has {len(rows)} of {cycles} cycles"
    return rows, None


def check(arguments):
    summary = json.load(open(os.path.join(arguments.out, "chains.json")))
    cycles = summary["cycles"]
    pattern, error = read_bits(os.path.join(arguments.out, "pattern.txt"), cycles)
    records = []
    errors = [error] if error else []
    for path in arguments.records:
        rows, error = read_bits(path, cycles)
        records.append(rows)
        if error:
            errors.append(error)

    failed = bool(errors)
    for error in errors:
        print(f"simulation: {error}")
    for entry in summary["chains"]:
        chain = entry["chain"]
        length = entry["length"]
        if length is None:
            print(f"chain {chain}  not traced  FAIL")
            failed = True
            continue
        sense = "inverting" if entry["inverting"] else "non-inverting"
        head = f"chain {chain}  length {length:5d}  {sense:13s}  {entry['latches']} lockup latches"
        if errors:
            print(f"{head}  not simulated  FAIL")
            continue
        unknown = mismatches = 0
        first = None
        for cycle in range(length, cycles):
            expected = int(pattern[cycle - length][chain]) ^ entry["inverting"]
            values = {rows[cycle][chain] for rows in records}
            if len(values) > 1 or values & {"x", "z"}:
                unknown += 1
            elif values != {str(expected)}:
                mismatches += 1
            else:
                continue
            first = cycle if first is None else first
        compared = cycles - length
        expected_bits = {pattern[cycle][chain] for cycle in range(compared)}
        if compared <= 0 or len(expected_bits) < 2:
            print(f"{head}  no usable pattern  FAIL")
            failed = True
        elif unknown or mismatches or entry["problems"]:
            result = f"{mismatches} mismatches, {unknown} unknown of {compared} bits"
            if first is not None:
                result += f" from cycle {first}"
            if entry["problems"]:
                result += f", {len(entry['problems'])} structural problems"
            print(f"{head}  {result}  FAIL")
            failed = True
        else:
            print(f"{head}  {compared} bits  pass")

    if summary["unchained"] or summary["shared"]:
        print(f"scan flops: {len(summary['unchained'])} on no chain, {len(summary['shared'])} on two chains  FAIL")
        for flop in summary["unchained"][:10]:
            print(f"  unchained {flop}")
        failed = True
    if summary["unknown_cells"]:
        print(f"cells without a model: {' '.join(summary['unknown_cells'])}  FAIL")
        failed = True
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("out")
    trace_command.add_argument("--macros", nargs="*", default=[])
    trace_command.add_argument("--seed", type=int, default=1)
    check_command = commands.add_parser("check")
    check_command.add_argument("out")
    check_command.add_argument("records", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
