"""Net by net comparison of two SPEF files of one design: total capacitance and summed resistance, by bins of
the first file's capacitance. Units are read from each file's header.

usage: python3 tools/spef_compare.py REFERENCE.spef OTHER.spef [--clock]
"""
import re
import statistics
import sys

SCALE = {'FF': 1.0, 'PF': 1000.0, 'OHM': 1e-3, 'KOHM': 1.0}


def read(path):
    names, nets = {}, {}
    cap_unit, res_unit = 1.0, 1.0
    section, current = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*C_UNIT'):
                cap_unit = float(line.split()[1]) * SCALE[line.split()[2].upper()]
            elif line.startswith('*R_UNIT'):
                res_unit = float(line.split()[1]) * SCALE[line.split()[2].upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and re.match(r'^\*\d+ ', line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith('*D_NET'):
                _, name, cap = line.split()[:3]
                current = [float(cap) * cap_unit, 0.0]
                nets[names.get(name, name)] = current
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN')):
                section = 'other'
            elif line.startswith('*END'):
                section, current = None, None
            elif section == 'res' and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3]) * res_unit
    if not nets:
        sys.exit(f'spef_compare: no net read from {path}')
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    reference, other = read(sys.argv[1]), read(sys.argv[2])
    clock_only = '--clock' in sys.argv[3:]
    common = [name for name in reference if name in other and reference[name][0] > 0
              and (not clock_only or 'clk' in name)]
    if not common:
        sys.exit('spef_compare: the files share no net')
    print(f'nets: {len(reference)} and {len(other)}, {len(common)} compared')
    print('total capacitance (fF): %.1f and %.1f, ratio %.3f' % (
        sum(reference[n][0] for n in common), sum(other[n][0] for n in common),
        sum(other[n][0] for n in common) / sum(reference[n][0] for n in common)))
    print('bin (fF in the first file)   nets   median capacitance ratio   median resistance ratio')
    edges = [0, 1, 2, 5, 10, 20, 50, float('inf')]
    for low, high in zip(edges, edges[1:]):
        chosen = [n for n in common if low <= reference[n][0] < high and reference[n][1] > 0 and other[n][1] > 0]
        if chosen:
            print('%5g to %-5g %20d %26.2f %25.2f' % (
                low, high, len(chosen), statistics.median(other[n][0] / reference[n][0] for n in chosen),
                statistics.median(other[n][1] / reference[n][1] for n in chosen)))
    print('largest gains in capacitance (fF):')
    for name in sorted(common, key=lambda n: reference[n][0] - other[n][0])[:10]:
        print('  %-50s %7.1f %7.1f' % (name, reference[name][0], other[name][0]))


main()
