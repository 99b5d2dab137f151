# Hand-off view checks
# usage: handoff_views.py FOLDER [FOLDER ...]

import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "ring_clk")
SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
LAUNCH = {"rising_edge", "falling_edge"}
EXAMPLES = 6


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


# Liberty tokens with their line numbers: strings, words and punctuation
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        value = match.group(0)
        yield (value[1:-1] if value.startswith('"') else value), line


# Read a Liberty file into groups. A simple attribute ends at its semicolon or at the end of its line, because
# write_timing_model leaves the semicolon off some of them (area).
def read_liberty(path):
    items = list(tokens(open(path).read()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(items):
        word, line = items[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}:{line}: unbalanced braces")
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = items[index + 1][0] if index + 1 < len(items) else ""
        if following == ":":
            index += 2
            values = []
            while index < len(items) and items[index][0] != ";" and items[index][1] == line and items[index][0] != "}":
                values.append(items[index][0])
                index += 1
            stack[-1].attributes[word] = " ".join(values)
            continue
        if following == "(":
            index += 2
            args = []
            while index < len(items) and items[index][0] != ")":
                if items[index][0] != ",":
                    args.append(items[index][0])
                index += 1
            index += 1
            if index < len(items) and items[index][0] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = " ".join(args)
            continue
        raise ValueError(f"{path}:{line}: cannot read '{word}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# (clock, timing type) of every timing group
def arcs_of(group):
    found = set()
    for timing in group.groups("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        for clock in timing.attributes.get("related_pin", "").split():
            found.add((clock, kind))
    return found


# Every pin of the cell: name to (direction, clock flag, arcs). A bit of a bus takes the bus's direction and arcs
# where its own pin group lacks them, and a bus without pin groups stands for each of its bits.
def cell_pins(library, cell):
    widths = {}
    for bus_type in library.groups("type"):
        first = int(bus_type.attributes.get("bit_from", "0"))
        last = int(bus_type.attributes.get("bit_to", "0"))
        widths[bus_type.name()] = range(min(first, last), max(first, last) + 1)
    pins = {}
    for pin in cell.groups("pin"):
        pins[pin.name()] = (pin.attributes.get("direction", ""), pin.attributes.get("clock", "") == "true", arcs_of(pin))
    for bus in cell.groups("bus"):
        direction = bus.attributes.get("direction", "")
        arcs = arcs_of(bus)
        bits = {pin.name(): pin for pin in bus.groups("pin")}
        if not bits:
            if bus.attributes.get("bus_type", "") not in widths:
                raise ValueError(f"bus {bus.name()} has neither pin groups nor a bus type")
            for bit in widths[bus.attributes["bus_type"]]:
                pins[f"{bus.name()}[{bit}]"] = (direction, False, set(arcs))
        for name, pin in bits.items():
            pins[name] = (pin.attributes.get("direction", direction), False, arcs_of(pin) | arcs)
    return pins


# supply pins of the abstract beside the views
def supply_pins(path):
    supplies = set()
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            current = words[1]
        elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and current:
            supplies.add(current)
    return supplies


# SDC commands of a written constraints file, one a line, with continued lines joined
def commands(path):
    text = re.sub(r"\\\r?\n", " ", open(path).read())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# the bracketed argument that follows an option, brackets balanced
def option(command, name):
    match = re.search(r"\s-" + name + r"\s+\[", command)
    if not match:
        return ""
    depth = 0
    for position in range(match.end() - 1, len(command)):
        depth += {"[": 1, "]": -1}.get(command[position], 0)
        if depth == 0:
            return command[match.end() - 1:position + 1]
    return command[match.end() - 1:]


def objects(text, kind):
    return [name for group in re.findall(r"\[get_" + kind + r"\s+\{([^}]*)\}\]", text) for name in group.split()]


# Port clocks, clock ports, ports whose hold each mode cuts, and the exceptions between two clocks, of one mode
def read_mode(path):
    mode = {"clock_ports": {}, "port_clocks": {}, "hold_cut": set(), "between": []}
    for command in commands(path):
        verb = command.split()[0]
        if verb == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            ports = objects(command, "ports")
            if name and ports:
                mode["clock_ports"][name.group(1)] = ports[0]
        elif verb in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", command)
            for port in objects(command, "ports") if clock else []:
                mode["port_clocks"].setdefault(port, set()).add(clock.group(1).strip())
        elif verb in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            start = option(command, "from")
            end = option(command, "to")
            if verb == "set_false_path" and "-hold" in command.split() and not end:
                mode["hold_cut"].update(objects(start, "ports"))
            start_clocks = set(objects(start, "clocks"))
            end_clocks = set(objects(end, "clocks"))
            for first in start_clocks:
                for second in end_clocks:
                    if first != second:
                        kind = "hold cut" if verb == "set_false_path" and "-hold" in command.split() else verb
                        mode["between"].append((kind, first, second))
        elif verb == "set_clock_groups":
            mode["between"].append(("set_clock_groups", "*", "*"))
    return mode


# Each signal input must have setup and hold against every clock it belongs to, and each signal output a
# clock-to-output arc. A port belongs to the clocks of its delays in either mode and to those of its arcs in the view.
def check_arcs(view, supplies, modes):
    library = read_liberty(view)
    cells = library.groups("cell")
    if len(cells) != 1:
        return [f"{os.path.basename(view)} holds {len(cells)} cells"], 0
    pins = cell_pins(library, cells[0])
    clock_pins = {name for name, (direction, is_clock, arcs) in pins.items() if is_clock}
    port_of = {}
    for mode in modes.values():
        port_of.update(mode["clock_ports"])
    hold_cut = set.intersection(*(mode["hold_cut"] for mode in modes.values()))

    faults = {}
    checked = 0
    for name, (direction, is_clock, arcs) in pins.items():
        if is_clock or name in supplies:
            continue
        checked += 1
        if direction not in ("input", "output"):
            faults[name] = ("input", [f"direction '{direction}'"])
            continue
        clocks = {port_of.get(clock, clock) for mode in modes.values() for clock in mode["port_clocks"].get(name, ())}
        clocks |= {clock for clock, kind in arcs if clock in clock_pins}
        strays = sorted({clock for clock, kind in arcs if clock not in clock_pins})
        lacks = [f"arc against {clock}, which is no clock pin" for clock in strays]
        if not clocks:
            lacks.append("no clock")
        for clock in sorted(clocks):
            kinds = {kind for related, kind in arcs if related == clock}
            if direction == "input":
                if not kinds & SETUP:
                    lacks.append(f"no setup against {clock}")
                if name not in hold_cut and not kinds & HOLD:
                    lacks.append(f"no hold against {clock}")
            elif not kinds & LAUNCH:
                lacks.append(f"no clock-to-output from {clock}")
        if lacks:
            faults[name] = (direction, lacks)

    # count the faults of each bus against its width
    widths = {}
    for name in pins:
        widths[port_name(name)] = widths.get(port_name(name), 0) + 1
    misses = []
    for direction, label in (("input", "signal inputs lack setup or hold"), ("output", "signal outputs lack a clock-to-output arc")):
        names = sorted((name for name, (kind, lacks) in faults.items() if kind == direction), key=bit_order)
        if not names:
            continue
        buses = {}
        for name in names:
            buses[port_name(name)] = buses.get(port_name(name), 0) + 1
        counts = ", ".join(f"{bus} {count} of {widths[bus]}" for bus, count in sorted(buses.items()))
        reasons = {}
        for name in names:
            for lack in faults[name][1]:
                reasons[lack] = reasons.get(lack, 0) + 1
        because = ", ".join(f"{lack} {count}" for lack, count in sorted(reasons.items()))
        misses.append(f"{os.path.basename(view)}: {len(names)} {label} ({counts}; {because}): "
                      + ", ".join(names[:EXAMPLES]) + (", ..." if len(names) > EXAMPLES else ""))
    return misses, checked


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# The func constraints must bound the crossings both ways and cut their hold. The shift constraints must carry no
# exception between the two clocks, because the tester runs them in phase and the chains' hand-offs need hold.
def check_crossings(modes):
    misses = []
    forward, backward = CLOCKS, CLOCKS[::-1]
    func = set(modes["func"]["between"])
    for kind in ("set_max_delay", "hold cut"):
        for first, second in (forward, backward):
            if (kind, first, second) not in func:
                misses.append(f"nse_top.func.sdc has no {kind} from {first} to {second}")
    for kind, first, second in modes["shift"]["between"]:
        misses.append(f"nse_top.shift.sdc carries {kind} from {first} to {second}")
    return misses


def check_folder(folder):
    misses = []
    abstract = os.path.join(folder, "nse_top.lef")
    mode_paths = {mode: os.path.join(folder, f"nse_top.{mode}.sdc") for mode in MODES}
    needed = [abstract] + list(mode_paths.values()) + [os.path.join(folder, f"nse_top_{corner}.lib") for corner in CORNERS]
    absent = [os.path.basename(path) for path in needed if not os.path.exists(path)]
    if absent:
        return [f"cannot check the views without {', '.join(absent)}"]

    supplies = supply_pins(abstract)
    if not supplies:
        misses.append("nse_top.lef names no supply pin")
    modes = {mode: read_mode(path) for mode, path in mode_paths.items()}
    for mode, content in modes.items():
        if not content["port_clocks"]:
            misses.append(f"nse_top.{mode}.sdc gives no port a clock")
    misses += check_crossings(modes)

    for corner in CORNERS:
        view = os.path.join(folder, f"nse_top_{corner}.lib")
        print(f"handoff views: reading {view}", flush=True)
        try:
            view_misses, checked = check_arcs(view, supplies, modes)
        except (ValueError, OSError) as error:
            misses.append(f"nse_top_{corner}.lib cannot be read: {error}")
            continue
        if checked == 0:
            view_misses.append(f"nse_top_{corner}.lib has no signal pin")
        if not view_misses:
            print(f"handoff views: nse_top_{corner}.lib: every one of {checked} signal pins has its arcs")
        misses += view_misses
    return misses


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: handoff_views.py FOLDER [FOLDER ...]")
    failed = 0
    for folder in sys.argv[1:]:
        misses = check_folder(folder)
        for miss in misses:
            print(f"handoff views: FAIL {folder}: {miss}")
        print(f"handoff views: {folder}: {'PASS' if not misses else f'FAIL, {len(misses)} misses'}")
        failed += bool(misses)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
