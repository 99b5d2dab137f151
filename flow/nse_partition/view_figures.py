# Timing view figures

import re
import sys

path = sys.argv[1]
load = 4.0
text = open(path).read()


# delay or constraint of a table at the port load, or its one value
def table_value(body):
    values = [float(value) for value in re.search(r'values\(([^)]*)\)', body).group(1).replace('"', '').split(',')]
    index = re.search(r'index_1\(([^)]*)\)', body)
    if not index:
        return values[0]
    loads = [float(value) for value in index.group(1).replace('"', '').split(',')]
    nearest = min(range(len(loads)), key=lambda position: abs(loads[position] - load))
    return values[nearest]


# collect the delay and constraint tables of every pin's timing groups
figures = {}
for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
    pin, body = pin_match.groups()
    for group in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
        content = group.group(1)
        kind = re.search(r'timing_type\s*:\s*(\w+)', content).group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', content)
        clock = related.group(1) if related else pin
        for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{(.*?)\}', content, re.S):
            figures.setdefault((clock, kind), []).append((pin, table_value(table.group(2))))

if not figures:
    sys.exit(f"view figures: no timing groups in {path}")

# print the range of each kind of arc for each clock
print(f"view figures: {path}, delays at {load:.0f} fF")
for (clock, kind), entries in sorted(figures.items()):
    low = min(entries, key=lambda entry: entry[1])
    high = max(entries, key=lambda entry: entry[1])
    print(f"  {clock:9s} {kind:20s} {low[1]:7.1f} ps ({low[0]}) to {high[1]:7.1f} ps ({high[0]})")
