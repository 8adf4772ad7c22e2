# ------------------------------------------------------------------------------
# congestion_map.py
# Global route demand by layer, region, unit and signal
# ------------------------------------------------------------------------------

# Run as: openroad -python scripts/congestion_map.py GRT_ODB CONGESTION_RPT OUT [PNG]
# GRT_ODB is a database written after global route, so that every net holds
# its route guides. CONGESTION_RPT is the global router's congestion report.
# PNG, if given, gets a picture of the report's overflow over the macros.

import collections
import re
import struct
import sys
import zlib

import odb

BIN = 20.0
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
INSERTED = re.compile(r"^(wire|fanout_tree_|load_slew|rebuffer|hold|input|output|split|clone)\d+")
UNNAMED = re.compile(r"^(_\d+_|net\d+|.*_net$|.*net\d+$)")

if len(sys.argv) not in (4, 5):
    sys.exit("usage: congestion_map.py GRT_ODB CONGESTION_RPT OUT [PNG]")
odb_path, report_path, out_path = sys.argv[1:4]
png_path = sys.argv[4] if len(sys.argv) == 5 else None

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
nets = [n for n in block.getNets() if n.getSigType() not in ("POWER", "GROUND")]
guided = sum(1 for n in nets if n.getGuides())
if guided < len(nets) // 2:
    sys.exit("congestion_map: only %d of %d nets have route guides" % (guided, len(nets)))

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Registers keep their unit prefix. Every other cell takes the unit that most
# of its neighbours on nets of up to 64 pins belong to, repeated until stable.
insts = list(block.getInsts())
unit = {}
for inst in insts:
    name = inst.getName()
    if name.startswith("u_") and "." in name:
        unit[name] = name.split(".")[0]
for _ in range(8):
    found = {}
    for inst in insts:
        name = inst.getName()
        if name in unit or inst.getMaster().isBlock():
            continue
        votes = collections.Counter()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            pins = net.getITerms()
            if len(pins) > 64:
                continue
            for pin in pins:
                other = unit.get(pin.getInst().getName())
                if other:
                    votes[other] += 1
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# A net driven by an inserted buffer is counted with the net that feeds it
def source(net, depth=0):
    inst = driver(net)
    if inst is None or depth > 40 or not INSERTED.match(inst.getName()):
        return net
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return source(iterm.getNet(), depth + 1)
    return net


# Signal group: the net's own name, or the register that drives it, or the
# signal that most of the driving gate's inputs come from, as f(...)
def signal(net, depth=0):
    name = net.getName().replace("\\", "")
    if not UNNAMED.match(name):
        return re.sub(r"\[\d+\]", "[*]", name)
    inst = driver(net)
    if inst is None:
        return "undriven"
    inst_name = inst.getName().replace("\\", "")
    if inst_name.startswith("u_"):
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*", "", inst_name))
    if depth >= 3:
        return "logic"
    inputs = collections.Counter()
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            inputs[signal(source(iterm.getNet()), depth + 1)] += 1
    if not inputs:
        return "logic"
    return "f(" + inputs.most_common(1)[0][0] + ")"


# ------------------------------------------------------------------------------
# Guide demand
# ------------------------------------------------------------------------------

demand = collections.defaultdict(collections.Counter)
wire_by_signal = collections.Counter()
wire_by_unit = collections.Counter()
total = 0.0
for net in nets:
    length = 0.0
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        box = guide.getBox()
        x0, y0 = box.xMin() / dbu, box.yMin() / dbu
        x1, y1 = box.xMax() / dbu, box.yMax() / dbu
        length += max(x1 - x0, y1 - y0)
        if layer not in PITCH:
            continue
        if layer in HORIZONTAL:
            fixed, low, high = (y0 + y1) / 2, x0, x1
        else:
            fixed, low, high = (x0 + x1) / 2, y0, y1
        while low < high:
            step = min(high, (int(low // BIN) + 1) * BIN)
            key = (int(low // BIN), int(fixed // BIN)) if layer in HORIZONTAL else (int(fixed // BIN), int(low // BIN))
            demand[layer][key] += step - low
            low = step
    total += length
    if net.getSigType() == "CLOCK":
        wire_by_signal["clock nets"] += length
        continue
    origin = source(net)
    wire_by_signal[signal(origin)] += length
    inst = driver(origin)
    wire_by_unit[unit.get(inst.getName(), "other") if inst else "port"] += length

# ------------------------------------------------------------------------------
# Congestion report
# ------------------------------------------------------------------------------

overflow = collections.Counter()
overflow_cells = []
overflow_total = 0
entries = 0
for line in open(report_path):
    line = line.strip()
    if line.startswith("comment:"):
        match = re.search(r"overflow:(\d+)", line)
        if not match:
            sys.exit("congestion_map: unparsed line: " + line)
        value = int(match.group(1))
    elif line.startswith("bbox"):
        corner = re.findall(r"\(([\d.]+), ([\d.]+)\)", line)
        if not corner:
            sys.exit("congestion_map: unparsed line: " + line)
        x, y = float(corner[0][0]), float(corner[0][1])
        overflow[(int(x // BIN), int(y // BIN))] += value
        overflow_cells.append((x, y, value))
        overflow_total += value
        entries += 1
if entries == 0:
    sys.exit("congestion_map: no congested cell in " + report_path)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

die = block.getDieArea()
columns = int(die.xMax() / dbu // BIN) + 1
rows = int(die.yMax() / dbu // BIN) + 1


def grid(values, scale, title, out):
    out.write("\n%s\n" % title)
    out.write("     " + " ".join("%4d" % (x * BIN) for x in range(columns)) + "\n")
    for y in range(rows - 1, -1, -1):
        out.write("%4d " % (y * BIN) + " ".join("%4d" % round(values.get((x, y), 0) * scale) for x in range(columns)) + "\n")


with open(out_path, "w") as out:
    out.write("database %s\n" % odb_path)
    out.write("guide length %.0f um on %d nets, %d congested cells with %d overflow in the report\n"
              % (total, len(nets), entries, overflow_total))
    grid(overflow, 1.0, "Overflow by %g um bin (x across, y up, lower left corner in um)" % BIN, out)
    for layer in ("M2", "M4", "M6", "M3", "M5", "M7"):
        capacity = BIN / PITCH[layer] * BIN
        grid(demand[layer], 100.0 / capacity, "%s guide demand, percent of the bin's raw track length" % layer, out)
    out.write("\nGuide length by driving unit (um)\n")
    for name, value in wire_by_unit.most_common():
        out.write("%-24s %10.0f\n" % (name, value))
    out.write("\nGuide length by signal, inserted buffers counted with their source (um)\n")
    for name, value in wire_by_signal.most_common(60):
        out.write("%-56s %10.0f\n" % (name, value))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# One pixel a quarter micron. Overflow is summed in 2 um squares, shaded from
# white to red at the worst square, and macros are outlined in blue.
if png_path:
    scale = 4
    width = int(die.xMax() / dbu * scale) + 1
    height = int(die.yMax() / dbu * scale) + 1
    heat = collections.Counter()
    for x, y, value in overflow_cells:
        heat[(int(x // 2), int(y // 2))] += value
    peak = max(heat.values())
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (column, row), value in heat.items():
        level = int(255 * (1 - min(1.0, value / peak)))
        for y in range(row * 2 * scale, min(height, (row + 1) * 2 * scale)):
            for x in range(column * 2 * scale, min(width, (column + 1) * 2 * scale)):
                pixels[y][x] = (255, level, level)
    for inst in insts:
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0, y0 = int(box.xMin() / dbu * scale), int(box.yMin() / dbu * scale)
        x1, y1 = int(box.xMax() / dbu * scale), int(box.yMax() / dbu * scale)
        for x in range(x0, min(width, x1 + 1)):
            for y in (y0, y1, y0 + 1, y1 - 1):
                pixels[y][x] = (40, 80, 200)
        for y in range(y0, min(height, y1 + 1)):
            for x in (x0, x1, x0 + 1, x1 - 1):
                pixels[y][x] = (40, 80, 200)
    rows_data = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in reversed(pixels))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(png_path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows_data, 9)))
        picture.write(chunk(b"IEND", b""))

print(open(out_path).read())
