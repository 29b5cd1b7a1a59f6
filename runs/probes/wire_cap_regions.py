# Probe: wire capacitance ratios by region
#
# Reads the output of wire_caps.tcl and prints, for each region of the top, the extracted over the estimated wire
# capacitance, summed over all nets and over nets above 2 fF, with the 10th and 90th percentile of the latter.
#   python3 runs/probes/wire_cap_regions.py caps.txt

import sys


def region(x, y):
    """Region of the top that a driver stands in, in um."""
    if 60 <= x < 80 and 60 <= y < 100:
        return 'masking unit, 60-80 x 60-100'
    if x < 110 and y >= 100:
        return 'west band north of 100'
    if x >= 200:
        return 'east of 200 (register bus)'
    return 'south channel and the rest'


def main():
    groups = {}
    unread = 0
    with open(sys.argv[1]) as lines:
        for line in lines:
            name, x, y, estimated, extracted = line.split()
            if '-' in (estimated, extracted):
                unread += 1
                continue
            groups.setdefault(region(float(x), float(y)), []).append((float(estimated), float(extracted)))

    print(f"{'region (um)':32} {'nets':>5} {'ratio':>6} {'> 2 fF':>7} {'ratio':>6} {'p10':>5} {'p90':>5}")
    for name, caps in sorted(groups.items()):
        ratio = sum(x for _, x in caps) / sum(e for e, _ in caps)
        long = [(e, x) for e, x in caps if e > 2]
        ratios = sorted(x / e for e, x in long)
        long_ratio = sum(x for _, x in long) / sum(e for e, _ in long)
        print(f'{name:32} {len(caps):5} {ratio:6.2f} {len(long):7} {long_ratio:6.2f} '
              f'{ratios[len(ratios) // 10]:5.2f} {ratios[9 * len(ratios) // 10]:5.2f}')
    print(f'nets without a reading: {unread}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
