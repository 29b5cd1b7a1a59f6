# Probe: cells that a layout adds to another
#
# Lists the components of the second DEF that the first lacks, leaving out fill, tap and decap cells.
#   python3 runs/probes/added_cells.py FROZEN.def ECO.def > added.txt

import re
import sys

PHYSICAL = re.compile(r'^(FILLER|TAP|DECAP)')


def components(path):
    """Component names of a DEF."""
    names = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    frozen, eco = (components(path) for path in sys.argv[1:3])
    for name in sorted(eco - frozen):
        if not PHYSICAL.match(name):
            print(name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
