import os
import re
import sys

raw_file, shapes_file, lef_file = sys.argv[1:4]
obstruction_layers = [f"M{index}" for index in range(1, 8)]

with open(raw_file) as stream:
    raw = stream.read()

straps = {}
spacing = {}
with open(shapes_file) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "strap":
            straps.setdefault(fields[1], []).append((fields[2], *map(float, fields[3:7])))
        elif fields[0] == "spacing":
            spacing[fields[1]] = float(fields[2])
        else:
            sys.exit(f"abstract_lef: unknown line in {shapes_file}: {line.strip()}")
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"abstract_lef: no M8 or M9 strap of {net} in {shapes_file}")

macro = re.search(r"^MACRO (\S+)$", raw, re.M).group(1)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", raw, re.M)
width, height = float(size.group(1)), float(size.group(2))

# signal pins stay as written; the supply pins and the obstructions are replaced
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", raw, re.M | re.S)
signal_pins = [(name, body) for name, body in pins if "USE SIGNAL" in body or "USE CLOCK" in body]
if len(signal_pins) + 2 != len(pins):
    sys.exit(f"abstract_lef: {len(pins)} pins in {raw_file}, of which {len(signal_pins)} signal pins")

# each pin is cut out of its layer's obstruction, widened by the layer's spacing on the sides and the far end
slots = {layer: [] for layer in obstruction_layers}
for name, body in signal_pins:
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            if layer not in slots:
                sys.exit(f"abstract_lef: pin {name} on {layer}, outside {obstruction_layers[0]} to {obstruction_layers[-1]}")
            gap = spacing[layer]
            if x0 <= 0:
                slots[layer].append(("west", y0 - gap, y1 + gap, x1 + gap))
            elif x1 >= width:
                slots[layer].append(("east", y0 - gap, y1 + gap, width - x0 + gap))
            elif y0 <= 0:
                slots[layer].append(("south", x0 - gap, x1 + gap, y1 + gap))
            elif y1 >= height:
                slots[layer].append(("north", x0 - gap, x1 + gap, height - y0 + gap))
            else:
                sys.exit(f"abstract_lef: pin {name} does not touch the outline")


def gaps(low, high, cuts):
    """the parts of [low, high] outside the cut intervals"""
    parts = []
    position = low
    for start, end in sorted(cuts):
        if start > position:
            parts.append((position, min(start, high)))
        position = max(position, end)
    if position < high:
        parts.append((position, high))
    return [(a, b) for a, b in parts if b - a > 1e-6]


def obstruction(layer):
    depth = {edge: max([slot[3] for slot in slots[layer] if slot[0] == edge], default=0.0)
             for edge in ("west", "east", "south", "north")}
    cuts = {edge: [(slot[1], slot[2]) for slot in slots[layer] if slot[0] == edge] for edge in depth}
    left, right = depth["west"], width - depth["east"]
    bottom, top = depth["south"], height - depth["north"]
    rects = [(left, bottom, right, top)]
    for a, b in gaps(0.0, height, cuts["west"]):
        rects.append((0.0, a, left, b))
    for a, b in gaps(0.0, height, cuts["east"]):
        rects.append((right, a, width, b))
    for a, b in gaps(left, right, cuts["south"]):
        rects.append((a, 0.0, b, bottom))
    for a, b in gaps(left, right, cuts["north"]):
        rects.append((a, top, b, height))
    return [rect for rect in rects if rect[2] - rect[0] > 1e-6 and rect[3] - rect[1] > 1e-6]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return indent + "RECT " + " ".join(number(value) for value in rect) + " ;"


head = raw[:raw.index("  PIN ")]
lines = [head.rstrip("\n")]
for name, body in signal_pins:
    lines.append(f"  PIN {name}\n{body}  END {name}")

# supply pins on the chip grid's straps
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in ("M8", "M9"):
        shapes = sorted(strap[1:] for strap in straps[net] if strap[0] == layer)
        if not shapes:
            sys.exit(f"abstract_lef: {net} has no strap on {layer}")
        lines.append(f"      LAYER {layer} ;")
        lines += [rect_line(shape, "        ") for shape in shapes]
    lines += ["    END", f"  END {net}"]

lines.append("  OBS")
for layer in obstruction_layers:
    lines.append(f"    LAYER {layer} ;")
    lines += [rect_line(rect, "      ") for rect in obstruction(layer)]
lines += ["  END", f"END {macro}", "END LIBRARY", ""]

with open(lef_file + ".partial", "w") as stream:
    stream.write("\n".join(lines))
os.replace(lef_file + ".partial", lef_file)
print(f"abstract_lef: {lef_file}, {len(signal_pins)} signal pins, "
      f"{sum(len(s) for s in slots.values())} pin slots, "
      f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M8 and M9")
