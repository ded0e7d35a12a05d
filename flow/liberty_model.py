import hashlib
import os
import re
import sys

raw_file, outputs_file, macro_file, database_file, corner, late_file, early_file = sys.argv[1:8]
raw = open(raw_file).read()

digest = hashlib.sha256()
with open(database_file, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)
database = digest.hexdigest()[:16]

# clock-to-output of the block at each load, by port and edge
outputs = {}
with open(outputs_file) as stream:
    header = stream.readline().split()
    for line in stream:
        row = dict(zip(header, line.split()))
        for column in ("late_rise", "late_fall", "early_rise", "early_fall"):
            value = float(row[column])
            if abs(value) < 1e6:
                outputs.setdefault((row["port"], column), {})[round(float(row["load_ff"]), 5)] = value

macro_ports = {}
with open(macro_file) as stream:
    for line in stream:
        port, direction, pin = line.split()
        macro_ports.setdefault(port, []).append(pin)

conditions = re.search(r"nom_voltage\s*:\s*([\d.]+);", raw).group(1), re.search(r"nom_temperature\s*:\s*([\d.]+);", raw).group(1)
if macro_ports:
    macro_note = (f"Arcs of {len(macro_ports)} ports pass an SRAM macro, whose view is typical only: they are "
                  "estimates and carry a comment in their pin group.")
else:
    macro_note = "No port path passes an SRAM macro, so no arc rests on the typical-only macro views."


def finish(edge_columns, library, use):
    replaced = {"count": 0}
    missing = []

    def table(match, port):
        group, template, index, values = match.groups()
        column = edge_columns["cell_rise" if group == "cell_rise" else "cell_fall"]
        block = outputs.get((port, column))
        loads = [round(float(value), 5) for value in index.split(",")]
        if not block or any(load not in block for load in loads):
            missing.append(f"{port} {group}")
            return match.group(0)
        replaced["count"] += 1
        values = ",".join(f"{block[load]:.5f}" for load in loads)
        return f'{group}({template}) {{\n          index_1("{index}");\n          values("{values}");'

    def pin(match):
        name, body = match.group(1), match.group(2)
        if "timing_type : rising_edge;" in body:
            body = re.sub(r'(cell_rise|cell_fall)\((\w+)\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\("([^"]+)"\);',
                          lambda table_match: table(table_match, name), body)
        note = ""
        if name in macro_ports:
            note = (f"\n      /* estimate: the path passes {', '.join(sorted(macro_ports[name]))}, "
                    "whose timing view is typical only */")
        return f'pin("{name}") {{{note}{body}\n    }}'

    text = re.sub(r'pin\("([^"]+)"\) \{(.*?)\n    \}', pin, raw, flags=re.S)

    # the supplies come out as plain input pins, and become the cell's power and ground pins
    for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        text, count = re.subn(rf'pin\("{net}"\) \{{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n    \}}',
                              f'pg_pin("{net}") {{\n      voltage_name : {net};\n      pg_type : {kind};\n    }}', text)
        if count != 1:
            sys.exit(f"liberty_model: {count} pins named {net} in {raw_file}")
    voltages = f"  voltage_map (VDD, {conditions[0]});\n  voltage_map (VSS, 0.0);\n"
    text = re.sub(r"^(  nom_voltage\s*:\s*[\d.]+;\n)", lambda match: match.group(1) + voltages, text, count=1, flags=re.M)
    if missing:
        sys.exit(f"liberty_model: no block figure for {len(missing)} tables: {' '.join(missing[:5])}")
    comment = (f"devonport_aud in mode func at {corner} ({conditions[0]} V, {conditions[1]} C), from the "
               f"database with sha256 {database}. Setup and hold at the inputs and the clock tree paths are "
               f"written by OpenROAD write_timing_model; the clock-to-output tables hold the block's {use} paths "
               "with extracted parasitics. No OCV derate and no clock uncertainty is in any arc. " + macro_note)
    text = re.sub(r"^library \(\S+\) \{", f"library ({library}) {{", text, count=1, flags=re.M)
    text = re.sub(r'^  comment\s*:\s*".*";', f'  comment : "{comment}";', text, count=1, flags=re.M)
    text = re.sub(r"^(\s*area : [\d.]+)\s*$", r"\1;", text, flags=re.M)
    return text, replaced["count"]


late_library = os.path.splitext(os.path.basename(late_file))[0]
early_library = os.path.splitext(os.path.basename(early_file))[0]
for path, library, columns, use in (
        (late_file, late_library, {"cell_rise": "late_rise", "cell_fall": "late_fall"}, "latest"),
        (early_file, early_library, {"cell_rise": "early_rise", "cell_fall": "early_fall"}, "earliest")):
    text, count = finish(columns, library, use)
    with open(path + ".partial", "w") as stream:
        stream.write(text)
    os.replace(path + ".partial", path)
    print(f"liberty_model: {path}, {count} clock-to-output tables from the block's {use} paths")
