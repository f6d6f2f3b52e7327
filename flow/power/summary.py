#!/usr/bin/env python3
# Power-virus activity summary

import argparse
import re
from collections import defaultdict
from pathlib import Path

from instances import fail, group_instances, read_instances

CORE_PERIOD_NS = 8.267
HEADER_CYCLES = 4096
WINDOWS = ("virus", "header")
SPAN_UNITS = {"capture": "Capture", "lane": "Transform lane", "tracker": "Tap tracker", "output": "Output port"}

# The spans close after 64 idle cycles and the port is sampled on core_clk,
# so the overlap of the four spans may miss the bench's window by that much.
TOLERANCE_CYCLES = 64

UNITS = {
    "u_capture_input": "Capture", "u_capture_fifo": "Capture", "u_capture_control": "Capture",
    "u_smp_reset_sync": "Capture", "u_block_former": "Cyclic-block former", "u_engine": "Transform engine",
    "u_tracker": "Tap tracker", "u_sender": "Output", "u_output_fifo": "Output", "u_output_port": "Output",
    "u_output_write_reset_sync": "Output", "u_output_read_reset_sync": "Output", "u_core_ready_sync": "Output",
    "u_core_reset_req_sync": "Output", "u_core_reset_ack_sync": "Output", "u_ring": "Register ring",
    "u_brd_reset_sync": "Register ring", "u_handover_reset_sync": "Register ring", "u_board_ready_sync": "Sequencer",
    "u_sequencer": "Sequencer", "u_run_reset_sync": "Sequencer", "u_core": "Sequencer",
    "u_bist": "Memory BIST", "u_bist_reset_sync": "Memory BIST",
}
UNIT_ORDER = ["Capture", "Cyclic-block former", "Transform engine", "Tap tracker", "Output", "Register ring",
              "Sequencer", "Memory BIST", "SRAM wrappers"]
SRAM_KINDS = {"capture_sram": "Capture SRAMs (4)", "bank": "Transform banks (4)", "table_sram": "Reciprocal SRAM (1)",
              "tracker_sram": "Tracker SRAMs (2)"}
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_pairs(path):
    if not path.exists():
        fail(f"no {path}")
    pairs = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        pairs[key] = value
    return pairs


# Read the spans and header ends of the workload run
def read_log(path):
    if not path.exists():
        fail(f"no {path}")
    spans = defaultdict(list)
    headers = {}
    for line in path.read_text().splitlines():
        if line.startswith("activity: span"):
            match = re.fullmatch(r"activity: span (\w+) (\d+) (\d+) (\d+)( open)?", line.strip())
            if not match or match.group(1) not in SPAN_UNITS:
                fail(f"unparsed span line in {path}: {line}")
            spans[match.group(1)].append((int(match.group(2)), int(match.group(3))))
        match = re.match(r"\[\s*(\d+) ns, core cycle \d+\] frame (\d+) header end", line)
        if match:
            headers[int(match.group(2))] = int(match.group(1))
    for unit in SPAN_UNITS:
        if not spans[unit]:
            fail(f"no span of {unit} in {path}; was the bench built with flow/power/activity_tb.sv?")
    if not headers:
        fail(f"no header end in {path}")
    return spans, headers


def read_total(path):
    if not path.exists():
        fail(f"no {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "Total" and len(fields) >= 5:
            return float(fields[4])
    fail(f"no total in {path}")


def sram_kind(name):
    for key, label in SRAM_KINDS.items():
        if f".u_{key}" in name:
            return label
    fail(f"unknown SRAM {name}")


SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dlh|dll)")


# Trace every clock-tree cell to its root
# A tree is named after the clock of its pad, and a subtree behind a clock
# gate after the gate's unit. The gate itself belongs to the subtree that
# it drives. A chain that reaches neither a pad nor a gate stops the script.
def clock_trees(instances, groups):
    drivers = {pin[1]: name for name, inst in instances.items() for pin in inst["outputs"]}
    trees = {}

    def clock_input(inst):
        for pin, net in inst["inputs"]:
            if pin in ("A", "CLK"):
                return net
        fail(f"clock cell of {inst['master']} has no A or CLK input")

    def tree_of(name, seen=()):
        if name in trees:
            return trees[name]
        inst = instances[name]
        if name in seen:
            fail(f"the clock tree loops through {name}")
        driver = drivers.get(clock_input(inst))
        if driver is None:
            fail(f"clock cell {name} has an undriven input")
        source = instances[driver]
        if groups[driver] == "pads":
            match = re.fullmatch(r"u_pad_(\w+_clk)", driver)
            if not match:
                fail(f"clock cell {name} is fed by pad {driver}, which carries no clock")
            root = match.group(1)
        elif groups[driver] == "clock":
            root = tree_of(driver, seen + (name,))
        else:
            fail(f"clock cell {name} is fed by {driver} ({source['master']}), neither a pad, a gate nor a tree cell")
        if inst["master"].startswith("sg13g2_slgcp"):
            match = re.match(r"u_core\.(.+)\.u_cell$", name)
            root = f"{root} behind {match.group(1) if match else name}"
        trees[name] = root
        return root

    for name in instances:
        if groups[name] == "clock":
            tree_of(name)
    return trees


# Map every clock net to its tree
# The clock pad's own net counts as part of its tree, and the pad stays in
# the pad row.
def tree_nets(instances, groups, trees):
    net_tree = {}
    for name, inst in instances.items():
        if groups[name] == "pads":
            for pin in inst["outputs"]:
                match = re.fullmatch(r"u_pad_(\w+_clk)", name)
                if match:
                    net_tree[pin[1]] = match.group(1)
        elif name in trees:
            for pin in inst["outputs"]:
                net_tree[pin[1]] = trees[name]
    return net_tree


# Count each tree's cells and the sinks on its nets
# A leaf buffer drives a register or macro clock pin, and an upper one drives
# only other tree cells. Gates count with the upper buffers in power.
def tree_table(instances, groups, trees):
    rows = defaultdict(lambda: defaultdict(float))
    net_tree = tree_nets(instances, groups, trees)
    sinks = defaultdict(list)
    for name, inst in instances.items():
        for _, net in inst["inputs"]:
            sinks[net].append(name)
    for name, inst in instances.items():
        if name in trees:
            row = rows[trees[name]]
            if inst["master"].startswith("sg13g2_slgcp"):
                kind = "gates"
                row["upper_power"] += inst["power"]
            elif not inst["outputs"]:
                kind = "loads"
            elif any(SEQUENTIAL.match(instances[sink]["master"]) or groups[sink] == "sram"
                     for sink in sinks[inst["outputs"][0][1]]):
                kind = "leaves"
            else:
                kind = "upper"
            row[kind] += 1
            row[f"{kind}_power"] += inst["power"]
            continue
        for tree in {net_tree[net] for _, net in inst["inputs"] if net in net_tree}:
            row = rows[tree]
            if SEQUENTIAL.match(inst["master"]):
                row["registers"] += 1
                row["register_power"] += inst["power"]
            elif groups[name] == "sram":
                row["macros"] += 1
            else:
                row["other"] += 1
    return rows


# Sum power and toggles by row of the table
# For the SRAMs, the duty of A_MEN gives the share of cycles with an access.
def tabulate(instances, groups, trees):
    rows = defaultdict(lambda: {"cells": 0, "power": 0.0, "toggles": 0.0, "nets": 0})
    duty = {pin[1]: pin[3] for inst in instances.values() for pin in inst["outputs"]}
    access = defaultdict(list)
    for name, inst in instances.items():
        group = groups[name]
        if group == "physical":
            continue
        if group == "sram":
            key = sram_kind(name)
        elif group == "clock":
            key = f"Clock tree, {trees[name]}"
        elif group == "pads":
            key = "Pads"
        elif group == "other":
            key = "Chip top logic"
        else:
            key = group
        row = rows[key]
        row["cells"] += 1
        row["power"] += inst["power"]
        for pin in inst["outputs"]:
            row["toggles"] += pin[2] * CORE_PERIOD_NS * 1e-9
            row["nets"] += 1
        if group == "sram":
            enables = [net for pin, net in inst["inputs"] if pin == "A_MEN"]
            if not enables or enables[0] not in duty:
                fail(f"{name} has no driven A_MEN net")
            access[key].append(duty[enables[0]])
    return rows, access


parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path)
parser.add_argument("--doc", type=Path, default=Path("doc/ir/activity.rst"))
parser.add_argument("--units", default="units", help="folder of the instance lists under the run")
parser.add_argument("--command", default="make power-summary")
arguments = parser.parse_args()
run = arguments.run
units = run / arguments.units

windows_file = read_pairs(run / "activity" / "windows.txt")
windows = {}
for window in WINDOWS:
    if window not in windows_file:
        fail(f"no {window} window in {run / 'activity' / 'windows.txt'}")
    windows[window] = tuple(int(value) for value in windows_file[window].split())
spans, headers = read_log(run / "activity" / "workload.log")

# Find the frame of the window
# A frame's work runs from its header end to the next one, and the port is
# still sending the frame before while the header comes in.
virus_from, virus_to = windows["virus"]
frame = max((number for number, time in headers.items() if time <= virus_from), default=None)
if frame is None or frame + 1 not in headers:
    fail("the virus window does not lie between two header ends")
header_end = headers[frame]
frame_to = headers[frame + 1]
print(f"summary: frame {frame}, header end at {header_end} ns")


def cycles(time_ns):
    return round((time_ns - header_end) / CORE_PERIOD_NS)


def overlap(unit_spans, start, end):
    return sum(max(0.0, min(to, end) - max(since, start)) for since, to in unit_spans)


# Bound each unit's work in the frame
activity_rows = []
envelope_from = header_end
envelope_to = frame_to
for unit, label in SPAN_UNITS.items():
    inside = [(max(since, header_end), min(to, frame_to)) for since, to in spans[unit]
              if to >= header_end and since <= frame_to]
    if not inside:
        fail(f"{unit} does not work in frame {frame}")
    first = min(since for since, _ in inside)
    last = max(to for _, to in inside)
    envelope_from = max(envelope_from, first)
    envelope_to = min(envelope_to, last)
    shares = [100.0 * overlap(spans[unit], *windows[window]) / (windows[window][1] - windows[window][0])
              for window in WINDOWS]
    activity_rows.append((label, f"{cycles(first):,}", f"{cycles(last):,}", str(len(inside)),
                          f"{shares[0]:.0f}", f"{shares[1]:.0f}"))
    print(f"summary: {unit} works from {cycles(first)} to {cycles(last)} cycles in {len(inside)} spans, "
          f"{shares[0]:.0f}% of the virus window, {shares[1]:.0f}% of the header window")
activity_rows.append(("All four", f"{cycles(envelope_from):,}", f"{cycles(envelope_to):,}", "", "", ""))
activity_rows.append(("Power-virus window", f"{cycles(virus_from):,}", f"{cycles(virus_to):,}", "", "100", "0"))
header_from, header_to = windows["header"]
activity_rows.append(("Header window", f"{cycles(header_from):,}", f"{cycles(header_to):,}", "", "0", "100"))
miss = max(abs(cycles(envelope_from) - cycles(virus_from)), abs(cycles(envelope_to) - cycles(virus_to)))
print(f"summary: the four units work together from {cycles(envelope_from)} to {cycles(envelope_to)} cycles, "
      f"the window runs from {cycles(virus_from)} to {cycles(virus_to)}")
if miss > TOLERANCE_CYCLES:
    fail(f"the units work together {miss} cycles away from the power-virus window, more than {TOLERANCE_CYCLES}")

# Read the database and parasitics of each window's report
sources = {}
for window in WINDOWS:
    log = units / window / "units.log"
    if not log.exists():
        fail(f"no {log}")
    lines = log.read_text().splitlines()
    database = [line.split()[-1] for line in lines if line.startswith("power: database ")]
    spef = [line.split()[-1] for line in lines if line.startswith("power: reading ") and line.endswith(".spef")]
    estimated = any(line.startswith("power: estimating placement parasitics") for line in lines)
    if len(database) != 1 or len(spef) + estimated != 1:
        fail(f"{log} does not name one database and one source of parasitics")
    sources[window] = (database[0], f"extracted parasitics ``{spef[0]}``" if spef
                       else "parasitics estimated from placement")
if sources["virus"] != sources["header"]:
    fail(f"the two windows were reported on different databases or parasitics: {sources}")
database, parasitics = sources["virus"]
print(f"summary: {database} with {parasitics}")

# Tabulate both windows
results = {}
totals = {}
tree_rows = {}
tree_inputs = {}
for window in WINDOWS:
    instances = read_instances(units / window / "instances.txt")
    groups = group_instances(instances)
    trees = clock_trees(instances, groups)
    results[window] = tabulate(instances, groups, trees)
    tree_rows[window] = tree_table(instances, groups, trees)
    tree_inputs[window] = (instances, groups, trees)
    totals[window] = read_total(units / window / "power.rpt")
    print(f"summary: {window} window, {len(instances)} instances, {totals[window] * 1e3:.1f} mW")
    summed = sum(row["power"] for row in results[window][0].values())
    if abs(summed - totals[window]) > 0.005 * totals[window]:
        fail(f"the rows of the {window} window add up to {summed * 1e3:.2f} mW, "
             f"not the reported {totals[window] * 1e3:.2f} mW")


def order(key):
    if key in UNITS:
        return (UNIT_ORDER.index(UNITS[key]), key)
    if key.startswith(("u_capture_sram", "u_bank", "u_table_sram", "u_tracker_sram", "g_")):
        return (UNIT_ORDER.index("SRAM wrappers"), key)
    if key.startswith("Clock"):
        return (20, key)
    if key in SRAM_KINDS.values():
        return (21, list(SRAM_KINDS.values()).index(key))
    return (22, key)


def unit_of(key):
    if key in UNITS:
        return UNITS[key]
    if order(key)[0] == UNIT_ORDER.index("SRAM wrappers"):
        return "SRAM wrappers"
    return ""


# Count the registers of each unit on each clock tree
def register_table(instances, groups, trees):
    rows = defaultdict(lambda: {"registers": 0, "power": 0.0})
    net_tree = tree_nets(instances, groups, trees)
    for name, inst in instances.items():
        if not SEQUENTIAL.match(inst["master"]):
            continue
        clocks = [net for pin, net in inst["inputs"] if pin == "CLK"]
        if len(clocks) != 1 or clocks[0] not in net_tree:
            fail(f"register {name} has no clock pin on a clock tree")
        unit = unit_of(groups[name]) or groups[name]
        row = rows[(unit, net_tree[clocks[0]])]
        row["registers"] += 1
        row["power"] += inst["power"]
    return rows


def unit_order(unit):
    return UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)


register_results = {window: register_table(*tree_inputs[window]) for window in WINDOWS}
register_rows = []
for unit, tree in sorted(register_results["virus"], key=lambda key: (unit_order(key[0]), key[1])):
    counts = [register_results[window][(unit, tree)] for window in WINDOWS]
    register_rows.append([unit, tree, f"{counts[0]['registers']:,}"]
                         + [f"{count['power'] * 1e3:.2f}" for count in counts])
for window in WINDOWS:
    summed = sum(row["registers"] for row in register_results[window].values())
    print(f"summary: {summed} registers on the clock trees in the {window} window")


power_rows = []
keys = sorted(set(results["virus"][0]) | set(results["header"][0]), key=order)
for key in keys:
    cells = []
    for window in WINDOWS:
        row = results[window][0].get(key)
        if row is None:
            cells += ["", ""]
            continue
        rate = f"{100.0 * row['toggles'] / row['nets']:.1f}" if key not in SRAM_KINDS.values() else ""
        cells += [rate, f"{row['power'] * 1e3:.2f}"]
    label = f"``{key}``" if order(key)[0] < 20 else key
    cells_count = max(results[window][0].get(key, {"cells": 0})["cells"] for window in WINDOWS)
    power_rows.append([label, unit_of(key), f"{cells_count:,}"] + cells)
power_rows.append(["Total", "", ""] + sum([["", f"{totals[window] * 1e3:.2f}"] for window in WINDOWS], []))

# Share of cycles in which each kind of SRAM is enabled
sram_rows = []
for kind in SRAM_KINDS.values():
    cells = []
    for window in WINDOWS:
        duties = results[window][1].get(kind)
        if not duties:
            fail(f"no {kind} in the {window} window")
        cells.append(f"{100.0 * sum(duties) / len(duties):.0f}")
    sram_rows.append([kind] + cells)

# Cells, sinks and power of each clock tree
clock_rows = []
clock_power_rows = []
for tree in sorted(tree_rows["virus"], key=lambda name: (name.split()[0], name)):
    counts = tree_rows["virus"][tree]
    clock_rows.append([tree, f"{counts['leaves']:,.0f}", f"{counts['upper']:,.0f}", f"{counts['gates']:.0f}",
                       f"{counts['loads']:,.0f}", f"{counts['registers']:,.0f}", f"{counts['macros']:.0f}",
                       f"{counts['other']:.0f}"])
    powers = []
    for window in WINDOWS:
        row = tree_rows[window][tree]
        powers += [f"{row[kind] * 1e3:.2f}" for kind in ("leaves_power", "upper_power", "loads_power", "register_power")]
    clock_power_rows.append([tree] + powers)
    print(f"summary: clock tree {tree}, {counts['leaves']:.0f} leaf and {counts['upper']:.0f} upper buffers, "
          f"{counts['gates']:.0f} gates, {counts['loads']:.0f} dummy loads, {counts['registers']:.0f} registers")

text = [
    f".. Generated by flow/power/summary.py from {run} ({arguments.command}). Do not edit.",
    "",
    f"Database ``{database}`` with {parasitics}, activity of ``{windows_file.get('database', '?')}`` "
    f"at commit ``{windows_file.get('commit', '?')}``, "
    f"frame {frame} of the workload, cycles of core_clk counted from that frame's header end "
    f"({header_end:,} ns).",
    "",
    table(("Unit", "Works from (cycle)", "To (cycle)", "Spans", "Virus window (%)", "Header window (%)"),
          activity_rows),
    "",
    table(("Group", "Unit", "Cells", "Virus toggle (%)", "Virus power (mW)", "Header toggle (%)",
           "Header power (mW)"), power_rows),
    "",
    table(("SRAMs", "Virus window, enabled (%)", "Header window, enabled (%)"), sram_rows),
    "",
    table(("Unit", "Clock tree", "Registers", "Virus power (mW)", "Header power (mW)"), register_rows),
    "",
    table(("Clock tree", "Leaf buffers", "Upper buffers", "Gates", "Dummy loads", "Registers", "Macros",
           "Other sinks"), clock_rows),
    "",
    table(("Clock tree", "Virus leaves (mW)", "Virus upper (mW)", "Virus dummy loads (mW)", "Virus registers (mW)",
           "Header leaves (mW)", "Header upper (mW)", "Header dummy loads (mW)", "Header registers (mW)"),
          clock_power_rows),
    "",
]
arguments.doc.parent.mkdir(parents=True, exist_ok=True)
arguments.doc.write_text("\n".join(text))
print(f"summary: wrote {arguments.doc}")
