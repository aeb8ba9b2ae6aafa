import argparse
import csv
import re
import struct
import zlib

import klayout.db as db
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
parser.add_argument("def_file", help="placed or routed DEF, for the outline, blockages and macros")
parser.add_argument("picture")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro to outline")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--full-scale-mv", type=float, help="top of the colour scale, default the worst drop")
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=int, default=3, help="pixels per um")
parser.add_argument("--skip", default=r"^(FILLER|TAP|PHY_EDGE|DECAP)", help="cells left out of the worst drop")
args = parser.parse_args()

# drop at each supply pin
names, xs, ys, volts = [], [], [], []
with open(args.voltages) as stream:
    for row in csv.DictReader(stream):
        names.append(row["Instance"].replace("\\", ""))
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        volts.append(float(row["Voltage"]))
xs, ys, volts = np.array(xs), np.array(ys), np.array(volts)
ground = np.median(volts) < args.supply / 2
drops = 1e3 * (volts if ground else args.supply - volts)

# macro sizes and the layout's outline
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

units, die, blockages, macros = 1000.0, None, [], []
section = None
statement = ""
with open(args.def_file) as stream:
    for line in stream:
        if section is None:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = float(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = [int(value) / units for value in match.groups()]
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        statement += line
        if ";" not in line:
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match and match[2] in sizes:
                width, height = sizes[match[2]]
                if match[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match[3]) / units, int(match[4]) / units
                macros.append((match[1], match[2], x, y, x + width, y + height))
        elif section == "BLOCKAGES" and "PLACEMENT" in statement:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append([int(value) / units for value in box])
        statement = ""
if die is None:
    raise SystemExit(f"{args.def_file}: no DIEAREA")

# worst drop in each um square
scale = args.scale
x0, y0, x1, y1 = die
columns, rows = int(np.ceil(x1 - x0)), int(np.ceil(y1 - y0))
worst = np.full((rows, columns), -1.0)
column = np.clip((xs - x0).astype(int), 0, columns - 1)
row = np.clip((ys - y0).astype(int), 0, rows - 1)
np.maximum.at(worst, (row, column), drops)

# squares between pins of wide cells take the worst of their neighbours
holes = worst < 0
padded = np.pad(worst, 1, constant_values=-1.0)
around = np.max([padded[dy:dy + rows, dx:dx + columns] for dy in range(3) for dx in range(3)], axis=0)
worst[holes] = around[holes]

full_scale = args.full_scale_mv or max(float(drops.max()), 1e-3)
ramp = np.array([[48, 18, 59], [70, 107, 227], [40, 187, 236], [49, 242, 153], [162, 252, 60],
                 [237, 208, 58], [251, 128, 34], [208, 47, 5], [122, 4, 3]], dtype=float)


def colours(values):
    position = np.clip(values / full_scale, 0, 1) * (len(ramp) - 1)
    low = np.minimum(position.astype(int), len(ramp) - 2)
    share = (position - low)[..., None]
    return ramp[low] * (1 - share) + ramp[low + 1] * share


# drop map, with the die light grey where no pin stands
field = np.full((rows, columns, 3), 235.0)
for bx0, by0, bx1, by1 in blockages:
    field[int(by0 - y0):int(np.ceil(by1 - y0)), int(bx0 - x0):int(np.ceil(bx1 - x0))] = 255
filled = worst >= 0
field[filled] = colours(worst[filled])
field = np.repeat(np.repeat(field[::-1], scale, axis=0), scale, axis=1)

margin, bar_width, title_height = 20, 140, 40
height = field.shape[0] + 2 * margin + title_height
width = field.shape[1] + 2 * margin + bar_width
image = np.full((height, width, 3), 255.0)
top, left = margin + title_height, margin
image[top:top + field.shape[0], left:left + field.shape[1]] = field


def to_pixels(x, y):
    return left + round((x - x0) * scale), top + round((y1 - y) * scale)


def frame(box, colour, thickness=2):
    px0, py1 = to_pixels(box[0], box[1])
    px1, py0 = to_pixels(box[2], box[3])
    image[py0:py0 + thickness, px0:px1] = colour
    image[py1 - thickness:py1, px0:px1] = colour
    image[py0:py1, px0:px0 + thickness] = colour
    image[py0:py1, px1 - thickness:px1] = colour


def write(text, x, y, size=14, colour=(0, 0, 0)):
    """Text with its lower left corner at pixel (x, y)."""
    if not text:
        return
    glyphs = db.TextGenerator.default_generator().text(text, 0.001, size)
    box = glyphs.bbox()
    wide, high = box.right // 1000 + 2, box.top // 1000 + 2
    cover = np.array(glyphs.rasterize(db.Point(0, 0), db.Vector(1000, 1000), wide, high)) / 1e6
    cover = np.clip(cover[::-1], 0, 1)[..., None]
    ya, xa = y - high, x
    yb, xb = min(y, height), min(x + wide, width)
    cover = cover[:yb - ya, :xb - xa]
    image[ya:yb, xa:xb] = image[ya:yb, xa:xb] * (1 - cover) + np.array(colour) * cover


frame(die, (90, 90, 90))
for box in blockages:
    frame(box, (90, 90, 90))
for name, master, *box in macros:
    frame(box, (0, 0, 0))
    if box[2] - box[0] > 60:
        own = [drops[index] for index in np.flatnonzero(np.array(names) == name)]
        label = name + (f"  {max(own):.1f} mV" if own else "")
        px, py = to_pixels(box[0], box[3])
        write(label, px + 6, py + 22)

loads = np.array([not re.match(args.skip, name) for name in names])
peak = int(np.flatnonzero(loads)[np.argmax(drops[loads])])
px, py = to_pixels(xs[peak], ys[peak])
image[py - 7:py + 8, px - 1:px + 2] = 0
image[py - 1:py + 2, px - 7:px + 8] = 0

net = "ground" if ground else "supply"
headline = args.title or f"static drop on the {net}"
write(f"{headline}: worst {drops[peak]:.1f} mV ({100 * drops[peak] / 1e3 / args.supply:.2f}%) at {names[peak]} "
      f"({xs[peak]:.1f}, {ys[peak]:.1f})", margin, margin + 22, 16)

# colour bar in mV with the limit marked
bar_left, bar_top, bar_bottom = left + field.shape[1] + 25, top, top + field.shape[0]
steps = np.linspace(full_scale, 0, bar_bottom - bar_top)
image[bar_top:bar_bottom, bar_left:bar_left + 24] = colours(steps)[:, None, :]
limit = 10 * args.limit_pct * args.supply
for value in list(np.linspace(0, full_scale, 5)) + ([limit] if limit < full_scale else []):
    y = bar_bottom - round(value / full_scale * (bar_bottom - bar_top - 1)) - 1
    ink = (200, 0, 0) if value == limit else (0, 0, 0)
    image[y:y + 2, bar_left - 4:bar_left + 28] = ink
    write(f"{value:.1f}" + (" limit" if value == limit else ""), bar_left + 32, y + 6, 12, ink)
write("mV", bar_left, bar_top - 6, 12)

pixels = image.astype(np.uint8)
raw = b"".join(b"\x00" + pixels[line].tobytes() for line in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
