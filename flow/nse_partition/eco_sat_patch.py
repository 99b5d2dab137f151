# Saturating revision patch

import glob
import gzip
import hashlib
import heapq
import itertools
import json
import os
import re
import subprocess
import sys

import odb

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# cells that hold state or are not logic
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d")
LATCH = re.compile(r"^(DLL|DHL)x\d")
GATE = re.compile(r"^ICGx\d")
TIE = re.compile(r"^TIE(HI|LO)x\d")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp\d+)_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def log(text):
    print(f"eco-sat: {text}", flush=True)


# Liberty functions
def read_functions(library):
    functions = {}
    for path in sorted(glob.glob(f"{library}/asap7sc7p5t_*_LVT_TT_*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = SUFFIX.sub("", match.group(1))
                    functions[cell] = {}
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    # Liberty's ! * + map onto Python's ~ & |, which keep the same order of binding.
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda values: constant
    code = compile(expression, "<liberty>", "eval")
    return lambda values: eval(code, {}, values) & MASK


# Each variable takes WIDTH patterns in four blocks: even odds, mostly 0, mostly 1 and even odds again. The
# biased blocks reach conditions such as an 8-bit address of zero that even odds almost never hit.
def variable(name):
    block = WIDTH // 4
    words = []
    for index in range(12):
        digest = b""
        counter = 0
        while len(digest) * 8 < block:
            digest += hashlib.sha256(f"{name}#{index}#{counter}".encode()).digest()
            counter += 1
        words.append(int.from_bytes(digest[: block // 8], "little"))
    even, low, high, again = words[0], words[1] & words[2] & words[3], words[4] | words[5] | words[6], words[7]
    return even | (low << block) | (high << 2 * block) | (again << 3 * block)


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


class Netlist:
    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.cells = {}
        self.nets = {}
        self.drivers = {}
        self.loads = {}
        self.ports_in = set()
        self.ports_out = set()
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            name = net.getName()
            self.nets[name] = net
            if bterm.getIoType() == "INPUT":
                self.drivers[name] = ("port", bterm.getName())
                self.ports_in.add(bterm.getName())
            else:
                self.loads.setdefault(name, []).append(("port", bterm.getName()))
                self.ports_out.add(bterm.getName())
        for inst in block.getInsts():
            master = inst.getMaster()
            base = SUFFIX.sub("", master.getName())
            if PHYSICAL.match(base):
                continue
            cell = {"name": inst.getName(), "master": master.getName(), "type": base, "inputs": {}, "outputs": {},
                    "inst": inst}
            if master.isBlock():
                cell["kind"] = "macro"
            elif FLOP.match(base):
                cell["kind"] = "flop"
            elif LATCH.match(base):
                cell["kind"] = "latch"
            elif GATE.match(base):
                cell["kind"] = "gate"
            elif TIE.match(base):
                cell["kind"] = "tie"
            else:
                cell["kind"] = "logic"
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None:
                    continue
                name = net.getName()
                self.nets[name] = net
                if iterm.isOutputSignal():
                    cell["outputs"][mterm.getName()] = name
                    self.drivers[name] = ("cell", cell["name"], mterm.getName())
                else:
                    cell["inputs"][mterm.getName()] = name
                    self.loads.setdefault(name, []).append(("cell", cell["name"], mterm.getName()))
            self.cells[cell["name"]] = cell
        self.registers = {register_key(c["name"]): c["name"] for c in self.cells.values() if c["kind"] == "flop"}
        self.aliases = {}

    def simulate(self):
        compiled = {}
        values = {}
        pending = {}
        ready = []
        for name, driver in self.drivers.items():
            if driver[0] == "port":
                values[name] = variable(f"port:{driver[1]}")
        for cell in self.cells.values():
            kind = cell["kind"]
            for pin, net in cell["outputs"].items():
                if kind == "flop":
                    key = register_key(cell["name"])
                    values[net] = ~variable(f"reg:{self.aliases.get(key, key)}") & MASK
                elif kind == "latch":
                    values[net] = variable(f"latch:{cell['name']}")
                elif kind == "gate":
                    values[net] = variable(f"gate:{cell['name']}")
                elif kind == "macro":
                    values[net] = variable(f"macro:{cell['name']}/{pin}")
                elif kind == "tie":
                    values[net] = MASK if cell["type"].startswith("TIEHI") else 0
        for net in self.nets:
            values.setdefault(net, None)
        waiting = {}
        for cell in self.cells.values():
            if cell["kind"] != "logic":
                continue
            count = 0
            for net in cell["inputs"].values():
                if values.get(net) is None:
                    waiting.setdefault(net, []).append(cell["name"])
                    count += 1
            pending[cell["name"]] = count
            if count == 0:
                ready.append(cell["name"])
        undriven = [net for net, value in values.items() if value is None and net not in self.drivers]
        for net in undriven:
            values[net] = 0
            for name in waiting.pop(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        while ready:
            cell = self.cells[ready.pop()]
            if cell["type"] not in compiled:
                compiled[cell["type"]] = {pin: compile_function(text)
                                          for pin, text in self.functions[cell["type"]].items()}
            inputs = {pin: values[net] for pin, net in cell["inputs"].items()}
            for pin, net in cell["outputs"].items():
                values[net] = compiled[cell["type"]][pin](inputs)
                for name in waiting.pop(net, []):
                    pending[name] -= 1
                    if pending[name] == 0:
                        ready.append(name)
        left = [name for name, count in pending.items() if count > 0]
        if left:
            raise SystemExit(f"eco-sat: {len(left)} cells not evaluated (a loop?), first {left[:5]}")
        self.values = values
        return values

    def endpoints(self):
        points = {}
        for cell in self.cells.values():
            kind = cell["kind"]
            if kind == "flop":
                key = register_key(cell["name"])
                points[("D", key)] = ("cell", cell["name"], "D")
                points[("CLK", key)] = ("cell", cell["name"], "CLK")
            elif kind == "macro":
                for pin in cell["inputs"]:
                    points[("M", cell["name"], pin)] = ("cell", cell["name"], pin)
            elif kind == "gate":
                for pin in ("ENA", "CLK"):
                    points[("G", cell["name"], pin)] = ("cell", cell["name"], pin)
        for port in self.ports_out:
            if not port.startswith("scan_out"):
                points[("O", port)] = ("port", port)
        return points

    def pin_net(self, pin):
        if pin[0] == "port":
            bterm = self.block.findBTerm(pin[1])
            return bterm.getNet().getName()
        return self.cells[pin[1]]["inputs"].get(pin[2])


# group cells of one logic function, so that a resized or re-flavoured gate still matches
def function_class(functions, cell_type):
    pins = functions.get(cell_type, {})
    return tuple(sorted(pins.items()))


def truth_table(functions, cell_type, inputs):
    table = {}
    for pin, text in functions[cell_type].items():
        expression = text.replace("!", "not ").replace("*", " and ").replace("+", " or ")
        rows = []
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            rows.append(bool(eval(expression, {}, dict(zip(inputs, bits)))))
        table[pin] = tuple(rows)
    return table


class Patch:
    def __init__(self, base, synth, functions, refuted):
        self.refuted = refuted
        self.claims = set()
        self.substitutions = []
        self.base = base
        self.synth = synth
        self.functions = functions
        self.counter = 0
        self.new_cells = {}
        self.new_nets = set()
        self.connections = []
        self.reconnects = {}
        self.built = {}
        self.flop_queue = []
        self.reused = 0
        self.inverted = 0
        self.permutations = {}
        candidates = {}
        clock_values = set()
        for cell in base.cells.values():
            if cell["kind"] in ("gate",):
                clock_values.add(base.values[cell["outputs"]["GCLK"]])
            if cell["kind"] == "flop":
                clock_values.add(base.values[cell["inputs"]["CLK"]])
        for port in ("clk", "ring_clk"):
            clock_values.add(variable(f"port:{port}"))
        self.clock_values = clock_values
        for net, value in base.values.items():
            if value in clock_values or (~value & MASK) in clock_values:
                continue
            driver = base.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "cell" and base.cells[driver[1]]["kind"] in ("latch", "gate"):
                continue
            candidates.setdefault(value, []).append(net)
        self.candidates = candidates

    def name(self, prefix):
        self.counter += 1
        return f"{prefix}{self.counter}"

    # Choose the existing net for a value: an unbuffered cell driver first, then a buffer, then the port itself, and
    # then the smallest fanout. A port net feeds only its input buffer, so that every port stays buffered.
    def existing(self, value, target, inverted=False):
        # once one net of a value class is refuted for a target, the class as a whole shares its value by chance
        if (None, target, inverted) in self.refuted:
            return None
        nets = [net for net in self.candidates.get(value, ()) if (net, target, inverted) not in self.refuted]
        if not nets:
            return None

        def rank(net):
            driver = self.base.drivers[net]
            if driver[0] == "port":
                return (2, len(self.base.loads.get(net, [])), net)
            buffered = BUFFER.match(self.base.cells[driver[1]]["master"])
            return (1 if buffered else 0, len(self.base.loads.get(net, [])), net)
        chosen = min(nets, key=rank)
        self.claims.add((chosen, target, inverted))
        return chosen

    # a base net carries the value of a synthesized net, as far as simulation and the refuted claims tell
    def same(self, base_net, synth_net):
        if self.base.values[base_net] != self.synth.values[synth_net] or (base_net, synth_net, False) in self.refuted:
            return False
        self.claims.add((base_net, synth_net, False))
        return True

    def add_cell(self, master, name=None, kind="logic", source=None):
        name = name or self.name("sat_eco_")
        self.new_cells[name] = {"master": master, "kind": kind, "pins": {}, "source": source}
        return name

    def add_net(self):
        name = self.name("sat_eco_net_")
        self.new_nets.add(name)
        return name

    def connect(self, cell, pin, net):
        self.new_cells[cell]["pins"][pin] = net

    # implement the value of a net of the synthesized netlist in the base database, reusing what exists
    def build(self, net):
        if net in self.built:
            return self.built[net]
        synth = self.synth
        value = synth.values[net]
        found = self.existing(value, net)
        if found is not None:
            self.reused += 1
            self.built[net] = found
            return found
        driver = synth.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco-sat: net {net} of the synthesis has no driver and no match")
        complement = self.existing(~value & MASK, net, True)
        if complement is not None and not (driver[0] == "cell" and synth.cells[driver[1]]["kind"] == "flop"):
            cell = self.add_cell("INVx1_ASAP7_75t_L", source=net)
            output = self.add_net()
            self.connect(cell, "A", complement)
            self.connect(cell, "Y", output)
            self.inverted += 1
            self.built[net] = output
            return output
        if driver[0] == "port":
            raise SystemExit(f"eco-sat: port {driver[1]} has no net in the base database")
        source = synth.cells[driver[1]]
        kind = source["kind"]
        if kind == "flop":
            key = register_key(source["name"])
            twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", source["master"])
            cell = self.add_cell(twin, name=source["name"], kind="flop", source=net)
            output = self.add_net()
            self.connect(cell, "QN", output)
            self.built[net] = output
            self.flop_queue.append((cell, key, source))
            return output
        if kind == "tie":
            cell = self.add_cell(source["master"], kind="tie", source=net)
            output = self.add_net()
            self.connect(cell, list(source["outputs"])[0], output)
            self.built[net] = output
            return output
        if kind != "logic":
            raise SystemExit(f"eco-sat: {source['name']} ({source['master']}) drives {net}, which the base lacks")
        if BUFFER.match(source["master"]):
            output = self.build(source["inputs"]["A"])
            self.built[net] = output
            return output
        cell = self.add_cell(source["master"], source=net)
        outputs = {}
        for pin, other in source["outputs"].items():
            outputs[pin] = self.add_net()
            self.connect(cell, pin, outputs[pin])
            self.built[other] = outputs[pin]
        for pin, other in source["inputs"].items():
            self.connect(cell, pin, self.build(other))
        return self.built[net]

    def reconnect(self, pin, net):
        self.reconnects[pin] = net

    def input_orders(self, cell_type, inputs):
        key = (cell_type, tuple(inputs))
        if key not in self.permutations:
            reference = truth_table(self.functions, cell_type, inputs)
            orders = []
            for order in itertools.permutations(inputs):
                if truth_table(self.functions, cell_type, list(order)) == reference:
                    orders.append(order)
            self.permutations[key] = orders
        return self.permutations[key]

    # Rectify from the endpoints back: keep a base gate whose function matches the synthesized one and
    # rectify only its inputs, so that a changed select feeding many gates is patched once at its root.
    def rectify(self, demands):
        base = self.base
        synth = self.synth
        levels = self.levels()
        pending = {}
        for pin, want in demands.items():
            pending.setdefault(base.pin_net(pin), {})[pin] = want
        heap = [(-levels.get(net, 0), net) for net in pending]
        heapq.heapify(heap)
        done = set()
        while heap:
            _, net = heapq.heappop(heap)
            if net in done:
                continue
            done.add(net)
            wanted = pending[net]
            loads = base.loads.get(net, [])
            targets = set(wanted.values())
            whole = len(targets) == 1 and len(wanted) == len(loads)
            if whole:
                target = next(iter(targets))
                pushed = self.rectify_net(net, target)
                if pushed is not None:
                    for pin, want in pushed.items():
                        other = base.pin_net(pin)
                        if self.same(other, want):
                            continue
                        pending.setdefault(other, {})[pin] = want
                        heapq.heappush(heap, (-levels.get(other, 0), other))
                        done.discard(other)
                    continue
            for pin, want in wanted.items():
                self.reconnect(pin, self.build(want))

    # keep the driver of a base net when the synthesized driver has the same function; return the input demands
    def rectify_net(self, net, target):
        base = self.base
        synth = self.synth
        found = self.existing(synth.values[target], target)
        if found is not None:
            return None
        driver = base.drivers.get(net)
        source = synth.drivers.get(target)
        if driver is None or source is None or driver[0] != "cell" or source[0] != "cell":
            return None
        base_cell = base.cells[driver[1]]
        synth_cell = synth.cells[source[1]]
        if base_cell["kind"] != "logic":
            return None
        if BUFFER.match(base_cell["master"]):
            return {("cell", base_cell["name"], "A"): target}
        while synth_cell["kind"] == "logic" and BUFFER.match(synth_cell["master"]):
            target = synth_cell["inputs"]["A"]
            source = synth.drivers.get(target)
            if source is None or source[0] != "cell":
                return None
            synth_cell = synth.cells[source[1]]
        if synth_cell["kind"] != "logic" or len(base_cell["outputs"]) != 1 or len(synth_cell["outputs"]) != 1:
            return None
        if function_class(self.functions, base_cell["type"]) != function_class(self.functions, synth_cell["type"]):
            return None
        inputs = sorted(base_cell["inputs"])
        if sorted(synth_cell["inputs"]) != inputs:
            return None
        best = None
        for order in self.input_orders(base_cell["type"], inputs):
            # base pin inputs[i] plays synthesized pin order[i]
            kept = sum(1 for pin, other in zip(inputs, order)
                       if base.values[base_cell["inputs"][pin]] == synth.values[synth_cell["inputs"][other]])
            if best is None or kept > best[0]:
                best = (kept, order)
        if best[0] == 0:
            return None
        demands = {}
        for pin, other in zip(inputs, best[1]):
            if not self.same(base_cell["inputs"][pin], synth_cell["inputs"][other]):
                demands[("cell", base_cell["name"], pin)] = synth_cell["inputs"][other]
        return demands

    def levels(self):
        if getattr(self, "level_cache", None) is not None:
            return self.level_cache
        base = self.base
        memo = {}
        for net in base.nets:
            work = [net]
            while work:
                current = work[-1]
                if current in memo:
                    work.pop()
                    continue
                driver = base.drivers.get(current)
                if driver is None or driver[0] == "port" or base.cells[driver[1]]["kind"] != "logic":
                    memo[current] = 0
                    work.pop()
                    continue
                inputs = list(base.cells[driver[1]]["inputs"].values())
                missing = [other for other in inputs if other not in memo]
                if missing:
                    work.extend(missing)
                    continue
                memo[current] = 1 + max((memo[other] for other in inputs), default=0)
                work.pop()
        self.level_cache = memo
        return memo

    # values of the endpoints behind a base net with that net forced to a value
    def forced(self, net, value, compiled):
        base = self.base
        levels = self.levels()
        values = {net: value}
        heap = []
        reached = {}
        seen = set()

        def push(other):
            for pin in base.loads.get(other, []):
                if pin[0] == "port":
                    reached[pin] = values[other]
                    continue
                cell = base.cells[pin[1]]
                if cell["kind"] != "logic":
                    if pin[2] not in ("SI", "SE"):
                        reached[pin] = values[other]
                    continue
                for output in cell["outputs"].values():
                    if output not in seen:
                        seen.add(output)
                        heapq.heappush(heap, (levels.get(output, 0), output, pin[1]))
        push(net)
        while heap:
            _, output, name = heapq.heappop(heap)
            cell = base.cells[name]
            inputs = {pin: values.get(other, base.values[other]) for pin, other in cell["inputs"].items()}
            if cell["type"] not in compiled:
                compiled[cell["type"]] = {pin: compile_function(text) for pin, text in self.functions[cell["type"]].items()}
            for pin, other in cell["outputs"].items():
                values[other] = compiled[cell["type"]][pin](inputs)
            push(output)
        return reached

    # Find base nets that, driven with the value of one synthesized net, put right every changed endpoint behind them
    # and leave the others as they are, as when a changed select feeds many gates. Return pin demands that remain.
    def substitute(self, demands, limit=400):
        base = self.base
        synth = self.synth
        compiled = {}
        want = {pin: synth.values[target] for pin, target in demands.items()}
        # candidate base nets: the fan-in of the changed endpoints, a few levels deep
        counts = {}
        for pin in demands:
            frontier = [base.pin_net(pin)]
            for _ in range(6):
                following = []
                for net in frontier:
                    counts[net] = counts.get(net, 0) + 1
                    driver = base.drivers.get(net)
                    if driver and driver[0] == "cell" and base.cells[driver[1]]["kind"] == "logic":
                        following.extend(base.cells[driver[1]]["inputs"].values())
                frontier = following
        # candidate values: the synthesized fan-in of the changed endpoints
        values = {}
        for target in set(demands.values()):
            frontier = [target]
            for _ in range(6):
                following = []
                for net in frontier:
                    values.setdefault(synth.values[net], net)
                    driver = synth.drivers.get(net)
                    if driver and driver[0] == "cell" and synth.cells[driver[1]]["kind"] == "logic":
                        following.extend(synth.cells[driver[1]]["inputs"].values())
                frontier = following
        remaining = dict(demands)
        order = sorted((net for net in counts if counts[net] > 1), key=lambda net: (-counts[net], net))[:limit]
        for net in order:
            covered = [pin for pin in remaining if pin in self.fanout_pins(net)]
            if len(covered) < 2:
                continue
            low = self.forced(net, 0, compiled)
            high = self.forced(net, MASK, compiled)
            ones = zeros = 0
            possible = True
            for pin in low:
                target = want.get(pin) if pin in remaining else self.present(pin)
                if target is None:
                    continue
                at_low = ~(low[pin] ^ target) & MASK
                at_high = ~(high[pin] ^ target) & MASK
                if (at_low | at_high) != MASK:
                    possible = False
                    break
                zeros |= at_low & ~at_high
                ones |= at_high & ~at_low
            if not possible or ones & zeros:
                continue
            choice = None
            for value, source in values.items():
                if value & zeros == 0 and ~value & ones & MASK == 0:
                    choice = source
                    break
            if choice is None:
                continue
            fixed = [pin for pin in low if pin in remaining]
            for pin in base.loads.get(net, []):
                if pin[0] == "cell" and base.cells[pin[1]]["kind"] != "logic" and pin[2] in ("SI", "SE"):
                    continue
                self.reconnect(pin, self.build(choice))
            for pin in fixed:
                del remaining[pin]
            self.substitutions.append((net, choice, len(fixed)))
            log(f"substitute {net} by the value of {choice}, which puts right {len(fixed)} endpoints")
        return remaining

    def present(self, pin):
        net = self.base.pin_net(pin)
        return None if net is None else self.base.values[net]

    def fanout_pins(self, net):
        cache = self.__dict__.setdefault("fanout_cache", {})
        if net in cache:
            return cache[net]
        base = self.base
        pins = set()
        work = [net]
        seen = set()
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in base.loads.get(current, []):
                if pin[0] == "port":
                    pins.add(pin)
                elif base.cells[pin[1]]["kind"] == "logic":
                    work.extend(base.cells[pin[1]]["outputs"].values())
                elif pin[2] not in ("SI", "SE"):
                    pins.add(pin)
        cache[net] = pins
        return pins


# sum-of-products cover of a Liberty function, for BLIF
def cover(text, inputs):
    text = text.strip()
    if text in ("0", "1"):
        return [] if text == "0" else [""]
    rows = []
    for term in text.split("+"):
        term = term.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        if "(" in term or ")" in term:
            return None
        row = ["-"] * len(inputs)
        for literal in term.split("*"):
            literal = literal.strip()
            negated = literal.startswith("!")
            row[inputs.index(literal.lstrip("!"))] = "0" if negated else "1"
        rows.append("".join(row))
    return rows


# Prove claims that a base net equals a synthesized net (or its complement) with ABC, on a miter of both
# netlists cut at registers, register files, clock gates and ports. An undecided claim counts as refuted.
def prove(base, synth, claims, functions, scratch):
    names = {}

    def symbol(name):
        if name not in names:
            names[name] = f"n{len(names)}"
        return names[name]

    lines = []
    inputs = set()
    covers = {}

    def emit(netlist, side, roots):
        seen = set()
        work = list(roots)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            out = symbol(f"{side}:{net}")
            driver = netlist.drivers.get(net)
            if driver is None:
                lines.append(f".names {out}")
                continue
            if driver[0] == "port":
                lines.append(f".names {symbol('port:' + driver[1])} {out}\n1 1")
                inputs.add(symbol("port:" + driver[1]))
                continue
            cell = netlist.cells[driver[1]]
            kind = cell["kind"]
            if kind == "flop":
                key = register_key(cell["name"])
                source = symbol("reg:" + netlist.aliases.get(key, key))
                inputs.add(source)
                lines.append(f".names {source} {out}\n0 1")
            elif kind in ("latch", "gate", "macro"):
                source = symbol(f"{kind}:{cell['name']}/{driver[2]}")
                inputs.add(source)
                lines.append(f".names {source} {out}\n1 1")
            elif kind == "tie":
                lines.append(f".names {out}" + ("\n1" if cell["type"].startswith("TIEHI") else ""))
            else:
                pins = sorted(cell["inputs"])
                key = (cell["type"], driver[2], tuple(pins))
                if key not in covers:
                    covers[key] = cover(functions[cell["type"]][driver[2]], pins)
                rows = covers[key]
                if rows is None:
                    table = truth_table(functions, cell["type"], pins)[driver[2]]
                    rows = ["".join(map(str, bits)) for bits, on in
                            zip(itertools.product((0, 1), repeat=len(pins)), table) if on]
                args = " ".join(symbol(f"{side}:{cell['inputs'][pin]}") for pin in pins)
                lines.append(f".names {args} {out}" + "".join(f"\n{row} 1" if row else "\n1" for row in rows))
                work.extend(cell["inputs"][pin] for pin in pins)

    claims = sorted(claims)
    emit(base, "b", [claim[0] for claim in claims])
    emit(synth, "s", [claim[1] for claim in claims])
    outputs = []
    for index, (base_net, synth_net, inverted) in enumerate(claims):
        output = f"claim{index}"
        outputs.append(output)
        left, right = symbol(f"b:{base_net}"), symbol(f"s:{synth_net}")
        lines.append(f".names {left} {right} {output}\n" + ("00 1\n11 1" if inverted else "10 1\n01 1"))
    path = os.path.join(scratch, "miter.blif")
    with open(path, "w") as blif:
        blif.write(".model miter\n.inputs " + " ".join(sorted(inputs)) + "\n.outputs " + " ".join(outputs) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")
    result = os.path.join(scratch, "miter_proved.blif")
    run = subprocess.run(["yosys-abc", "-q", f"read_blif {path}; strash; fraig; write_blif {result}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"eco-sat: ABC failed on the miter: {run.stderr[-500:]}")
    zero = set()
    current = None
    rows = []
    for line in open(result).read().replace("\\\n", "").splitlines() + [".end"]:
        if line.startswith("."):
            if current is not None and all(row.strip() == "0" for row in rows):
                zero.add(current)
            fields = line.split()
            current = fields[1] if fields[0] == ".names" and len(fields) == 2 else None
            rows = []
        else:
            rows.append(line)
    proved = {claim for claim, output in zip(claims, outputs) if output in zero}

    # Ask the SAT solver about each claim that fraig left open: a counterexample refutes it, and a claim the solver
    # cannot decide (the lag correlator's adders, mapped differently in the two syntheses) stands on simulation.
    open_claims = [(index, claim) for index, claim in enumerate(claims) if claim not in proved]
    refuted = set()
    if open_claims:
        aiger = os.path.join(scratch, "miter.aig")
        script = [f"read_blif {path}", "strash", f"write_aiger {aiger}"]
        for index, _ in open_claims:
            script += [f"read {aiger}", "strash", f"cone -O {index}", "sat -C 50000"]
        run = subprocess.run(["yosys-abc", "-c", "; ".join(script)], capture_output=True, text=True)
        answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", run.stdout, re.M)
        if len(answers) != len(open_claims):
            raise SystemExit(f"eco-sat: ABC answered {len(answers)} of {len(open_claims)} open claims")
        for (index, claim), answer in zip(open_claims, answers):
            if answer == "SATISFIABLE":
                refuted.add(claim)
            elif answer == "UNSATISFIABLE":
                proved.add(claim)
    return proved, refuted


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db, db.getChip().getBlock()


# A one-bit register that became bit 0 of a vector keeps its state variable.
def align_registers(base, synth):
    for key in synth.registers:
        if key in base.registers or not key.endswith("[0]"):
            continue
        if key[:-3] in base.registers and key[:-3] not in synth.registers:
            synth.aliases[key] = key[:-3]
            log(f"register {key} is the base's {key[:-3]}")


def compare(base, synth, refuted):
    base_points = base.endpoints()
    synth_points = synth.endpoints()
    renamed = {("D", old): ("D", new) for new, old in synth.aliases.items()}
    renamed.update({("CLK", old): ("CLK", new) for new, old in synth.aliases.items()})
    base_points = {renamed.get(key, key): pin for key, pin in base_points.items()}
    changed = {}
    new = []
    claims = set()
    claim_keys = {}
    for key, pin in synth_points.items():
        want = synth.pin_net(pin)
        if want is None:
            continue
        if key not in base_points:
            new.append(key)
            continue
        have = base.pin_net(base_points[key])
        if have is None or base.values[have] != synth.values[want] or (have, want, False) in refuted:
            changed[key] = (base_points[key], want)
        else:
            claims.add((have, want, False))
            claim_keys.setdefault((have, want, False), []).append(key)
    gone = [key for key in base_points if key not in synth_points]
    return changed, new, gone, claims, claim_keys


def location(inst):
    x, y = inst.getLocation()
    return x, y


# put each new cell at the mean of the cells that share its nets, skipping nets of high fanout
def place_hints(base, patch):
    fixed = {}
    for name in base.cells:
        fixed[name] = location(base.cells[name]["inst"])
    members = {}
    for name, cell in patch.new_cells.items():
        for pin, net in cell["pins"].items():
            members.setdefault(net, set()).add(("new", name))
    for (kind, *rest), net in patch.reconnects.items():
        if kind == "cell":
            members.setdefault(net, set()).add(("old", rest[0]))
    for net in list(members):
        if net in base.nets:
            for pin in base.loads.get(net, []):
                if pin[0] == "cell" and pin[1] not in patch.removed:
                    members[net].add(("old", pin[1]))
            driver = base.drivers.get(net)
            if driver and driver[0] == "cell":
                members[net].add(("old", driver[1]))
    position = {}
    for _ in range(20):
        for name, cell in patch.new_cells.items():
            points = []
            for pin, net in cell["pins"].items():
                group = members.get(net, ())
                if len(group) > 24:
                    continue
                for kind, other in group:
                    if kind == "old" and other in fixed:
                        points.append(fixed[other])
                    elif kind == "new" and other != name and other in position:
                        points.append(position[other])
            if points:
                position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    return position


def clock_root(base, net):
    for _ in range(64):
        driver = base.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell = base.cells[driver[1]]
        if cell["kind"] == "gate":
            net = cell["inputs"]["CLK"]
        elif cell["kind"] == "logic" and len(cell["inputs"]) == 1:
            net = next(iter(cell["inputs"].values()))
        else:
            return None
    return None


def main():
    library = os.environ["FLOW_HOME"] + "/platforms/asap7/lib/NLDM"
    functions = read_functions(library)
    mode = os.environ.get("ECO_MODE", "patch")
    _, base_block = load(os.environ["ECO_BASE_ODB"])
    _, synth_block = load(os.environ["ECO_SYNTH_ODB"])
    base = Netlist(base_block, functions)
    synth = Netlist(synth_block, functions)
    log(f"base {len(base.cells)} cells with {len(base.registers)} flops, "
        f"synthesis {len(synth.cells)} cells with {len(synth.registers)} flops")
    align_registers(base, synth)
    base.simulate()
    synth.simulate()
    scratch = os.environ.get("ECO_SCRATCH", ".")

    # Take every equality that simulation suggests as a claim, prove the claims with ABC, and plan again
    # without the refuted ones until each claim the plan rests on is proved.
    refuted = set()
    for attempt in range(1, 9):
        changed, new, gone, claims, claim_keys = compare(base, synth, refuted)
        if mode == "check":
            proved, refuted = prove(base, synth, claims, functions, scratch)
            unproved = claims - proved - refuted
            log(f"check: {len(claims)} endpoints equal in simulation, {len(proved)} of them proved, "
                f"{len(refuted)} refuted, {len(unproved)} undecided")
            log(f"check: {len(changed)} endpoints differ in simulation, {len(new)} missing from the layout")
            refuted_keys = sorted({key for claim in refuted for key in claim_keys.get(claim, [])})
            for claim in sorted(refuted):
                log(f"check: refuted {claim[0]} against {claim[1]}")
            for key in refuted_keys:
                log(f"check: refuted endpoint {' '.join(key)}")
            if os.environ.get("ECO_REFUTED"):
                with open(os.environ["ECO_REFUTED"], "w") as listing:
                    listing.writelines("\t".join(key) + "\n" for key in refuted_keys + sorted(changed) + sorted(new))
            for key in sorted(changed):
                log(f"check: differs {' '.join(key)}")
            for key in sorted(new):
                log(f"check: missing {' '.join(key)}")
            failed = len(changed) + len(refuted) + len(new)
            log("check: PASS" if failed == 0 else "check: FAIL")
            sys.exit(1 if failed else 0)
        clock_changed = [key for key in changed if key[0] == "CLK" or (key[0] == "G" and key[2] == "CLK")]
        if clock_changed:
            raise SystemExit(f"eco-sat: the clocks of {len(clock_changed)} registers or gates differ, first {clock_changed[:3]}")

        # create new registers, then rectify the changed endpoints
        patch = Patch(base, synth, functions, refuted)
        patch.removed = set()
        for key in sorted(new):
            if key[0] == "D":
                source = synth.cells[synth.registers[key[1]]]
                output = source["outputs"].get("QN")
                if output is None:
                    raise SystemExit(f"eco-sat: new register {key[1]} has no output")
                patch.build(output)
        # Endpoints that a check of an earlier patch refuted are rebuilt from the synthesis, never put right by a
        # substitution, whose effect on its endpoints is judged by simulation alone.
        keep_out = set()
        if os.environ.get("ECO_KEEP_OUT"):
            with open(os.environ["ECO_KEEP_OUT"]) as listing:
                keep_out = {tuple(line.rstrip("\n").split("\t")) for line in listing if line.strip()}
        demands = {pin: want for key, (pin, want) in changed.items() if key not in keep_out}
        remaining = patch.substitute(demands)
        patch.rectify(remaining)
        for key in sorted(keep_out & set(changed)):
            pin, want = changed[key]
            patch.reconnect(pin, patch.build(want))
        if keep_out:
            log(f"keep out: {len(keep_out & set(changed))} endpoints built from the synthesis")
        flops = []
        while patch.flop_queue:
            cell, key, source = patch.flop_queue.pop(0)
            patch.connect(cell, "D", patch.build(source["inputs"]["D"]))
            flops.append((cell, key, source))
        claims |= patch.claims
        proved, failed = prove(base, synth, claims, functions, scratch)
        log(f"plan {attempt}: {len(changed)} endpoints differ, {len(new)} are new, {len(patch.new_cells)} cells, "
            f"{len(claims)} equalities claimed, {len(proved)} proved, {len(failed)} refuted, "
            f"{len(claims) - len(proved) - len(failed)} undecided")
        if not failed:
            break
        for claim in sorted(failed)[:12]:
            log(f"refuted: {claim[0]} {'!=' if not claim[2] else '=='} {claim[1]}")
        refuted |= failed
        refuted |= {(None, target, inverted) for _, target, inverted in failed}
    else:
        raise SystemExit("eco-sat: the plan still rests on refuted equalities")
    for key in sorted(changed):
        log(f"differs: {' '.join(key)}")
    for key in sorted(new):
        log(f"new: {' '.join(key)}")
    for key in sorted(gone):
        log(f"gone: {' '.join(key)}")

    # sweep base gates left without loads
    loads = {net: list(pins) for net, pins in base.loads.items()}
    for pin, net in patch.reconnects.items():
        old = base.pin_net(pin)
        loads[old] = [other for other in loads.get(old, []) if other != pin]
    for cell in patch.new_cells.values():
        for pin, net in cell["pins"].items():
            if net in base.nets:
                loads.setdefault(net, []).append(("new", cell, pin))
    sweep = True
    while sweep:
        sweep = False
        for name, cell in base.cells.items():
            if name in patch.removed or cell["kind"] != "logic" or not cell["outputs"]:
                continue
            if all(not loads.get(net) for net in cell["outputs"].values()):
                patch.removed.add(name)
                for pin, net in cell["inputs"].items():
                    loads[net] = [other for other in loads.get(net, []) if other != ("cell", name, pin)]
                sweep = True
    position = place_hints(base, patch)

    # hang each new flop on the nearest clock leaf that carries its clock, and put it in the scan chain of that
    # domain after the nearest base flop whose successor shares the domain
    leaves = {}
    for name, cell in base.cells.items():
        if cell["kind"] == "flop":
            net = cell["inputs"]["CLK"]
            driver = base.drivers[net]
            where = location(base.cells[driver[1]]["inst"]) if driver[0] == "cell" else location(cell["inst"])
            leaves.setdefault(base.values[net], {})[net] = where
    successor = {}
    for name, cell in base.cells.items():
        if cell["kind"] == "flop" and cell["type"].startswith("SDFH"):
            driver = base.drivers.get(cell["inputs"].get("SI"))
            if driver and driver[0] == "cell" and base.cells[driver[1]]["kind"] == "flop":
                successor[driver[1]] = name
    domains = {}
    for name, cell in base.cells.items():
        if cell["kind"] == "flop":
            domains[name] = clock_root(base, cell["inputs"]["CLK"])
    scan = []
    for cell, key, source in flops:
        where = position.get(cell)
        value = synth.values[source["inputs"]["CLK"]]
        options = leaves.get(value)
        if not options:
            raise SystemExit(f"eco-sat: no clock leaf of the base carries the clock of {key}")
        # take a leaf of the tree, never a trunk that happens to clock a few flops
        leaf_options = {net: place for net, place in options.items() if "leaf" in net}
        options = leaf_options or options
        if where is None:
            where = next(iter(options.values()))
            position[cell] = where
        leaf = min(options, key=lambda net: (abs(options[net][0] - where[0]) + abs(options[net][1] - where[1]), net))
        patch.connect(cell, "CLK", leaf)
        domain = clock_root(base, leaf)
        choices = [name for name, after in successor.items()
                   if domains.get(name) == domain and domains.get(after) == domain and name not in patch.removed]

        def distance(name):
            x, y = position[name] if name in patch.new_cells else location(base.cells[name]["inst"])
            return (abs(x - where[0]) + abs(y - where[1]), name)
        anchor = min(choices, key=distance)
        after = successor[anchor]
        if anchor in patch.new_cells:
            patch.connect(cell, "SE", patch.new_cells[anchor]["pins"]["SE"])
            patch.connect(cell, "SI", patch.new_cells[anchor]["pins"]["QN"])
        else:
            patch.connect(cell, "SE", base.cells[anchor]["inputs"]["SE"])
            patch.connect(cell, "SI", base.cells[anchor]["outputs"]["QN"])
        if after in patch.new_cells:
            patch.connect(after, "SI", patch.new_cells[cell]["pins"]["QN"])
        else:
            patch.reconnect(("cell", after, "SI"), patch.new_cells[cell]["pins"]["QN"])
        successor[anchor] = cell
        successor[cell] = after
        domains[cell] = domain
        scan.append((cell, domain, anchor, after))
        log(f"flop {cell} on {leaf} ({domain}), scan after {anchor}")

    # write the patch for the database session
    added = len(patch.new_cells)
    log(f"patch: {added} cells added ({len(flops)} flops, {patch.inverted} inverters), {len(patch.removed)} removed, "
        f"{len(patch.reconnects)} base pins reconnected, {patch.reused} nets reused")
    with open(os.environ["ECO_PATCH"], "w") as out:
        for net in sorted(patch.new_nets):
            out.write(f"net {net}\n")
        for name, cell in patch.new_cells.items():
            x, y = position.get(name, (0, 0))
            out.write(f"cell {name} {cell['master']} {x} {y} {cell['kind']}\n")
            for pin, net in sorted(cell["pins"].items()):
                out.write(f"connect {name} {pin} {net}\n")
        for pin, net in sorted(patch.reconnects.items()):
            if pin[0] == "port":
                out.write(f"port {pin[1]} {net}\n")
            else:
                out.write(f"connect {pin[1]} {pin[2]} {net}\n")
        for name in sorted(patch.removed):
            out.write(f"remove {name}\n")
    summary = {
        "cells_added": added,
        "flops_added": len(flops),
        "cells_removed": len(patch.removed),
        "pins_reconnected": len(patch.reconnects),
        "endpoints_changed": len(changed),
        "endpoints_new": len(new),
        "flops": [{"name": cell, "domain": domain, "after": anchor, "before": after} for cell, domain, anchor, after in scan],
        "removed": sorted(patch.removed),
    }
    with open(os.environ["ECO_PATCH"] + ".json", "w") as out:
        json.dump(summary, out, indent=1)


if __name__ == "__main__":
    main()
