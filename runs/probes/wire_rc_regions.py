# Probe: wire resistance and capacitance ratios by region
#
# Reads the nets and driver places that wire_caps.tcl wrote, the SPEF of estimated_spef.tcl and the level's
# extracted SPEF, and prints for each region of the top the extracted over the estimated total wire resistance and
# capacitance, summed over the nets, and over nets whose estimated capacitance is above 2 fF, with the 10th and
# 90th percentile of their resistance ratio.
#   python3 runs/probes/wire_rc_regions.py caps.txt estimated.spef extracted.spef

import sys

from wire_cap_regions import region

UNITS = {'OHM': 1.0, 'KOHM': 1e3, 'PF': 1e3, 'FF': 1.0}


def read_spef(path, wanted):
    """Total wire resistance (ohm) and capacitance (fF) of each wanted net."""
    names = {}
    totals = {}
    r_unit = c_unit = None
    net = None
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*R_UNIT':
                r_unit = float(words[1]) * UNITS[words[2]]
            elif key == '*C_UNIT':
                c_unit = float(words[1]) * UNITS[words[2]]
            elif key.startswith('*') and key[1:].isdigit() and section == 'map':
                names[key] = words[1].replace('\\', '')
            elif key == '*NAME_MAP':
                section = 'map'
            elif key == '*D_NET':
                name = names.get(words[1], words[1].replace('\\', ''))
                net = [0.0, 0.0] if name in wanted else None
                if net is not None:
                    totals[name] = net
                section = None
            elif key in ('*CAP', '*RES', '*CONN'):
                section = key
            elif key == '*END':
                net = None
            elif net is not None and section == '*CAP':
                net[1] += float(words[-1]) * c_unit
            elif net is not None and section == '*RES':
                net[0] += float(words[-1]) * r_unit
    if r_unit is None or c_unit is None:
        sys.exit(f'{path}: no *R_UNIT or *C_UNIT line')
    return totals


def main():
    places = {}
    with open(sys.argv[1]) as lines:
        for line in lines:
            name, x, y = line.split()[:3]
            places[name.replace('\\', '')] = (float(x), float(y))
    estimated = read_spef(sys.argv[2], places)
    extracted = read_spef(sys.argv[3], places)

    groups = {}
    unread = 0
    for name, (x, y) in places.items():
        if name not in estimated or name not in extracted or estimated[name][0] <= 0:
            unread += 1
            continue
        groups.setdefault(region(x, y), []).append((estimated[name], extracted[name]))

    print(f"{'region (um)':32} {'nets':>5} {'R':>5} {'C':>5} {'> 2 fF':>7} {'R':>5} {'C':>5} {'R p10':>6} {'R p90':>6}")
    for name, nets in sorted(groups.items()):
        long = [(e, x) for e, x in nets if e[1] > 2]
        ratios = sorted(x[0] / e[0] for e, x in long)

        def ratio(pairs, index):
            return sum(x[index] for _, x in pairs) / sum(e[index] for e, _ in pairs)

        print(f'{name:32} {len(nets):5} {ratio(nets, 0):5.2f} {ratio(nets, 1):5.2f} {len(long):7} '
              f'{ratio(long, 0):5.2f} {ratio(long, 1):5.2f} {ratios[len(ratios) // 10]:6.2f} '
              f'{ratios[9 * len(ratios) // 10]:6.2f}')
    print(f'nets without a reading: {unread}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
