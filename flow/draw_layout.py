import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

boxes_file = sys.argv[1]
image_file = sys.argv[2]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
image_height = int(sys.argv[4]) if len(sys.argv) > 4 else 700
small_file = sys.argv[5] if len(sys.argv) > 5 else None

units = {
    "u_sequencer": (215, 70, 55),
    "u_mac_array": (240, 205, 50),
    "u_assembler": (140, 80, 190),
    "u_sched": (35, 155, 165),
    "u_extractor": (240, 140, 180),
    "u_fifo": (125, 75, 35),
    "u_regs": (120, 125, 35),
    "u_reg_port": (255, 135, 0),
}
kinds = {
    "stage1": (20, 120, 50),
    "stage2": (60, 175, 80),
    "stage3": (140, 225, 130),
    "other": (150, 150, 150),
    "clock": (0, 0, 0),
    "repair": (215, 0, 215),
    "hold": (0, 215, 255),
}
background = {
    "die": (255, 255, 255),
    "outline": (90, 90, 90),
    "core": (235, 235, 235),
    "blockage": (250, 240, 190),
    "macro": (70, 110, 200),
    "band": (0, 60, 20),
    "pin": (220, 0, 0),
    "wire": (25, 30, 90),
    "text": (0, 0, 0),
}
wire_opacity = 0.45

repair_names = re.compile(r"(rebuffer|split|clone|wire|load_slew|place|input|output)\d*$|.*_port_buffer$")
clock_names = re.compile(r"(clkbuf|delaybuf)_")
hold_names = re.compile(r"hold\d+$")
stage_names = re.compile(r"u_video\.stage(\d)_q\[")
anonymous_names = re.compile(r"_\d+_$")


def classify(name, master):
    if master.startswith("ICG") or clock_names.match(name):
        return "clock", None
    if hold_names.match(name):
        return "hold", None
    if repair_names.match(name):
        return "repair", None
    stage = stage_names.match(name)
    if stage:
        return "stage" + stage.group(1), "stage" + stage.group(1)
    if anonymous_names.match(name):
        return "gate", None
    top = re.sub(r"\d+$", "", name.split(".")[0])
    return "unit", top if top in units else "other"


# read the boxes
die = core = band = None
layer = None
macros = []
shapes = {"blockage": [], "pin": [], "wire": []}
cells = {}
fanout, fanin = defaultdict(list), defaultdict(list)
for line in open(boxes_file):
    item = line.split()
    tag = item[0]
    if tag == "cell":
        kind, unit = classify(item[6], item[7])
        cells[item[1]] = [kind, unit, [float(value) for value in item[2:6]]]
    elif tag == "net":
        fanout[item[1]].extend(item[2:])
        for load in item[2:]:
            fanin[load].append(item[1])
    elif tag == "die":
        die = [float(value) for value in item[1:5]]
    elif tag == "core":
        core = [float(value) for value in item[1:5]]
    elif tag == "band":
        band = [float(value) for value in item[1:5]]
    elif tag == "layer":
        layer = item[1]
    elif tag == "macro":
        macros.append([float(value) for value in item[2:6]])
    elif tag in shapes:
        shapes[tag].append([float(value) for value in item[1:5]])

# units of the anonymous gates and the buffers, from the flops and named cells one or two nets away
traced = {key: cell[1] for key, cell in cells.items() if cell[1] is not None}
untraced = [key for key, cell in cells.items() if cell[1] is None and cell[0] != "clock"]
for _ in range(2):
    found = {}
    for key in untraced:
        votes = Counter(traced[load] for load in fanout[key] if load in traced)
        if not votes:
            votes = Counter(traced[driver] for driver in fanin[key] if driver in traced)
        if votes:
            found[key] = votes.most_common(1)[0][0]
    traced.update(found)
    untraced = [key for key in untraced if key not in found]
kind_count = Counter(cell[0] for cell in cells.values())
gates = [key for key, cell in cells.items() if cell[0] == "gate"]
gate_share = sum(1 for key in gates if traced.get(key) not in (None, "other")) / max(len(gates), 1)
print(f"draw layout: {len(cells)} cells, {kind_count['clock']} in the clock tree, {kind_count['repair']} repair and {kind_count['hold']} hold buffers")
print(f"draw layout: {len(gates)} unnamed gates, {100 * gate_share:.1f}% of them traced to a unit")
print(f"draw layout: {len(shapes['wire'])} segments on {layer}")

# glyphs of 5 x 8 pixels with the descenders in the last two rows, one row a byte with the leftmost pixel in bit 4
glyphs = {
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000e100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00", "0": "0e11131519110e00", "1": "040c040404040e00",
    "2": "0e11010204081f00", "3": "1f02040201110e00", "4": "02060a121f020200", "5": "1f101e0101110e00",
    "6": "0608101e11110e00", "7": "1f01020408080800", "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "_": "0000000000001f00", "-": "0000001f00000000", " ": "0000000000000000", "M": "111b151511111100",
}


class Canvas:
    def __init__(self, width, height, colour):
        self.width, self.height = width, height
        self.rows = [bytearray(bytes(colour) * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width), min(y1, self.height)
        if x1 <= x0:
            return
        span = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            self.rows[y][3 * x0:3 * x1] = span

    def text(self, x, y, label, colour, size):
        for position, char in enumerate(label):
            code = bytes.fromhex(glyphs[char])
            for row, bits in enumerate(code):
                for column in range(5):
                    if bits & (16 >> column):
                        left = x + (6 * position + column) * size
                        self.fill(left, y + row * size, left + size, y + (row + 1) * size, colour)

    def paste(self, other, x, y):
        for row in range(other.height):
            self.rows[y + row][3 * x:3 * (x + other.width)] = other.rows[row]

    def halved(self):
        small = Canvas(self.width // 2, self.height // 2, (0, 0, 0))
        for y in range(small.height):
            upper, lower, row = self.rows[2 * y], self.rows[2 * y + 1], small.rows[y]
            for x in range(3 * small.width):
                pixel, channel = divmod(x, 3)
                at = 6 * pixel + channel
                row[x] = (upper[at] + upper[at + 3] + lower[at] + lower[at + 3] + 2) // 4
        return small

    def write(self, name):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(name, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


legend = [(background["macro"], "macro")]
legend += [(colour, "u_sched0-7" if unit == "u_sched" else unit) for unit, colour in units.items()]
legend += [(kinds["stage" + stage], "stage " + stage) for stage in "123"]
legend += [
    (kinds["other"], "no unit"),
    (kinds["clock"], "clock tree"),
    (kinds["repair"], "repair buffer"),
    (kinds["hold"], "hold buffer"),
    (background["blockage"], "blockage"),
    (background["band"], "band edge"),
    (background["pin"], "pins"),
]
if shapes["wire"]:
    legend.insert(-1, (background["wire"], layer + " wires"))


def legend_grid(width, size):
    column = (14 + 6 * max(len(label) for _, label in legend)) * size
    columns = max((width - 4 * size) // column, 1)
    return column, -(-len(legend) // columns)


def compose(layout, width, size):
    margin = 4 * size
    column, rows = legend_grid(width, size)
    canvas = Canvas(width, layout.height + 3 * margin + 10 * size * rows, background["die"])
    canvas.paste(layout, (width - layout.width) // 2, margin)
    for entry, (colour, label) in enumerate(legend):
        left = margin + column * (entry // rows)
        top = layout.height + 2 * margin + 10 * size * (entry % rows)
        canvas.fill(left, top, left + 7 * size, top + 7 * size, colour)
        canvas.text(left + 10 * size, top, label, background["text"], size)
    return canvas


# the layout at an even size above the legend, so that the small picture halves it exactly
font_size = 2
image_width = image_width // 2 * 2
legend_height = 10 * font_size * legend_grid(image_width, font_size)[1]
scale = min((image_width - 8 * font_size) / die[2], (image_height - legend_height - 12 * font_size) / die[3])
width = int(die[2] * scale) // 2 * 2
height = int(die[3] * scale) // 2 * 2
scale = min(width / die[2], height / die[3])
layout = Canvas(width, height, background["die"])


def pixel_box(box, grow=0):
    x0, y0, x1, y1 = (round(value * scale) for value in box)
    return x0 - grow, height - max(y1, y0 + 1) - grow, max(x1, x0 + 1) + grow, height - y0 + grow


layout.fill(0, 0, width, height, background["outline"])
layout.fill(1, 1, width - 1, height - 1, background["die"])
layout.fill(*pixel_box(core), background["core"])
for box in shapes["blockage"]:
    layout.fill(*pixel_box(box), background["blockage"])
for order in ("gate", "unit", "stage1", "stage2", "stage3", "repair", "hold", "clock"):
    for key, (kind, unit, box) in cells.items():
        if kind != order:
            continue
        if kind in ("gate", "unit"):
            colour = units.get(traced.get(key)) or kinds.get(traced.get(key), kinds["other"])
        else:
            colour = kinds[kind]
        layout.fill(*pixel_box(box), colour)
for box in macros:
    layout.fill(*pixel_box(box), background["macro"])

# wires blended over the cells, darker where they bunch
cover = [0.0] * (width * height)
for box in shapes["wire"]:
    x0, y0, x1, y1 = pixel_box(box)
    share = min((box[2] - box[0]) * scale, (box[3] - box[1]) * scale, 1.0)
    for y in range(max(y0, 0), min(y1, height)):
        for x in range(max(x0, 0), min(x1, width)):
            cover[y * width + x] += share
for y in range(height):
    row = layout.rows[y]
    for x in range(width):
        amount = cover[y * width + x]
        if amount:
            alpha = wire_opacity * min(amount, 1.0)
            for channel in range(3):
                row[3 * x + channel] = round(row[3 * x + channel] * (1 - alpha) + background["wire"][channel] * alpha)

x0, y0, x1, y1 = pixel_box(band)
layout.fill(x0, y0, x1, y0 + 1, background["band"])
layout.fill(x0, y1 - 1, x1, y1, background["band"])
for box in shapes["pin"]:
    layout.fill(*pixel_box(box, 1), background["pin"])

compose(layout, image_width, font_size).write(image_file)
if small_file:
    compose(layout.halved(), image_width // 2, font_size // 2).write(small_file)
