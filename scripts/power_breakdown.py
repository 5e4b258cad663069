#!/usr/bin/env python3
"""Sum scripts/power_breakdown.tcl's table by group, unit and clock tree."""
import argparse
import collections
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--macro-mw", type=float, required=True, help="fixed power of each SRAM in the power settings")
parser.add_argument("--window-ns", type=float, required=True, help="length of the workload run")
args = parser.parse_args()

rows = list(csv.DictReader(open(args.table), delimiter="\t"))
if not rows:
    sys.exit("power_breakdown: empty table")
for row in rows:
    for key in ("internal_w", "switching_w", "leakage_w", "clock_internal_w", "clock_density"):
        row[key] = float(row[key])

# domain of each tree, and its ungated rate from the free-running trees' registers
domain_of_tree = {"core": "core", "div2": "div2", "div4": "div4", "link": "link", "hclk": "hclk",
                  "u_clocks.u_window_gate": "core", "u_clocks.u_transform_gate": "core"}
def domain(tree):
    if tree in domain_of_tree:
        return domain_of_tree[tree]
    if tree.startswith(("u_history.", "u_window.")):
        return "core"
    if tree.startswith(("u_scale.", "u_alloc.")):
        return "div2"
    if tree.startswith("u_stream."):
        return "div4" if "write" in tree else "link"
    return None

rate = collections.defaultdict(float)
for row in rows:
    if row["class"] == "register" and row["tree"] in ("core", "div2", "div4", "link", "hclk"):
        rate[row["tree"]] = max(rate[row["tree"]], row["clock_density"])
for name in ("core", "div2", "div4", "link", "hclk"):
    if rate[name] <= 0:
        sys.exit(f"power_breakdown: no register clocked by the free-running {name} tree")

groups = collections.OrderedDict((name, 0.0) for name in (
    "SRAM fixed", "SRAM clock pins", "SRAM accesses", "clock network", "register clock pins", "register data",
    "combinational", "leakage"))
clocked = collections.defaultdict(lambda: [0.0, 0.0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
trees = collections.defaultdict(lambda: [0, 0.0, 0.0])
macros = 0
unknown = set()
for row in rows:
    dynamic = row["internal_w"] + row["switching_w"]
    kind = row["class"]
    groups["leakage"] += row["leakage_w"]
    if kind == "macro":
        macros += 1
        groups["SRAM clock pins"] += row["clock_internal_w"]
        groups["SRAM accesses"] += dynamic - row["clock_internal_w"]
    elif kind == "clock":
        groups["clock network"] += dynamic
    elif kind == "register":
        groups["register clock pins"] += row["clock_internal_w"]
        groups["register data"] += dynamic - row["clock_internal_w"]
    else:
        groups["combinational"] += dynamic
    if kind in ("macro", "register"):
        name = domain(row["tree"])
        if name is None:
            unknown.add(row["tree"])
            continue
        group = "SRAM clock pins" if kind == "macro" else "register clock pins"
        clocked[group][0] += row["clock_density"]
        if row["instance"].startswith("u_stream.") and row["cell"].startswith("fakeregfile"):
            clocked[group][1] += rate["div4"] + rate["link"]
        elif row["cell"].startswith("fakeregfile"):
            clocked[group][1] += 2 * rate[name]
        else:
            clocked[group][1] += rate[name]
        if kind == "register":
            tree = trees[row["tree"]]
            tree[0] += 1
            tree[1] += row["clock_density"]
            tree[2] += rate[name]
    units[row["unit"]][kind] += dynamic + row["leakage_w"]
groups["SRAM fixed"] = macros * args.macro_mw * 1e-3
if unknown:
    sys.exit(f"power_breakdown: clock trees with no domain: {sorted(unknown)}")

total = sum(groups.values())
print(f"groups, mW, share, clocked time ({args.window_ns:.0f} ns run)")
for name, value in groups.items():
    time = ""
    if name in clocked:
        fraction = clocked[name][0] / clocked[name][1]
        time = f"{fraction:6.1%}  {fraction * args.window_ns / 1e3:6.2f} us"
    print(f"  {name:22s} {value * 1e3:8.2f}  {value / total:6.1%}  {time}")
print(f"  {'total':22s} {total * 1e3:8.2f}")

print("register trees, registers, clocked time")
for name, (count, density, reference) in sorted(trees.items(), key=lambda item: -item[1][0]):
    print(f"  {name:28s} {count:6d}  {density / reference:6.1%}")

kinds = ("register", "combinational", "clock", "macro", "physical")
print("units, mW: " + ", ".join(kinds) + ", total")
for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    print(f"  {unit:12s} " + " ".join(f"{values[kind] * 1e3:8.2f}" for kind in kinds) + f" {sum(values.values()) * 1e3:8.2f}")
