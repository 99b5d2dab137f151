"""Nets that a routed ECO round detoured.

eco_detours.py BEFORE.spef AFTER.spef GROWTH_FF
Prints, one a line, each net of BEFORE whose total capacitance in AFTER is larger by more than GROWTH_FF femtofarads.
A detailed route over the old wires reroutes untouched nets where it repairs violations, and some come out far longer
(run partition-17). Fails on a file without nets, so that a wrong path or format is never read as 'no detour'.
"""
import sys


UNITS = {'PF': 1e3, 'FF': 1.0}


def load(path):
    names, caps = {}, {}
    in_map = False
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    sys.exit(f'detours: unreadable unit in {path}: {line.strip()}')
                scale = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.strip() == '':
                    continue
                if line.startswith('*') and not line.startswith(('*D_NET', '*PORTS', '*POWER', '*GROUND')) \
                        and len(line.split(None, 1)) == 2:
                    key, name = line.split(None, 1)
                    # SPEF escapes the dot of a flattened instance name, which the database keeps bare
                    names[key] = name.strip().replace('\\.', '.')
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f'detours: unreadable line in {path}: {line.strip()}')
                if scale is None:
                    sys.exit(f'detours: no *C_UNIT before the nets in {path}')
                caps[names.get(fields[1], fields[1])] = float(fields[2]) * scale
    if not caps:
        sys.exit(f'detours: no net in {path}')
    return caps


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: eco_detours.py BEFORE.spef AFTER.spef GROWTH_FF')
    before, after = load(sys.argv[1]), load(sys.argv[2])
    growth = float(sys.argv[3])
    grown = sorted(name for name, cap in after.items() if name in before and cap - before[name] > growth)
    for name in grown:
        print(name)
    print(f'detours: {len(grown)} of {len(after)} nets grew by more than {growth} fF', file=sys.stderr)


main()
