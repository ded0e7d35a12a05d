import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--load-ff", type=float, default=5.0)
parser.add_argument("--tolerance-ps", type=float, default=2.0)
parser.add_argument("--sample", nargs="*", default=[])
args = parser.parse_args()


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# arcs of the model: setup and hold at inputs, clock-to-output at the given load at outputs
text = open(args.liberty).read()
model = {}
for name, body in re.findall(r'(?<!\w)pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
    for arc in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
        values = []
        for group, table in re.findall(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{(.*?)\}", arc, re.S):
            index = re.search(r'index_1\("([^"]*)"\)', table)
            points = numbers(re.search(r'values\("([^"]*)"\)', table).group(1))
            values.append(at_load(numbers(index.group(1)), points, args.load_ff) if index else points[0])
        if values and kind in ("setup_rising", "hold_rising", "rising_edge"):
            model[(name, {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}[kind])] = max(values)
if not model:
    sys.exit(f"FAIL no setup, hold or clock-to-output arc in {args.liberty}")

# block figures at the same ports, with and without the derates
block = {}
with open(args.block) as stream:
    header = stream.readline().split()
    for line in stream:
        row = dict(zip(header, line.split()))
        for figure, column in (("late", "late"), ("early", "early")):
            if row[column] != "-":
                block[(row["port"], row["direction"], row["derate"], figure)] = float(row[column])
if not block:
    sys.exit(f"FAIL no port figure in {args.block}")

# ports that the functional constraints hold constant or bound by a maximum delay from the port alone
sdc = open(args.sdc).read().replace("\\\n", " ")
held = set()
for ports in re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", sdc, re.M):
    held.update(ports.split())
bounded = set()
for ports in re.findall(r"^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{([^}]+)\}\] \S+\s*$", sdc, re.M):
    bounded.update(ports.split())
if held or bounded:
    print(f"not compared: {' '.join(sorted(held))} held by case analysis, {' '.join(sorted(bounded))} "
          "bounded by a maximum delay from the port")
model = {key: value for key, value in model.items() if key[0] not in held | bounded}
block = {key: value for key, value in block.items() if key[0] not in held | bounded}

# the model's arc against the block without derates: setup and hold at inputs, the latest clock-to-output
pairs = {"setup": ("input", "late"), "hold": ("input", "early"), "clock_to_output": ("output", "late")}
failures = 0
worst = {}
for (port, kind), value in sorted(model.items()):
    direction, figure = pairs[kind]
    reference = block.get((port, direction, "none", figure))
    if reference is None:
        print(f"FAIL {port} {kind}: {value:.1f} ps in the model, no figure of the block")
        failures += 1
        continue
    difference = value - reference
    if abs(difference) > args.tolerance_ps:
        print(f"FAIL {port} {kind}: model {value:.1f} ps, block {reference:.1f} ps")
        failures += 1
    if kind not in worst or abs(difference) > abs(worst[kind][1]):
        worst[kind] = (port, difference)
unmodelled = sorted({port for port, direction, derate, figure in block
                     if derate == "none" and figure == "late"
                     and (port, "setup" if direction == "input" else "clock_to_output") not in model})
if unmodelled:
    print(f"FAIL {len(unmodelled)} ports timed in the block without an arc in the model: {' '.join(unmodelled[:5])}")
    failures += 1

for kind in pairs:
    count = sum(1 for key in model if key[1] == kind)
    if kind in worst:
        port, difference = worst[kind]
        print(f"{kind}: {count} arcs, largest difference {difference:+.2f} ps at {port}")

# sample ports: model, block without and with the derates, and the earliest clock-to-output, which the model lacks
print("port\tkind\tmodel_ps\tblock_ps\tblock_ocv_ps")
for port in args.sample:
    for kind, (direction, figure) in pairs.items():
        if (port, kind) in model:
            row = [port, kind, f"{model[(port, kind)]:.1f}",
                   f"{block.get((port, direction, 'none', figure), float('nan')):.1f}",
                   f"{block.get((port, direction, 'ocv', figure), float('nan')):.1f}"]
            print("\t".join(row))
    if (port, "output", "none", "early") in block:
        print("\t".join([port, "earliest_clock_to_output", "-",
                         f"{block[(port, 'output', 'none', 'early')]:.1f}",
                         f"{block[(port, 'output', 'ocv', 'early')]:.1f}"]))

print(f"model compare {args.liberty}: {len(model)} arcs, {failures} failed")
sys.exit(1 if failures else 0)
