import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--physical-netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--top", default="devonport_aud")
args = parser.parse_args()

failures = 0
checks = 0


def report(passed, text):
    global failures, checks
    checks += 1
    if not passed:
        failures += 1
    print(("pass " if passed else "FAIL ") + text)


def listed(names, limit=5):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def expand(token):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", token)
    if not match:
        return [token]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


# settings
settings = open(args.settings).read()
pin_layers = {}
for key in ("pin_layer_horizontal", "pin_layer_vertical"):
    match = re.search(rf"^set {key} (\S+)", settings, re.M)
    if not match:
        sys.exit(f"FAIL {key} not found in {args.settings}")
    pin_layers[key] = match.group(1)
edge_layer = {"west": pin_layers["pin_layer_horizontal"], "east": pin_layers["pin_layer_horizontal"],
              "north": pin_layers["pin_layer_vertical"], "south": pin_layers["pin_layer_vertical"]}

def layer_rects(text):
    """(layer, rectangles) for each LAYER statement of a LEF port or obstruction"""
    found = []
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]*;)*)", text):
        found.append((layer, [tuple(map(float, rect.split()[:4])) for rect in re.findall(r"RECT ([^;]*);", rects)]))
    return found


# abstract
lef = open(args.lef).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
width, height = float(size.group(1)), float(size.group(2))
lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    use = re.search(r"USE (\w+)", body).group(1)
    lef_pins[name] = {"direction": direction, "use": use,
                      "shapes": [(layer, rect) for layer, rects in layer_rects(body) for rect in rects]}
obs = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.M | re.S)
obstructions = dict(layer_rects(obs.group(1) if obs else ""))

signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
supply_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}


def edge_of(rect):
    x0, y0, x1, y1 = rect
    if x0 <= 1e-6:
        return "west"
    if x1 >= width - 1e-6:
        return "east"
    if y0 <= 1e-6:
        return "south"
    if y1 >= height - 1e-6:
        return "north"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(point, rect):
    return rect[0] - 1e-6 <= point[0] <= rect[2] + 1e-6 and rect[1] - 1e-6 <= point[1] <= rect[3] + 1e-6


# pins on their edges and layers
misplaced = []
for name, pin in signal_pins.items():
    if len(pin["shapes"]) != 1:
        misplaced.append(f"{name} ({len(pin['shapes'])} shapes)")
        continue
    layer, rect = pin["shapes"][0]
    edge = edge_of(rect)
    if edge == "inside" or layer != edge_layer[edge]:
        misplaced.append(f"{name} ({layer}, {edge})")
report(not misplaced, f"{len(signal_pins)} signal pins of the abstract each on one edge, on "
       f"{edge_layer['west']} at west and east and {edge_layer['north']} at north and south"
       + (f": {listed(misplaced)}" if misplaced else ""))

supply_layers = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in supply_pins.items()}
report(sorted(supply_pins) == ["VDD", "VSS"] and all(layers == ["M8", "M9"] for layers in supply_layers.values()),
       f"supply pins of the abstract on M8 and M9 straps: {supply_layers}")

expected_obstructions = [f"M{index}" for index in range(1, 8)]
report(sorted(obstructions) == expected_obstructions,
       f"obstructions on {', '.join(sorted(obstructions))}, expected M1 to M7")
covered = []
for layer in expected_obstructions:
    area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in obstructions.get(layer, []))
    covered.append(area / (width * height))
blocked_pins = [name for name, pin in signal_pins.items() for layer, rect in pin["shapes"]
                if any(overlaps(rect, block) for block in obstructions.get(layer, []))]
report(not blocked_pins and min(covered) > 0.999,
       f"obstructions cover {100 * min(covered):.3f}% to {100 * max(covered):.3f}% of the outline on M1 to M7, "
       f"{len(blocked_pins)} pins under an obstruction" + (f": {listed(blocked_pins)}" if blocked_pins else ""))

# labels of the layout
try:
    import klayout.db as db
except ImportError as error:
    report(False, f"GDS labels: klayout module not found ({error})")
    db = None
if db:
    label_layers = {}
    for name, number, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", open(args.layer_map).read()):
        label_layers[(int(number), int(datatype))] = name
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = label_layers.get((info.layer, info.datatype))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            if metal is None:
                report(False, f"GDS label {text.string} on {info.layer}/{info.datatype}, which is no label layer")
                continue
            labels.setdefault(text.string, []).append((metal, text.x * layout.dbu, text.y * layout.dbu))
    unlabelled, misplaced = [], []
    for name, pin in signal_pins.items():
        found = labels.get(name, [])
        layer, rect = pin["shapes"][0]
        if not found:
            unlabelled.append(name)
        elif len(found) != 1 or found[0][0] != layer or not inside(found[0][1:], rect):
            misplaced.append(name)
    strange = sorted(set(labels) - set(lef_pins))
    report(not unlabelled and not misplaced and not strange,
           f"{len(signal_pins)} signal pins of the abstract against {sum(map(len, labels.values()))} GDS labels"
           + (f"; without a label: {listed(unlabelled)}" if unlabelled else "")
           + (f"; label off its pin: {listed(misplaced)}" if misplaced else "")
           + (f"; label without a pin: {listed(strange)}" if strange else ""))
    off_strap = []
    for name in supply_pins:
        found = labels.get(name, [])
        if not found:
            off_strap.append(f"{name} unlabelled")
        for metal, x, y in found:
            if not any(layer == metal and inside((x, y), rect) for layer, rect in supply_pins[name]["shapes"]):
                off_strap.append(f"{name} at {x:.2f} {y:.2f} on {metal}")
    report(not off_strap, "supply labels of the GDS on straps of their pins" + (f": {listed(off_strap)}" if off_strap else ""))
    box = top.dbbox()
    report(box.left >= -1e-6 and box.bottom >= -1e-6 and box.right <= width + 1e-6 and box.top <= height + 1e-6,
           f"GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} within the outline {width} by {height}")


# netlists
def verilog_ports(path):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(args.top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL no module {args.top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def same_ports(label, other, other_name, netlist):
    """names and directions of the netlist's ports against another view's"""
    missing, extra = set(netlist) - set(other), set(other) - set(netlist)
    turned = [name for name in set(netlist) & set(other) if netlist[name] != other[name]]
    report(not missing and not extra and not turned,
           f"{label}: {len(other)} {other_name} against {len(netlist)} netlist ports"
           + (f"; not in the {other_name}: {listed(missing)}" if missing else "")
           + (f"; not in the netlist: {listed(extra)}" if extra else "")
           + (f"; direction differs: {listed(turned)}" if turned else ""))


netlist = verilog_ports(args.netlist)
same_ports(args.lef, {name: pin["direction"] for name, pin in signal_pins.items()}, "abstract", netlist)
physical = verilog_ports(args.physical_netlist)
expected = dict(netlist, VDD="inout", VSS="inout")
report(physical == expected, f"{len(physical)} ports of the physical netlist, the netlist's and VDD, VSS")

# reference clocks of the port budgets in the functional constraints
budget_clock = {}
held = set()
sdc = open(args.sdc).read().replace("\\\n", " ")
for command, clock, ports in re.findall(
        r"^(set_input_delay|set_output_delay) .*?-clock \[get_clocks \{(\S+)\}\].*?\[get_ports \{([^}]+)\}\]\s*$",
        sdc, re.M):
    for port in ports.split():
        budget_clock.setdefault(port, set()).add(clock)
for ports in re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", sdc, re.M):
    held.update(ports.split())
if not budget_clock:
    report(False, f"no port budget read from {args.sdc}")

# timing models
for path in args.liberty:
    text = open(path).read()
    cell = re.search(rf'cell \("?{re.escape(args.top)}"?\)', text)
    if not cell:
        report(False, f"{path}: no cell {args.top}")
        continue
    model = {}
    related = {}
    for name, body in re.findall(r'(?<!\w)pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text[cell.end():], re.S):
        model[name] = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        related[name] = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body))
    same_ports(path, model, "model", netlist)
    supplies = dict(re.findall(r'pg_pin\("(\w+)"\)\s*\{[^}]*pg_type : (\w+);', text))
    report(supplies == {"VDD": "primary_power", "VSS": "primary_ground"}, f"{path}: supply pins {supplies}")
    wrong = [name for name in related if related[name] - budget_clock.get(name, set())]
    bare = [name for name in budget_clock if name in model and name not in held and not related[name]]
    report(not wrong and not bare,
           f"{path}: arcs of {sum(1 for name in related if related[name])} pins on their budget's clock, "
           f"{len(held & set(model))} pins held by case analysis without arcs"
           + (f"; on another clock: {listed(wrong)}" if wrong else "")
           + (f"; budget without an arc: {listed(bare)}" if bare else ""))

# pin order against the abstract
order = []
for line in open(args.pin_order):
    words = line.split("#")[0].split()
    if words:
        order.append((words[0], float(words[1]), float(words[2]), [bit for token in words[3:] for bit in expand(token)]))
seen = [port for _, _, _, ports in order for port in ports]
twice = {port for port in seen if seen.count(port) > 1}
unordered = set(signal_pins) - set(seen)
unknown = set(seen) - set(signal_pins)
report(not twice and not unordered and not unknown,
       f"{len(seen)} ports in the pin order against {len(signal_pins)} signal pins of the abstract"
       + (f"; twice: {listed(twice)}" if twice else "")
       + (f"; not in the order: {listed(unordered)}" if unordered else "")
       + (f"; not in the abstract: {listed(unknown)}" if unknown else ""))
for edge, start, end, ports in order:
    length = height if edge in ("west", "east") else width
    along = []
    wrong = []
    for port in ports:
        if port not in signal_pins:
            continue
        rect = signal_pins[port]["shapes"][0][1]
        position = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        if edge_of(rect) != edge or not start * length - 1e-6 <= position <= end * length + 1e-6:
            wrong.append(port)
        along.append(position)
    rising = all(a < b for a, b in zip(along, along[1:]))
    report(not wrong and rising,
           f"pin order {edge} {start} to {end}: {len(ports)} ports"
           + (" in rising order" if rising else " out of order")
           + (f"; off the edge or span: {listed(wrong)}" if wrong else ""))

print(f"views check: {checks} checks, {failures} failed")
sys.exit(1 if failures else 0)
