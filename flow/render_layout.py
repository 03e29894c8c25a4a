# ----------------------------------------------------------------------------
# render_layout.py : layout picture by unit, without fill
# ----------------------------------------------------------------------------
# Usage: openroad -python -exit flow/render_layout.py DATABASE OUT.png TITLE [WIDTH]
import re
import struct
import sys
import zlib

import numpy
import odb
import klayout.db as kdb

database = sys.argv[1]
picture = sys.argv[2]
title = sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

# ============================================================================
# Units and colours
# ============================================================================
# A register carries the hierarchical name of the bit that it drives, so the
# first match below names its unit. Logic cells and buffers are anonymous
# after the flat synthesis and take the unit of their neighbours.
units = [
    ("ECO 1 cells",              r"^eco1_",                                           (230,  20, 200)),
    ("command capture",          r"u_subchannel\d\.(u_capture\.|capture_)",          (156, 117,  95)),
    ("bank shadow",              r"u_subchannel\d\.(u_shadow\.|shadow_)",            ( 78, 121, 167)),
    ("history",                  r"u_subchannel\d\.u_history\.",                     (118, 183, 178)),
    ("rank timing",              r"u_subchannel\d\.u_rank_timing\.",                 ( 89, 161,  79)),
    ("record",                   r"u_subchannel\d\.|^record|^marker_|^check_",        (237, 201,  72)),
    ("window",                   r"u_window\.|^merge_",                               (242, 142,  43)),
    ("packer",                   r"u_packer\.|^packet_",                              (225,  87,  89)),
    ("registers and trigger",    r"u_regs\.|u_apb_bridge\.|u_timebase\.|u_trigger\.|^(triggers|apb_|bus_|trig_out|time_now)", (160, 160,  60)),
    ("buffer and drain",         r"u_trace_buffer\.|u_drain\.|^fifo_write_",          (176, 122, 161)),
    ("FIFO and stream",          r"u_async_fifo\.|u_axis_out\.|^m_axis_",             (255, 157, 167)),
]
other_colour = (200, 200, 200)
clock_colour = (20, 20, 20)
macro_colour = (70, 70, 70)
band_colour = (30, 50, 120)
background = (255, 255, 255)
core_colour = (242, 242, 242)

# Nets with more pins than this (resets, scan enable, selects) say nothing
# about where a cell belongs.
fanout_limit = 40

# ============================================================================
# Database
# ============================================================================
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))

macros = []
cells = []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if kind == "BLOCK":
        macros.append(inst)
    elif kind in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(inst)

index = {inst.getId(): number for number, inst in enumerate(cells)}

# ============================================================================
# Unit of every cell
# ============================================================================
# Cells that drive a clock net form the tree (roots, buffers, gates).
eco_group = 0
clock_group = len(units)
other_group = len(units) + 1
label = numpy.full(len(cells), -1, dtype=numpy.int32)
for number, inst in enumerate(cells):
    for term in inst.getITerms():
        net = term.getNet()
        if term.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            label[number] = clock_group
            break
    if label[number] >= 0:
        continue
    name = inst.getName()
    for group, (_, pattern, _) in enumerate(units):
        if re.search(pattern, name):
            label[number] = group
            break

sources = []
targets = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        continue
    terms = net.getITerms()
    if len(terms) < 2 or len(terms) > fanout_limit:
        continue
    members = [index[t.getInst().getId()] for t in terms if t.getInst().getId() in index]
    for member in members:
        for other in members:
            if other != member:
                sources.append(member)
                targets.append(other)
sources = numpy.array(sources, dtype=numpy.int64)
targets = numpy.array(targets, dtype=numpy.int64)

# Each round gives every unnamed cell the most common unit among its named or
# already labelled neighbours, until no label changes.
seeded = label >= 0
for _ in range(100):
    # The ECO's cells are drawn on their own and lend no unit to the others.
    valid = (label[targets] >= 0) & (label[targets] != clock_group) & (label[targets] != eco_group)
    votes = numpy.zeros((len(cells), len(units)), dtype=numpy.int32)
    numpy.add.at(votes, (sources[valid], label[targets[valid]]), 1)
    update = numpy.where(~seeded & (votes.sum(axis=1) > 0), votes.argmax(axis=1), label)
    if numpy.array_equal(update, label):
        break
    label = update
label[label < 0] = other_group

# ============================================================================
# Raster of the cells
# ============================================================================
def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int(round((box.xMax() - die.xMin()) * scale)))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int(round((die.yMax() - box.yMin()) * scale)))
    return max(x0, 0), min(x1, width), max(y0, 0), min(y1, height)

groups = len(units) + 2
coverage = numpy.zeros((groups, height, width), dtype=numpy.float32)
clock_cells = []
for number, inst in enumerate(cells):
    x0, x1, y0, y1 = pixels(inst.getBBox())
    if label[number] == clock_group:
        clock_cells.append((x0, x1, y0, y1))
    else:
        coverage[label[number], y0:y1, x0:x1] += 1.0

# A 5 x 5 pixel average turns the rows of single cells into regions whose
# shade follows the local density.
padded = numpy.pad(coverage, ((0, 0), (2, 2), (2, 2)))
smooth = sum(padded[:, dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5)) / 25.0
total = smooth.sum(axis=0)
winner = smooth.argmax(axis=0)
level = numpy.clip(numpy.round(total / 0.7 * 4) / 4, 0, 1)

palette = numpy.array([colour for _, _, colour in units] + [clock_colour, other_colour], dtype=numpy.float32)
image = numpy.empty((height, width, 3), dtype=numpy.float32)
image[:] = background
cx0, cx1, cy0, cy1 = pixels(core)
image[cy0:cy1, cx0:cx1] = core_colour
shade = level[..., None]
image = image * (1 - shade) + palette[winner] * shade

# ============================================================================
# Reserved M7 bands
# ============================================================================
bands = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7"]
rows, columns = numpy.indices((height, width))
hatch = ((rows + columns) % 9) < 2
for band in bands:
    x0, x1, y0, y1 = pixels(band)
    area = numpy.zeros((height, width), dtype=bool)
    area[y0:y1, x0:x1] = True
    image[area & hatch] = image[area & hatch] * 0.35 + numpy.array(band_colour) * 0.65
    image[y0:y1, [x0, x1 - 1]] = band_colour

# ============================================================================
# Macros
# ============================================================================
for inst in macros:
    x0, x1, y0, y1 = pixels(inst.getBBox())
    image[y0:y1, x0:x1] = macro_colour
    image[y0:y1, [x0, x1 - 1]] = clock_colour
    image[[y0, y1 - 1], x0:x1] = clock_colour

# ============================================================================
# Clock tree
# ============================================================================
# The tree is followed from the clock ports through buffers, inverters and
# the root muxes, and stops at the clock gates. Leaf nets to registers are
# not drawn, since they would cover the cells. A routed net is drawn from its
# wires, an unrouted one as straight lines from its driver to its loads.
def line(x0, y0, x1, y1):
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    xs = numpy.clip(numpy.round(numpy.linspace(x0, x1, steps)).astype(int), 0, width - 1)
    ys = numpy.clip(numpy.round(numpy.linspace(y0, y1, steps)).astype(int), 0, height - 1)
    image[ys, xs] = clock_colour

def centre(box):
    return ((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale, (die.yMax() - (box.yMin() + box.yMax()) / 2) * scale

def in_tree(inst):
    number = index.get(inst.getId())
    return inst.getMaster().getType() == "BLOCK" or (number is not None and label[number] == clock_group)

pending = [term.getNet() for term in block.getBTerms()
           if term.getNet() is not None and term.getNet().getSigType() == "CLOCK" and term.getIoType() == "INPUT"]
visited = set()
tree_nets = 0
while pending:
    net = pending.pop()
    if net.getId() in visited:
        continue
    visited.add(net.getId())
    loads = [t.getInst() for t in net.getITerms() if t.isInputSignal()]
    if not any(in_tree(inst) for inst in loads):
        continue
    tree_nets += 1
    for inst in loads:
        if in_tree(inst) and not inst.getMaster().getName().startswith("ICG"):
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    pending.append(term.getNet())
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    x0, x1, y0, y1 = pixels(shape.shape.getBox())
                    image[y0:y1, x0:x1] = clock_colour
        continue
    drivers = [t.getInst().getBBox() for t in net.getITerms() if t.isOutputSignal()]
    drivers += [pin.getBBox() for term in net.getBTerms() for pin in term.getBPins()]
    if not drivers:
        continue
    source = centre(drivers[0])
    for inst in loads:
        if in_tree(inst):
            line(*source, *centre(inst.getBBox()))

for x0, x1, y0, y1 in clock_cells:
    image[y0:y1, x0:x1] = clock_colour

# ============================================================================
# Outline and legend
# ============================================================================
image[[0, height - 1], :] = clock_colour
image[:, [0, width - 1]] = clock_colour

text_height = 12
generator = kdb.TextGenerator.default_generator()

def text_mask(string):
    region = generator.text(string, 0.001, 1.0)
    box = region.bbox()
    pitch = max(box.height() // text_height, 1)
    columns_needed = box.width() // pitch + 2
    grid = region.rasterize(kdb.Point(box.left, box.bottom - pitch), kdb.Vector(pitch, pitch),
                            columns_needed, text_height + 2)
    area = float(pitch * pitch)
    return numpy.array(grid[::-1], dtype=numpy.float32) / area > 0.45

entries = [(name, colour) for name, _, colour in units]
entries += [("clock tree", clock_colour), ("macro", macro_colour), ("M7 reserved", band_colour), ("other", other_colour)]
per_row = 4
cell_width = int(width * 0.24)
legend_rows = (len(entries) + per_row - 1) // per_row + 1
legend = numpy.empty(((text_height + 10) * legend_rows + 8, width, 3), dtype=numpy.float32)
legend[:] = background

def put_text(string, x, y):
    mask = text_mask(string)
    rows_used = min(mask.shape[0], legend.shape[0] - y)
    columns_used = min(mask.shape[1], width - x)
    target = legend[y:y + rows_used, x:x + columns_used]
    target[mask[:rows_used, :columns_used]] = clock_colour

put_text(title, 8, 6)
for number, (name, colour) in enumerate(entries):
    x = 8 + (number % per_row) * cell_width
    y = 6 + (number // per_row + 1) * (text_height + 10)
    legend[y:y + text_height + 2, x:x + 20] = colour
    if name == "M7 reserved":
        swatch = legend[y:y + text_height + 2, x:x + 20]
        swatch[:] = core_colour
        stripes = ((numpy.indices(swatch.shape[:2]).sum(axis=0)) % 9) < 2
        swatch[stripes] = band_colour
    put_text(name, x + 26, y)

picture_rgb = numpy.clip(numpy.concatenate([image, legend]), 0, 255).astype(numpy.uint8)

# ============================================================================
# PNG
# ============================================================================
# The Python of OpenROAD has no imaging package, so the PNG is written here.
# A palette PNG, when the picture has at most 256 colours, keeps it small
# enough for the README.
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

rows_out, columns_out, _ = picture_rgb.shape
packed = (picture_rgb[..., 0].astype(numpy.uint32) << 16) | (picture_rgb[..., 1].astype(numpy.uint32) << 8) | picture_rgb[..., 2]
colours, indexed = numpy.unique(packed, return_inverse=True)
if len(colours) <= 256:
    header = struct.pack(">IIBBBBB", columns_out, rows_out, 8, 3, 0, 0, 0)
    table = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours.tolist())
    raw = indexed.reshape(rows_out, columns_out).astype(numpy.uint8)
    extra = chunk(b"PLTE", table)
else:
    header = struct.pack(">IIBBBBB", columns_out, rows_out, 8, 2, 0, 0, 0)
    raw = picture_rgb.reshape(rows_out, columns_out * 3)
    extra = b""
scanlines = numpy.hstack([numpy.zeros((rows_out, 1), dtype=numpy.uint8), raw]).tobytes()
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", header))
    out.write(extra)
    out.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    out.write(chunk(b"IEND", b""))

counts = numpy.bincount(label, minlength=groups)
summary = ", ".join(f"{name} {counts[group]}" for group, (name, _, _) in enumerate(units))
print(f"wrote {picture} ({columns_out} x {rows_out}, {len(colours)} colours)")
print(f"cells {len(cells)}: {summary}, clock tree {counts[clock_group]}, unassigned {counts[other_group]}")
print(f"tree nets drawn {tree_nets}, macros {len(macros)}, M7 bands {len(bands)}")
