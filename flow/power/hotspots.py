#!/usr/bin/env python3
# Hot spots of the drop maps

import argparse
import csv
import json
import re
import warnings
from collections import Counter, defaultdict
from pathlib import Path

import numpy
from numpy.lib.stride_tricks import sliding_window_view

from instances import fail, group_instances, read_instances

BIN_UM = 10.0
SURROUNDING_UM = 230.0
EXCESS_MV = 0.4
BOX_MARGIN_UM = 20.0
DENSITY_FACTOR = 1.5
CLOCK_FACTOR = 2.0
FAR_SHARE = 0.8
RAILS = ("VDD", "VSS")
WINDOWS = ("virus", "header")
STACK = (("Metal1", "Metal2"), ("Metal2", "Metal3"), ("Metal3", "Metal4"), ("Metal4", "Metal5"),
         ("Metal5", "TopMetal1"))
CAUSES = ("missing via stack", "strap pitch", "clock buffers", "current density", "distance from the feed pads")


def read_map(path, rail, supply):
    if not path.exists():
        fail(f"no {path}")
    with open(path) as stream:
        header = next(csv.reader(stream), [])
    needed = ("X location", "Y location", "Voltage")
    missing = [column for column in needed if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    try:
        data = numpy.loadtxt(path, delimiter=",", skiprows=1, ndmin=2,
                             usecols=[header.index(column) for column in needed])
    except (ValueError, IndexError) as error:
        fail(f"{path}: {error}")
    if len(data) == 0:
        fail(f"{path} holds no pin")
    drop = supply - data[:, 2] if rail == "VDD" else data[:, 2]
    return data[:, 0], data[:, 1], drop * 1000.0


def read_grid(path, dbu):
    if not path.exists():
        fail(f"no {path}, run flow/power/ir.sh again")
    wires = defaultdict(list)
    vias = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 7 and fields[0] == "wire":
            wires[(fields[1], fields[2])].append([int(value) / dbu for value in fields[3:7]])
        elif len(fields) == 8 and fields[0] == "via":
            vias[(fields[1], fields[2], fields[3])].append([int(value) / dbu for value in fields[4:8]])
        else:
            fail(f"{path}:{number}: unparsed line {line}")
    return ({key: numpy.array(boxes) for key, boxes in wires.items()},
            {key: numpy.array(boxes) for key, boxes in vias.items()})


def read_layout(path):
    if not path.exists():
        fail(f"no {path}")
    layout = {"macros": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        box = [int(value) / 1000.0 for value in fields[1:5]]
        if fields[0] == "macro":
            layout["macros"].append(box)
        else:
            layout[fields[0]] = box
    return layout


# Bin the pins and compare each bin with its surroundings
def excess_map(x, y, drop):
    left, bottom = x.min(), y.min()
    columns = ((x - left) / BIN_UM).astype(int)
    rows = ((y - bottom) / BIN_UM).astype(int)
    worst = numpy.full((rows.max() + 1, columns.max() + 1), numpy.nan)
    order = numpy.argsort(drop)
    worst[rows[order], columns[order]] = drop[order]
    half = int(round(SURROUNDING_UM / BIN_UM / 2))
    padded = numpy.pad(worst, half, constant_values=numpy.nan)
    surrounding = numpy.empty_like(worst)

    # Squares with no pin around them, inside the SRAMs, stay without surroundings
    warnings.simplefilter("ignore", RuntimeWarning)
    for row in range(worst.shape[0]):
        windows = sliding_window_view(padded[row:row + 2 * half + 1], (2 * half + 1, 2 * half + 1))[0]
        surrounding[row] = numpy.nanmedian(windows.reshape(windows.shape[0], -1), axis=1)
    return worst, surrounding, (left, bottom), rows, columns


# Group the bins over the threshold into connected patches
def patches(mask):
    seen = numpy.zeros_like(mask)
    found = []
    for start in zip(*numpy.nonzero(mask)):
        if seen[start]:
            continue
        seen[start] = True
        stack = [start]
        cells = []
        while stack:
            row, column = stack.pop()
            cells.append((row, column))
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    near = (row + dr, column + dc)
                    if (0 <= near[0] < mask.shape[0] and 0 <= near[1] < mask.shape[1]
                            and mask[near] and not seen[near]):
                        seen[near] = True
                        stack.append(near)
        found.append(cells)
    return found


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


# Judge the causes of one spot from the database
def causes(spot, rail, context):
    box = spot["box"]
    wires, vias = context["wires"], context["vias"]
    found = {}

    # Compare the current of the clock trees and of the other cells with the core average
    power = Counter()
    clock_cells = 0
    for name in context["cells_in"](box):
        group = context["groups"][name]
        power[group] += context["instances"][name]["power"]
        clock_cells += group == "clock"
    logic_power = sum(value for group, value in power.items() if group not in ("clock", "sram", "pads", "physical"))
    area = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap_area(box, macro) for macro in context["macros"])
    area = max(area, 1.0)
    density = logic_power / area / context["logic_density"]
    clock_density = power["clock"] / area / context["clock_density"]
    leading = [group for group, _ in power.most_common() if group not in ("clock", "sram", "pads", "physical")][:2]
    spot.update(density_ratio=density, clock_ratio=clock_density, clock_cells=clock_cells, leading=leading)
    found["clock buffers"] = clock_density >= CLOCK_FACTOR
    found["current density"] = density >= DENSITY_FACTOR

    # Find the rail under the worst pin and its via stacks
    x, y = spot["x"], spot["y"]
    rails = wires.get((rail, "Metal1"), numpy.empty((0, 4)))
    under = rails[(rails[:, 0] <= x + 0.5) & (rails[:, 2] >= x - 0.5) & (rails[:, 1] <= y + 1.0) & (rails[:, 3] >= y - 1.0)]
    stacks = vias.get((rail, "Metal1", "Metal2"), numpy.empty((0, 4)))
    spot["stack_distance_um"] = None
    spot["rail_end"] = False
    if len(under):
        piece = under[0]
        on_rail = stacks[(stacks[:, 1] <= piece[3]) & (stacks[:, 3] >= piece[1])
                         & (stacks[:, 0] >= piece[0]) & (stacks[:, 2] <= piece[2])]
        centres = (on_rail[:, 0] + on_rail[:, 2]) / 2.0
        if len(centres):
            spot["stack_distance_um"] = float(numpy.min(numpy.abs(centres - x)))
            spot["rail_end"] = bool(numpy.all(centres < x) or numpy.all(centres > x))
        found["strap pitch"] = spot["stack_distance_um"] is None or spot["stack_distance_um"] > context["pitch"] / 2.0
    else:
        found["strap pitch"] = False

    # Count the crossings of rails and TopMetal1 stripes in the spot without a full stack
    stripes = context["stripes"][rail]
    in_box = rails[(rails[:, 1] < box[3]) & (rails[:, 3] > box[1])]
    crossings = 0
    complete = 0
    for piece in in_box:
        for left, bottom, right, top in stripes:
            if (right <= max(piece[0], box[0]) or left >= min(piece[2], box[2])
                    or top <= piece[1] or bottom >= piece[3]):
                continue
            crossings += 1
            middle = ((left + right) / 2.0, (piece[1] + piece[3]) / 2.0)
            layers = 0
            for key in context["stack_layers"][rail]:
                boxes = vias.get(key, numpy.empty((0, 4)))
                layers += bool(numpy.any((boxes[:, 0] <= middle[0]) & (boxes[:, 2] >= middle[0])
                                         & (boxes[:, 1] <= middle[1]) & (boxes[:, 3] >= middle[1])))
            complete += layers == len(context["stack_layers"][rail])
    spot.update(crossings=crossings, stacks=complete)
    found["missing via stack"] = complete < crossings

    # Measure the way to the feed points
    spot["feed_um"] = min(abs(x - fx) + abs(y - fy) for fx, fy in context["sources"][rail])
    found["distance from the feed pads"] = spot["surrounding_mv"] >= FAR_SHARE * context["worst_mv"]
    spot["causes"] = [cause for cause in CAUSES if found.get(cause)]
    return spot


def describe(spot):
    if not spot["causes"]:
        return "none of the listed causes"
    text = spot["causes"][0]
    if text == "strap pitch" and spot["rail_end"]:
        text += " (rail end)"
    if text == "current density" and spot["leading"]:
        text += f" ({spot['leading'][0]})"
    others = spot["causes"][1:]
    return text + (f", also {', '.join(others)}" if others else "")


parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path)
parser.add_argument("--windows", nargs="+", default=list(WINDOWS))
parser.add_argument("--doc", type=Path)
parser.add_argument("--list", type=Path, help="also write the list of spots here, for the strap stage")
arguments = parser.parse_args()
run = arguments.run

if not (run / "sources.txt").exists():
    fail(f"no {run / 'sources.txt'}, run flow/power/ir.sh first")
sources = defaultdict(list)
for line in (run / "sources.txt").read_text().splitlines():
    net, _, x, y = line.split()
    sources[net].append((float(x), float(y)))

results = {"run": str(run), "bin_um": BIN_UM, "surrounding_um": SURROUNDING_UM, "excess_mv": EXCESS_MV, "spots": []}
for window in arguments.windows:
    folder = run / window
    if not (folder / "ir.log").exists():
        fail(f"no {folder / 'ir.log'}")
    supplies = re.findall(r"Supply voltage\s+: (\S+) V", (folder / "ir.log").read_text())
    if not supplies or max(float(value) for value in supplies) <= 0:
        fail(f"no supply voltage in {folder / 'ir.log'}")
    supply = max(float(value) for value in supplies)
    layout = read_layout(folder / "layout.txt")
    wires, vias = read_grid(folder / "grid.txt", 1000.0)
    instances = read_instances(folder / "instances.txt")
    groups = group_instances(instances)
    print(f"hotspots: {window} window, {len(instances)} instances, grid of {sum(map(len, wires.values()))} wires "
          f"and {sum(map(len, vias.values()))} vias")

    # Average the clock trees' and the other cells' power over the core rows
    core = layout["core"]
    row_area = (core[2] - core[0]) * (core[3] - core[1]) - sum(overlap_area(core, macro) for macro in layout["macros"])
    clock_power = sum(inst["power"] for name, inst in instances.items() if groups[name] == "clock")
    logic_power = sum(inst["power"] for name, inst in instances.items()
                      if groups[name] not in ("clock", "sram", "pads", "physical"))
    names = numpy.array(list(instances))
    centres = numpy.array([(inst["x"], inst["y"]) for inst in instances.values()])

    def cells_in(box):
        inside = ((centres[:, 0] >= box[0]) & (centres[:, 0] <= box[2])
                  & (centres[:, 1] >= box[1]) & (centres[:, 1] <= box[3]))
        return names[inside]

    # Take the TopMetal1 stripes, not the ring
    stripes = {}
    stack_layers = {}
    pitches = []
    for rail in RAILS:
        boxes = wires.get((rail, "TopMetal1"), numpy.empty((0, 4)))
        narrow = boxes[(boxes[:, 2] - boxes[:, 0] < 6.0) & (boxes[:, 3] - boxes[:, 1] > boxes[:, 2] - boxes[:, 0])]
        stripes[rail] = sorted({tuple(box) for box in narrow})
        long = [box for box in stripes[rail] if box[3] - box[1] > 0.5 * (layout["core"][3] - layout["core"][1])]
        centres_x = numpy.array(sorted((box[0] + box[2]) / 2.0 for box in long))
        if len(centres_x) < 2:
            fail(f"{rail} has fewer than two TopMetal1 stripes in {folder / 'grid.txt'}")
        pitches.append(float(numpy.median(numpy.diff(centres_x))))
        stack_layers[rail] = [(rail,) + pair for pair in STACK]
    pitch = max(pitches)
    context = {"instances": instances, "groups": groups, "cells_in": cells_in, "macros": layout["macros"],
               "logic_density": logic_power / row_area, "clock_density": clock_power / row_area,
               "wires": wires, "vias": vias, "stripes": stripes, "stack_layers": stack_layers,
               "pitch": pitch, "sources": sources}

    for rail in RAILS:
        x, y, drop = read_map(folder / f"{rail}.voltage.csv", rail, supply)
        worst, surrounding, (left, bottom), rows, columns = excess_map(x, y, drop)
        excess = worst - surrounding
        context["worst_mv"] = float(drop.max())
        found = []
        for cells in patches(numpy.nan_to_num(excess, nan=-1.0) >= EXCESS_MV):
            members = numpy.zeros(len(drop), dtype=bool)
            for row, column in cells:
                members |= (rows == row) & (columns == column)
            pick = numpy.flatnonzero(members)[numpy.argmax(drop[members])]
            row, column = rows[pick], columns[pick]
            spot_rows = [row for row, _ in cells]
            spot_columns = [column for _, column in cells]
            box = [left + min(spot_columns) * BIN_UM - BOX_MARGIN_UM, bottom + min(spot_rows) * BIN_UM - BOX_MARGIN_UM,
                   left + (max(spot_columns) + 1) * BIN_UM + BOX_MARGIN_UM,
                   bottom + (max(spot_rows) + 1) * BIN_UM + BOX_MARGIN_UM]
            spot = {"window": window, "rail": rail, "worst_mv": float(drop[pick]), "x": float(x[pick]),
                    "y": float(y[pick]), "excess_mv": float(excess[row, column]),
                    "surrounding_mv": float(surrounding[row, column]), "bins": len(cells), "box": box}
            found.append(causes(spot, rail, context))
        found.sort(key=lambda spot: -spot["worst_mv"])
        results["spots"] += found

        # Report the rail
        print(f"hotspots: {window} {rail}, worst {context['worst_mv']:.2f} mV, {len(found)} hot spots "
              f"standing {EXCESS_MV} mV or more above their {SURROUNDING_UM:.0f} um surroundings")
        for number, spot in enumerate(found, 1):
            stack = "no stack" if spot["stack_distance_um"] is None else f"stack {spot['stack_distance_um']:.0f} um"
            print(f"  {rail}{number}: {spot['worst_mv']:.2f} mV at ({spot['x']:.0f}, {spot['y']:.0f}) um, "
                  f"{spot['excess_mv']:.2f} mV over {spot['surrounding_mv']:.2f}, {spot['bins']} bins; "
                  f"logic {spot['density_ratio']:.1f}x the core average "
                  f"({', '.join(spot['leading']) or 'none'}), clock trees {spot['clock_ratio']:.1f}x "
                  f"in {spot['clock_cells']} cells; {stack} along the rail"
                  f"{' from its end' if spot['rail_end'] else ''}, {spot['stacks']} of {spot['crossings']} "
                  f"stacks; {spot['feed_um']:.0f} um from a feed point")
            print(f"       cause: {describe(spot)}")
            spot["name"] = f"{rail}{number}"
            spot["cause"] = describe(spot)

(run / "hotspots.json").write_text(json.dumps(results, indent=2) + "\n")
lists = [run / "hotspots.txt"] + ([arguments.list] if arguments.list else [])
for path in lists:
    with open(path, "w") as stream:
        print(f"# Generated by flow/power/hotspots.py from {run}. Do not edit.", file=stream)
        print("# name window rail x y, box x0 y0 x1 y1, worst and excess, in um and mV", file=stream)
        for spot in results["spots"]:
            print(spot["name"], spot["window"], spot["rail"], f"{spot['x']:.2f}", f"{spot['y']:.2f}",
                  *(f"{value:.2f}" for value in spot["box"]), f"{spot['worst_mv']:.3f}",
                  f"{spot['excess_mv']:.3f}", file=stream)
    print(f"hotspots: wrote {path}")
# Tabulate the spots for the documents
if arguments.doc:
    rows = []
    for spot in results["spots"]:
        stack = "" if spot["stack_distance_um"] is None else f"{spot['stack_distance_um']:.0f}"
        rows.append((spot["window"], spot["name"], f"{spot['worst_mv']:.2f}", f"{spot['x']:.0f}, {spot['y']:.0f}",
                     f"{spot['excess_mv']:.2f}", f"{spot['density_ratio']:.1f}", f"{spot['clock_ratio']:.1f}",
                     stack + (" (end)" if spot["rail_end"] else ""), f"{spot['feed_um']:.0f}", spot["cause"]))
    header = ("Window", "Spot", "Worst (mV)", "Place (um)", "Above (mV)", "Logic (x)", "Clock (x)",
              "Stack (um)", "Feed (um)", "Cause")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by flow/power/hotspots.py from {run}. Do not edit.", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    arguments.doc.write_text("\n".join(lines))
    print(f"hotspots: wrote {arguments.doc}")

count = Counter((spot["window"], spot["rail"]) for spot in results["spots"])
print("HOTSPOTS: " + ", ".join(f"{window} {rail} {count[(window, rail)]}" for window in arguments.windows
                               for rail in RAILS) + f" (list in {run / 'hotspots.json'})")
