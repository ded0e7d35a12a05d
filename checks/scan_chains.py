#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(paths):
    """pin directions of every module, and which modules are buffers or inverters"""
    directions = {}
    repeaters = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for direction, names in re.findall(
                    r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s*([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                    body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = direction
            directions[name] = pins
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            assigns = dict(re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+?)\s*;", body))
            signal, inverted = outputs[0], False
            for _ in range(8):
                if signal not in assigns:
                    break
                value = assigns[signal]
                if value.startswith("~"):
                    inverted = not inverted
                    value = value[1:].strip()
                signal = value
            if signal == inputs[0]:
                repeaters[name] = (inputs[0], outputs[0], inverted)
    return directions, repeaters


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path, directions):
    """instances with their pin nets, and the loads and drivers of every net"""
    text = strip_comments(open(path).read())
    instances = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    pattern = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            target, source = [side.strip() for side in statement[len("assign"):].split("=", 1)]
            drivers[target].append(("assign", source))
            loads[source].append(("assign", target))
            continue
        match = pattern.match(statement)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
        master, name, pins = match.groups()
        if master not in directions:
            raise ValueError(f"no model for {master} ({name})")
        instance = {"master": master, "pins": {}}
        for pin, expression in connection.findall(pins):
            direction = directions[master].get(pin)
            if direction is None:
                raise ValueError(f"{master} has no pin {pin} ({name})")
            nets = [net for net in net_list(expression) if net and not re.match(r"\d+'[bhd]", net)]
            instance["pins"][pin] = nets[0] if len(nets) == 1 else nets
            for net in nets:
                if direction == "output":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
        instances[name] = instance
    return instances, loads, drivers


def clock_roots(net, instances, drivers, repeaters, depth=0):
    if re.fullmatch(r"\w+", net) and not drivers.get(net):
        return {net}
    if depth > 64 or len(drivers.get(net, [])) != 1:
        return {f"?{net}"}
    name, pin = drivers[net][0]
    if name == "assign":
        return clock_roots(pin, instances, drivers, repeaters, depth + 1)
    instance = instances[name]
    if instance["master"] in repeaters:
        source = instance["pins"][repeaters[instance["master"]][0]]
    elif instance["master"].startswith("ICG") and pin == "GCLK":
        source = instance["pins"]["CLK"]
    else:
        return {f"?{net}"}
    return clock_roots(source, instances, drivers, repeaters, depth + 1)


def planned_clocks(text, count):
    match = re.search(r"set scan_clock_chains \{(.*)\}", text)
    planned = {}
    for clock, first, last in re.findall(r"(\S+)\s*\{(\d+)\s+(\d+)\}", match.group(1) if match else ""):
        for chain in range(int(first), int(last) + 1):
            planned[chain] = clock
    if sorted(planned) != list(range(count)):
        raise ValueError(f"scan_clock_chains does not cover chains 0 to {count - 1}")
    return planned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    settings = open(arguments.settings).read()
    count = int(re.search(r"set scan_chain_count (\d+)", settings).group(1))
    planned = planned_clocks(settings, count)
    directions, repeaters = read_models(arguments.models)
    instances, loads, drivers = read_netlist(arguments.netlist, directions)
    scan_flops = {name for name, instance in instances.items()
                  if {"SI", "SE", "QN"} <= set(directions[instance["master"]])}

    failures = []
    table = []
    on_chain = {}
    print(f"{'chain':>5} {'flops':>6} {'polarity':>12}  clock")
    for chain in range(count):
        net, inverted = f"scan_in[{chain}]", False
        flops = []
        problem = None
        while problem is None:
            # scan inputs and scan_out ports reached through buffers and inverters
            reached = []
            pending = [(net, inverted)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current != f"scan_in[{chain}]" and len(drivers.get(current, [])) != 1:
                    problem = f"net {current} has {len(drivers.get(current, []))} drivers"
                    break
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    reached.append((current, None, parity))
                for name, pin in loads.get(current, []):
                    if name == "assign":
                        pending.append((pin, parity))
                        continue
                    master = instances[name]["master"]
                    if master in repeaters and pin == repeaters[master][0]:
                        output = instances[name]["pins"].get(repeaters[master][1])
                        if isinstance(output, str):
                            pending.append((output, parity ^ repeaters[master][2]))
                    elif name in scan_flops and pin == "SI":
                        reached.append((current, name, parity))
            if problem:
                break
            if len(reached) != 1:
                ends = ", ".join(name or current for current, name, _ in reached) or "no scan input or scan_out"
                problem = f"{net} reaches {ends} after {len(flops)} flops"
                break
            current, name, inverted = reached[0]
            if name is None:
                if current != f"scan_out[{chain}]":
                    problem = f"ends on {current}"
                break
            if name in on_chain:
                problem = f"{name} is already on chain {on_chain[name]}"
                break
            on_chain[name] = chain
            flops.append(name)
            # the chain continues from QN, so each scan flop inverts
            net, inverted = instances[name]["pins"].get("QN"), not inverted
            if not isinstance(net, str):
                problem = f"{name} has no QN net"

        roots = set()
        for name in flops:
            clock = instances[name]["pins"].get("CLK")
            roots |= clock_roots(clock, instances, drivers, repeaters) if isinstance(clock, str) else {"?"}
        clocks = ",".join(sorted(roots)) or "-"
        if problem is None and not flops:
            problem = "holds no flop"
        if problem is None and roots != {planned[chain]}:
            problem = f"clocked by {clocks}, planned on {planned[chain]}"
        if problem:
            failures.append(f"chain {chain}: {problem}")
            print(f"{chain:>5} {len(flops):>6} {'-':>12}  {clocks}  FAIL {problem}")
            table.append(0)
        else:
            polarity = "inverting" if inverted else "in phase"
            print(f"{chain:>5} {len(flops):>6} {polarity:>12}  {clocks}")
            table.append((int(inverted) << 31) | len(flops))

    missing = len(scan_flops) - len(on_chain)
    print(f"scan flops on a chain: {len(on_chain)} of {len(scan_flops)}")
    if missing:
        failures.append(f"{missing} scan flops on no chain")
    with open(arguments.table, "w") as stream:
        stream.write("".join(f"{entry:08x}\n" for entry in table))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
