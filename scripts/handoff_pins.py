# Partition pins against the top database
# usage: handoff_pins.py PINS_FROM_TOP PARTITION_LEF

import re
import sys


def from_lef(path):
    found = set()
    text = open(path).read()
    macro = re.search(r"MACRO nse_partition\b(.*?)\nEND nse_partition", text, re.S)
    if not macro:
        sys.exit(f"handoff pins: FAIL {path} has no macro nse_partition")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    found.add(f"SIZE {float(size.group(1)):.3f} {float(size.group(2)):.3f}")
    for pin in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", macro.group(1), re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                corners = " ".join(f"{float(value):.3f}" for value in words[1:5])
                found.add(f"PIN {pin.group(1)} {layer} {corners}")
    return found


def main():
    top_path, lef_path = sys.argv[1:3]
    top = {line.strip() for line in open(top_path) if line.strip()}
    lef = from_lef(lef_path)
    only_top = sorted(top - lef)
    only_lef = sorted(lef - top)
    for line in only_top[:5]:
        print(f"handoff pins: FAIL in the top database, not in {lef_path}: {line}")
    for line in only_lef[:5]:
        print(f"handoff pins: FAIL in {lef_path}, not in the top database: {line}")
    if only_top or only_lef:
        print(f"handoff pins: FAIL {len(only_top)} shapes only in the top database, {len(only_lef)} only in the abstract; "
              "the top must be built again on this partition")
        sys.exit(1)
    print(f"handoff pins: PASS {len(top) - 1} pin shapes and the outline of {lef_path} equal those the top was built with")


if __name__ == "__main__":
    main()
