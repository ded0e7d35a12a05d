"""Clock buffers and flops by the nearest clock gate above them, on a flat netlist.

usage: python3 tools/branch_trees.py NETLIST WORKLOAD=INSTANCES_REPORT ...

NETLIST is the netlist that power/power_ratios.sh writes (netlist.v in its output folder),
and each INSTANCES_REPORT its per-instance power of one workload (WORKLOAD.instances.rpt).
For each clock gate and clock port, prints the clock buffers between it and the next gate
down with their power in each workload, the flop clock pins and gate clock pins that those
buffers reach, and the flops that take their clock from it with no gate between, by the
flop type that synthesis gave them (a type with E has an enable that no gate took).
Exits with status 1 when a file is missing or holds no instance."""
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
OUTPUTS = {'Y', 'GCLK', 'QN', 'Q'}


def fail(text):
    print('branch trees FAIL ' + text)
    sys.exit(1)


def plain(name):
    # the netlist escapes a name with a leading backslash, the power report each bracket
    return name.lstrip('\\').replace('\\[', '[').replace('\\]', ']')


def main():
    if len(sys.argv) < 3:
        fail('usage: branch_trees.py NETLIST WORKLOAD=INSTANCES_REPORT ...')
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2).strip()), match.group(3)
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    if not cells:
        fail('no instance in ' + sys.argv[1])
    workloads = []
    for argument in sys.argv[2:]:
        if '=' not in argument:
            fail('expected WORKLOAD=INSTANCES_REPORT, got ' + argument)
        workload, path = argument.split('=', 1)
        power = {}
        try:
            for line in open(path):
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'instance' and len(fields) == 7:
                    power[plain(fields[0])] = float(fields[6])
        except OSError as error:
            fail(str(error))
        if not power:
            fail('no instance in ' + path)
        workloads.append((workload, power))

    def is_gate(master):
        return master.startswith('ICG')

    def is_buffer(master):
        return master.startswith(('BUF', 'HB', 'INV', 'CKINV'))

    def gate_above(net):
        # through buffers and inverters up to a gate's output or a port
        for _ in range(1000):
            name = driver.get(net)
            if name is None:
                return 'port ' + net.lstrip('\\')
            master, pins = cells[name]
            if is_gate(master):
                return name
            if not is_buffer(master) or 'A' not in pins:
                return 'cell ' + name
            net = pins['A']
        fail('clock path loops at ' + net)

    buffers = collections.defaultdict(list)
    flops = collections.defaultdict(collections.Counter)
    flop_names = collections.defaultdict(list)
    reached = collections.defaultdict(lambda: [0, 0])
    for name, (master, pins) in cells.items():
        if is_buffer(master) and 'A' in pins and 'Y' in pins:
            above = gate_above(pins['A'])
            if above.startswith('cell '):
                continue
            if above.startswith('port ') and above not in ('port clk', 'port reg_clk'):
                continue
            buffers[above].append(name)
            for load, pin in loads.get(pins['Y'], []):
                load_master = cells[load][0]
                if is_gate(load_master) and pin == 'CLK':
                    reached[above][1] += 1
                elif pin == 'CLK' and not is_gate(load_master):
                    reached[above][0] += 1
        elif 'CLK' in pins and not is_gate(master) and master.startswith(('DFF', 'SDF', 'DHL', 'DLL')):
            above = gate_above(pins['CLK'])
            kind = re.search(r'\$(_\w+?_)(?:\s|$|\[)', name + ' ')
            flops[above][kind.group(1) if kind else 'other'] += 1
            flop_names[above].append(name)
    header = 'gate or port'.ljust(34) + 'buffers'.rjust(8) + ''.join(
        (workload + ' uW').rjust(16) for workload, _ in workloads) + '  flop pins  gate pins' + ''.join(
        ('flops ' + workload + ' uW').rjust(22) for workload, _ in workloads) + '  flops by type'
    print(header)
    order = sorted(buffers, key=lambda key: -sum(workloads[0][1].get(b, 0.0) for b in buffers[key]))
    for key in order:
        row = key.ljust(34) + str(len(buffers[key])).rjust(8)
        for _, power in workloads:
            row += ('%.2f' % (1e6 * sum(power.get(b, 0.0) for b in buffers[key]))).rjust(16)
        kinds = ', '.join('%s %d' % item for item in flops[key].most_common())
        row += '  ' + str(reached[key][0]).rjust(9) + '  ' + str(reached[key][1]).rjust(9)
        for _, power in workloads:
            row += ('%.2f' % (1e6 * sum(power.get(f, 0.0) for f in flop_names[key]))).rjust(22)
        row += '  ' + kinds
        print(row)


main()
