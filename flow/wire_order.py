# Wire order for extraction
import re
import sys

import odb
from openroad import Design, Tech

database, rules, def_file, report_file = sys.argv[1:5]
Decoder = odb.dbWireDecoder
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def path_starts(wire):
    decoder = Decoder()
    decoder.begin(wire)
    starts = 0
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return starts
        if opcode == Decoder.PATH:
            starts += 1


def def_routing(lines, name):
    starts = [index for index, line in enumerate(lines) if line.split()[:2] == ["-", name]]
    if len(starts) != 1:
        raise SystemExit("wire_order: %s is not once in the DEF" % name)
    end = starts[0]
    while not lines[end].rstrip().endswith(";"):
        end += 1
    statements = []
    for line in lines[starts[0]:end + 1]:
        words = line.split()
        if words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]:
            statements.append(" ".join(words[2 if words[0] == "+" else 1:]).rstrip(" ;"))
    return starts[0], end, statements


def read_paths(wire, rects):
    rects = list(rects)
    decoder = Decoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            paths.append((decoder.getLayer().getName(), decoder.getWireType(), []))
        elif opcode == Decoder.POINT:
            paths[-1][2].append(("point", tuple(decoder.getPoint())))
        elif opcode == Decoder.POINT_EXT:
            paths[-1][2].append(("point", tuple(decoder.getPoint_ext())))
        elif opcode == Decoder.TECH_VIA:
            paths[-1][2].append(("tech_via", decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            paths[-1][2].append(("via", decoder.getVia().getName()))
        elif opcode == Decoder.RECT and rects:
            paths[-1][2].append(("rect", rects.pop(0)))
        else:
            raise SystemExit("wire_order: opcode %d in the wire of %s" % (opcode, wire.getNet().getName()))
    if rects:
        raise SystemExit("wire_order: the DEF has more patches for %s" % wire.getNet().getName())
    return paths


def write_paths(net, paths):
    block = net.getBlock()
    tech = block.getDb().getTech()
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, wire_type, items in paths:
        encoder.newPath(tech.findLayer(layer), wire_type)
        for kind, value in items:
            if kind == "point":
                encoder.addPoint(*value)
            elif kind == "tech_via":
                encoder.addTechVia(tech.findVia(value))
            elif kind == "via":
                encoder.addVia(block.findVia(value))
            else:
                encoder.addRect(*value)
    encoder.end()


def orders(paths):
    key = lambda path: (path[0], repr(path[2]))
    yield "sorted", sorted(paths, key=key)
    yield "reversed", paths[::-1]
    yield "sorted and reversed", sorted(paths, key=key, reverse=True)


# Order every wire as the extractor does
tech = Tech()
scratch = Design(tech)
scratch.readDb(database)
scratch.evalTclString("define_process_corner -ext_model_index 0 X")
scratch.evalTclString("extract_parasitics -ext_model_file %s" % rules)
logger = scratch.getLogger()
scratch_block = scratch.getBlock()
split = []
for net in scratch_block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    if path_starts(net.getWire()) > 1:
        split.append(net.getName())
print("wire_order: %d of %d nets left in pieces by the extractor's wire order"
      % (len(split), len(scratch_block.getNets())))

# Reorder the paths of each split net
# The extractor joins a net's paths in the order the router wrote them, and
# some orders leave a connected net in pieces. The same paths are written
# again in another order that it joins, so no shape changes. The decoder
# cannot return a patch in Python, so patches come from the finish stage's
# DEF, in the same order.
with open(def_file) as def_in:
    def_lines = def_in.read().split("\n")
database_out = odb.dbDatabase.create()
odb.read_db(database_out, database)
block = database_out.getChip().getBlock()
results = []
for name in split:
    start, end, statements = def_routing(def_lines, name)
    rects = [tuple(int(value) for value in found.groups())
             for statement in statements for found in RECT.finditer(statement)]
    paths = read_paths(block.findNet(name).getWire(), rects)
    chosen = None
    for label, order in orders(paths):
        trial = scratch_block.findNet(name)
        write_paths(trial, order)
        trial.setWireOrdered(False)
        odb.orderWires(logger, scratch_block)
        if path_starts(trial.getWire()) == 1:
            chosen = label
            write_paths(block.findNet(name), order)
            break
    results.append((name, len(paths), chosen))
    print("wire_order: %s: %d paths, %s" % (name, len(paths), "written " + chosen if chosen else "no order joins them"))

# Report
with open(report_file, "w") as report:
    report.write("Nets left in pieces by the extractor's wire order: %d\n" % len(split))
    for name, count, chosen in results:
        report.write("%s  %d paths  %s\n" % (name, count, "written " + chosen if chosen else "no order joins them"))
if any(chosen is None for name, count, chosen in results):
    raise SystemExit("wire_order: some nets stay in pieces")

# Check that only the order of the statements changed
odb.write_def(block, def_file + ".new")
with open(def_file + ".new") as def_in:
    new_lines = def_in.read().split("\n")
old_rest, new_rest = list(def_lines), list(new_lines)
for name in split:
    old_start, old_end, old_statements = def_routing(old_rest, name)
    new_start, new_end, new_statements = def_routing(new_rest, name)
    if sorted(old_statements) != sorted(new_statements):
        raise SystemExit("wire_order: the wires of %s changed" % name)
    del old_rest[old_start:old_end + 1]
    del new_rest[new_start:new_end + 1]
if old_rest != new_rest:
    raise SystemExit("wire_order: the DEF changed outside the reordered nets")

# Write the database and DEF
odb.write_db(database_out, database)
with open(def_file, "w") as def_out:
    def_out.write("\n".join(new_lines))
print("wire_order: wrote %s and %s" % (database, def_file))
