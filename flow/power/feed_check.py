#!/usr/bin/env python3
# Feed point check of the solved grid

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

DBU = 1000
SQUARE_UM = 10.0
NODE = re.compile(r"Node_(\w+)_(-?\d+)_(-?\d+)")
SOURCE = re.compile(r"V\S+\s+(\S+)\s+0\s+DC\s+[-+0-9.eE]+")
REPORT = re.compile(r"Net\s+:\s+(\S+)")


def fail(*messages):
    for message in messages:
        print(f"IR FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text()


# Build the feed squares of one net, in database units
# They are rounded as ir.tcl rounds them, and a node on an edge is inside.
def read_squares(path, net):
    squares = []
    half = math.floor(SQUARE_UM / 2 * DBU + 0.5)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        try:
            name, layer, x_text, y_text = line.split()
            x = math.floor(float(x_text) * DBU + 0.5)
            y = math.floor(float(y_text) * DBU + 0.5)
        except ValueError:
            fail(f'{path}:{number}: unparsed feed point "{line}"')
        if name == net:
            squares.append({"layer": layer, "point": (x_text, y_text),
                            "box": (x - half, y - half, x + half, y + half), "nodes": 0})
    if not squares:
        fail(f"{path} lists no feed point of {net}")
    return squares


# Read the source list of the written network
def read_sources(path, net):
    lines = read_text(path).splitlines()
    if not lines or not re.fullmatch(rf"\* Netlist for {re.escape(net)}( .*)?", lines[0]):
        fail(f"{path} is not the network of {net}, its first line is not '* Netlist for {net}'")
    starts = [number for number, line in enumerate(lines) if line.strip() == "* Sources"]
    if not starts:
        fail(f"{path} has no '* Sources' section")
    if len(starts) > 1:
        fail(f"{path} has {len(starts)} '* Sources' sections")
    section = []
    nodes = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number].strip()
        if not line or line.startswith("*"):
            break
        source = SOURCE.fullmatch(line)
        node = NODE.fullmatch(source.group(1)) if source else None
        if not node:
            fail(f'{path}:{number + 1}: unparsed source line "{line}"')
        section.append(line)
        nodes.append((node.group(1), int(node.group(2)), int(node.group(3)), source.group(1)))
    if not nodes:
        fail(f"the '* Sources' section of {path} is empty")
    return lines[0], section, nodes


# Count the source nodes that the solver added before the report of each net
def solver_count(path, net):
    counts = []
    added = 0
    for line in read_text(path).splitlines():
        if "Adding source node" in line:
            added += 1
        report = REPORT.match(line)
        if report:
            if report.group(1) == net:
                counts.append(added)
            added = 0
    if len(counts) != 1:
        fail(f"{path} holds {len(counts)} IR reports of {net}, not one")
    return counts[0]


def check(net, sources_path, spice_path, log_path, keep):
    squares = read_squares(sources_path, net)
    title, section, nodes = read_sources(spice_path, net)
    added = solver_count(log_path, net)

    # Keep the title and source list, which the check can read again
    if keep:
        keep.write_text("\n".join([title, "", "* Sources", *section, ""]) + "\n")

    # Match every node to the squares of its net and layer
    problems = []
    for layer, x, y, name in nodes:
        owners = [square for square in squares if square["layer"] == layer
                  and square["box"][0] <= x <= square["box"][2] and square["box"][1] <= y <= square["box"][3]]
        for square in owners:
            square["nodes"] += 1
        if not owners:
            problems.append(f"{net} source node {name} at ({x / DBU}, {y / DBU}) lies in no feed square of {net}")

    # Report every feed point
    for square in squares:
        x, y = square["point"]
        count = square["nodes"]
        print(f"feed: {net} {square['layer']} ({x}, {y}) fed at {count} grid node{'' if count == 1 else 's'}")
        if count == 0:
            problems.append(f"{net} feed point {square['layer']} ({x}, {y}) has no source node in its square")
    if added != len(nodes):
        problems.append(f"{spice_path} lists {len(nodes)} sources of {net}, but the solver added {added} "
                        f"(see {log_path})")
    if problems:
        fail(*problems)
    print(f"feed: {net} takes {len(nodes)} source nodes at its {len(squares)} feed points, as the solver added")


# Run every case and compare its outcome with the expected one
# A case folder holds the networks, an ir.log and expect.txt, whose lines
# are "NET pass" or "NET fail TEXT", TEXT being part of the failure message.
def self_test(folder):
    sources = folder / "sources.txt"
    cases = sorted(path for path in folder.iterdir() if path.is_dir()) if folder.is_dir() else []
    if not cases:
        fail(f"no test cases in {folder}")
    wrong = 0
    runs = 0
    for case in cases:
        for number, line in enumerate(read_text(case / "expect.txt").splitlines(), 1):
            fields = line.split(maxsplit=2)
            if len(fields) < 2 or fields[1] not in ("pass", "fail") or (fields[1] == "fail") != (len(fields) == 3):
                fail(f'{case / "expect.txt"}:{number}: unparsed line "{line}"')
            net, outcome = fields[0], fields[1]
            result = subprocess.run([sys.executable, __file__, net, str(sources), str(case / f"{net}.sp"),
                                     str(case / "ir.log")], capture_output=True, text=True)
            output = result.stdout + result.stderr
            runs += 1
            if outcome == "pass":
                good = result.returncode == 0 and "IR FAIL" not in output
            else:
                good = result.returncode == 1 and fields[2] in output
            failures = [text for text in output.splitlines() if text.startswith("IR FAIL")]
            print(f"feed self-test: {case.name} {net} exit {result.returncode}, expected {outcome}: "
                  f"{'as expected' if good else 'WRONG'}{' (' + failures[0] + ')' if failures else ''}")
            if not good:
                wrong += 1
                print(output, end="")
    if wrong:
        print(f"FEED SELF-TEST FAIL: {wrong} of {runs} runs did not end as expected")
        sys.exit(1)
    print(f"FEED SELF-TEST PASS: {runs} runs in {len(cases)} cases")


parser = argparse.ArgumentParser()
parser.add_argument("net", nargs="?")
parser.add_argument("sources", nargs="?", type=Path, help="feed points, one 'NET LAYER X Y' a line")
parser.add_argument("spice", nargs="?", type=Path, help="network written by write_pg_spice")
parser.add_argument("log", nargs="?", type=Path, help="solver log with the PSM solve debug lines")
parser.add_argument("--keep", type=Path, help="write the title and source list of the network here")
parser.add_argument("--self-test", nargs="?", type=Path, const=Path(__file__).resolve().parents[2] / "tests/cases/feed",
                    metavar="FOLDER")
arguments = parser.parse_args()
if arguments.self_test:
    self_test(arguments.self_test)
elif None in (arguments.net, arguments.sources, arguments.spice, arguments.log):
    parser.error("give NET SOURCES SPICE LOG, or --self-test")
else:
    check(arguments.net, arguments.sources, arguments.spice, arguments.log, arguments.keep)
