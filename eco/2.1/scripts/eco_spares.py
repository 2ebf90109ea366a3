#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_spares.py : changed register cones mapped onto placed spare cells
# ------------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

import eco_cones
import netlist
from eco_cones import EcoError, MASK, plain, register_key

SPARE = re.compile(r"^spare_(c\d+)_")
SUBSTITUTION_DEPTH = 6
TAP_REACH = 15.0
BUFFER_REACH = 12.0
LONG_NET = 70.0
PARTNERS = 12
CANDIDATE_LIMIT = 300


# ------------------------------------------------------------------ layout
def read_places(path):
    """Origin of every component and position of every pin of a DEF, in um."""
    places = {}
    masters = {}
    units = 1000.0
    section = None
    pending = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "PINS" and words[0] == "-":
                pending = words[1].replace("\\", "")
            elif section == "PINS" and pending and re.search(r"\+ (?:PLACED|FIXED) \(", line):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                places[pending] = (int(match.group(1)) / units, int(match.group(2)) / units)
                pending = None
    return places, masters


def read_spares(path):
    """Spares of the layout record: instance, master and cluster."""
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("instance\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise EcoError(f"{path}: unreadable line {line.strip()!r}")
            spares[fields[0]] = (fields[1], fields[2])
    return spares


# ------------------------------------------------------------------ spare library
# The spare masters' Liberty cells are copied into a library of their own, which
# is the only one that the mapping may use. The registers and ties stay out.
def spare_library(paths, masters, output):
    wanted = set(masters)
    header = None
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        if header is None and starts:
            header = text[:starts[0].start()]
        for number, match in enumerate(starts):
            if match.group(1) in wanted and match.group(1) not in cells:
                end = starts[number + 1].start() if number + 1 < len(starts) else text.rstrip().rfind("}")
                cells[match.group(1)] = text[match.start():end]
    missing = wanted - set(cells)
    if missing:
        raise EcoError("no Liberty cell for the spare masters " + ", ".join(sorted(missing)))
    with open(output, "w") as handle:
        handle.write(header)
        for name in sorted(cells):
            handle.write(cells[name] + "\n")
        handle.write("\n}\n")


# ------------------------------------------------------------------ point of change
def exclusive_gates(design, root):
    """Gates that feed only the cone of a register's next state, nearest first, with depths."""
    depth = {}
    order = []
    driver = design.driver.get(root)
    if driver is None or driver[0].kind != "gate":
        return order, depth
    inside = {root}
    queue = [(driver[0], 0)]
    while queue:
        item, level = queue.pop(0)
        if item.name in depth:
            continue
        depth[item.name] = level
        order.append(item)
        for pin, bits in item.pins.items():
            if bits and pin in design.functions[item.cell]:
                inside.add(design.resolve(bits[0]))
        for pin, bits in item.pins.items():
            if not bits or pin in design.functions[item.cell]:
                continue
            net = design.resolve(bits[0])
            source = design.driver.get(net)
            if source is None or source[0].kind != "gate" or source[0].name in depth:
                continue
            loads = design.loads.get(net, [])
            if all(load.kind == "gate" and load.name in depth for load, _ in loads):
                queue.append((source[0], level + 1))
    return order, depth


def simulate_gates(design, gates, values, overrides):
    """Outputs of the given gates, deepest first, with some gate input pins overridden."""
    computed = {}
    for item in reversed(gates):
        pins = {}
        for pin, bits in item.pins.items():
            if not bits or pin in design.functions[item.cell]:
                continue
            net = design.resolve(bits[0])
            if (item.name, pin) in overrides:
                pins[pin] = overrides[(item.name, pin)]
            else:
                pins[pin] = computed.get(net, values.get(net, 0))
        for pin, function in design.functions[item.cell].items():
            if pin in item.pins and item.pins[pin]:
                computed[design.resolve(item.pins[pin][0])] = function(pins)
    return computed


def substitution(old, new, key, item):
    """Deepest net of a register's own cone that, replaced by a register output or input
    of the new netlist, or its AND or OR with one, gives the new next state on both
    pattern sets."""
    old_register = old.registers[key]
    root = old.pin_net(old_register, "D")
    gates, depth = exclusive_gates(old, root)
    if not gates:
        return None
    new_root = new.pin_net(item, "D")
    candidates = [net for net in eco_cones.cone_nets(new, new_root, CANDIDATE_LIMIT)[1:]
                  if net in new.inputs or (net in new.driver and new.driver[net][0].kind == "state")]
    points = {}
    for gate in gates:
        for pin, bits in gate.pins.items():
            if bits and pin not in old.functions[gate.cell]:
                net = old.resolve(bits[0])
                source = old.driver.get(net)
                if source is not None and source[0].kind == "gate" and source[0].name in depth:
                    continue
                points.setdefault(net, []).append((gate, pin))
    ranked = sorted(points, key=lambda net: -max(depth[gate.name] for gate, _ in points[net]))
    for net in ranked:
        level = max(depth[gate.name] for gate, _ in points[net]) + 1
        if level > SUBSTITUTION_DEPTH:
            continue
        for other in candidates:
            for invert in (False, True):
                for form in ("net", "and", "or"):
                    good = True
                    for values, new_values in ((old.values, new.values), (old.second, new.second)):
                        value = new_values[other] ^ (MASK if invert else 0)
                        if form == "and":
                            value &= values[net]
                        elif form == "or":
                            value |= values[net]
                        overrides = {(gate.name, pin): value for gate, pin in points[net]}
                        result = simulate_gates(old, gates, values, overrides)
                        if result[root] != new_values[new_root]:
                            good = False
                            break
                    if good:
                        return net, points[net], (form, other, invert), level
    return None


# ------------------------------------------------------------------ select at the input
# The new next state equals the old one outside a condition C, an AND of a few
# literals of ports and registers, and equals a constant, a literal or the AND or
# OR of two inside it. For each value that agrees with the new next state wherever
# the two differ, literals are picked greedily, each keeping every differing
# pattern and removing the most patterns where the value would be wrong. The
# shortest condition wins.
def conjunction_select(old, new, key, item, pairs=True, limit=16):
    old_root = old.pin_net(old.registers[key], "D")
    new_root = new.pin_net(item, "D")
    pool = []
    for net in eco_cones.cone_nets(new, new_root, 3000):
        driver = new.driver.get(net)
        if net in new.inputs or (driver is not None and driver[0].kind == "state"):
            pool.append(("new", net, new.values[net], new.second[net]))
    literals = [(source, net, invert, first ^ (MASK if invert else 0), second ^ (MASK if invert else 0))
                for source, net, first, second in pool for invert in (False, True)]
    target = (new.values[new_root], new.second[new_root])
    differ = (old.values[old_root] ^ target[0], old.second[old_root] ^ target[1])
    if differ == (0, 0):
        return None
    covering = [literal for literal in literals
                if not any(differ[index] & ~literal[3 + index] & MASK for index in (0, 1))]

    def agrees(value):
        return all((value[index] ^ target[index]) & differ[index] == 0 for index in (0, 1))

    values = [(("constant", 0), (0, 0)), (("constant", 1), (MASK, MASK))]
    values += [(("literal", literal), literal[3:5]) for literal in literals]
    values = [(name, value) for name, value in values if agrees(value)]
    if pairs:
        near = sorted(literals, key=lambda literal: -sum(
            (~(literal[3 + index] ^ target[index]) & differ[index]).bit_count() for index in (0, 1)))[:40]
        for number, first in enumerate(near):
            for second in near[number + 1:]:
                for form in ("and", "or"):
                    if form == "and":
                        value = (first[3] & second[3], first[4] & second[4])
                    else:
                        value = (first[3] | second[3], first[4] | second[4])
                    if agrees(value):
                        values.append(((form, first, second), value))

    best = None
    for name, value in values:
        condition = (MASK, MASK)
        chosen = []
        wrong = [(value[index] ^ target[index]) & condition[index] for index in (0, 1)]
        while wrong != [0, 0] and len(chosen) < limit:
            pick = None
            for literal in covering:
                left = sum((wrong[index] & literal[3 + index]).bit_count() for index in (0, 1))
                if left < sum(part.bit_count() for part in wrong) and (pick is None or left < pick[0]):
                    pick = (left, literal)
            if pick is None:
                break
            chosen.append(pick[1])
            condition = (condition[0] & pick[1][3], condition[1] & pick[1][4])
            wrong = [(value[index] ^ target[index]) & condition[index] for index in (0, 1)]
        if wrong != [0, 0]:
            continue
        size = len(chosen) + (0 if name[0] == "constant" else 1 if name[0] == "literal" else 2)
        if best is None or size < best[0]:
            best = (size, chosen, name)
    if best is None:
        return None
    return best[1], best[2]


# ------------------------------------------------------------------ select inside the cone
# The same select at a net of the register's own cone: the net keeps its value
# outside C and takes a constant inside it. Where both values of the net give the
# new next state the pattern is free. The point with the shortest condition wins,
# and of those the deepest.
def literal_pool(new, item):
    pool = []
    for net in eco_cones.cone_nets(new, new.pin_net(item, "D"), 3000):
        driver = new.driver.get(net)
        if net in new.inputs or (driver is not None and driver[0].kind == "state"):
            pool.append(("new", net, new.values[net], new.second[net]))
    return [(source, net, invert, first ^ (MASK if invert else 0), second ^ (MASK if invert else 0))
            for source, net, first, second in pool for invert in (False, True)]


def greedy_condition(literals, required, care, current, value, limit):
    differ = [care[index] & (current[index] ^ required[index]) for index in (0, 1)]
    covering = [literal for literal in literals
                if not any(differ[index] & ~literal[3 + index] & MASK for index in (0, 1))]
    condition = [MASK, MASK]
    chosen = []
    wrong = [care[index] & (value[index] ^ required[index]) for index in (0, 1)]
    while wrong != [0, 0] and len(chosen) < limit:
        pick = None
        for literal in covering:
            left = sum((wrong[index] & literal[3 + index]).bit_count() for index in (0, 1))
            if left < sum(part.bit_count() for part in wrong) and (pick is None or left < pick[0]):
                pick = (left, literal)
        if pick is None:
            return None
        chosen.append(pick[1])
        wrong = [wrong[index] & pick[1][3 + index] for index in (0, 1)]
    return chosen if wrong == [0, 0] else None


def internal_select(old, new, key, item, limit=12):
    root = old.pin_net(old.registers[key], "D")
    gates, depth = exclusive_gates(old, root)
    if not gates:
        return None
    literals = literal_pool(new, item)
    new_next = (new.values[new.pin_net(item, "D")], new.second[new.pin_net(item, "D")])
    points = {}
    for gate in gates:
        for pin, bits in gate.pins.items():
            if bits and pin not in old.functions[gate.cell]:
                net = old.resolve(bits[0])
                points.setdefault(net, []).append((gate, pin))
    best = None
    for net, pins in points.items():
        level = max(depth[gate.name] for gate, _ in pins) + 1
        outcomes = []
        for values in (old.values, old.second):
            outcomes.append([simulate_gates(old, gates, values, {(gate.name, pin): constant for gate, pin in pins})[root]
                             for constant in (0, MASK)])
        low = [~(outcomes[index][0] ^ new_next[index]) & MASK for index in (0, 1)]
        high = [~(outcomes[index][1] ^ new_next[index]) & MASK for index in (0, 1)]
        if any(~(low[index] | high[index]) & MASK for index in (0, 1)):
            continue
        care = [low[index] ^ high[index] for index in (0, 1)]
        required = high
        current = [old.values[net], old.second[net]]
        for constant in (0, MASK):
            chosen = greedy_condition(literals, required, care, current, [constant, constant], limit)
            if chosen is None or not chosen:
                continue
            rank = (len(chosen), -level)
            if best is None or rank < best[0]:
                best = (rank, net, pins, chosen, constant, level)
    if best is None:
        return None
    return best[1:]


# ------------------------------------------------------------------ patch logic
class Logic:
    """Gates of the patch as Boolean functions over database nets and new registers."""

    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.inputs = {}
        self.expressions = []
        self.outputs = {}
        self.caches = {True: {}, False: {}}
        self.reuse = True
        self.registers = {}
        self.index = {}
        for net, value in old.values.items():
            if value in (0, MASK) or net in ("0", "1") or old.driver.get(net) is None:
                continue
            if old.driver[net][0].kind == "gate" and old.driver[net][0].name.startswith("spare_"):
                continue
            self.index.setdefault((value, old.second.get(net)), net)

    def input(self, net):
        if net not in self.inputs:
            self.inputs[net] = f"i{len(self.inputs)}"
        return self.inputs[net]

    def register(self, key, item):
        pin = "QN" if "QN" in item.pins else "Q"
        net = f"{self.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_q"
        self.registers[self.new.pin_net(item, pin)] = (net, pin)
        return net

    @property
    def names(self):
        return self.caches[self.reuse]

    def signal(self, net):
        """Expression of a net of the new netlist over patch inputs."""
        if net in self.names:
            return self.names[net]
        if net in ("0", "1"):
            return "1'b" + net
        if net in self.registers:
            name, pin = self.registers[net]
            self.names[net] = self.input(name)
            return self.names[net]
        driver = self.new.driver.get(net)
        value = self.new.values.get(net)
        if driver is None:
            if net not in self.new.inputs:
                raise EcoError(f"net {net} of the new netlist has no driver")
            port = self.old.resolve(net)
            self.names[net] = self.input(self.old.port_buffer(port))
            return self.names[net]
        item, pin, index = driver
        if item.kind == "state":
            old_register = self.old.registers.get(register_key(item.name))
            if old_register is None:
                raise EcoError(f"register {item.name} is neither old nor added")
            self.names[net] = self.input(self.old.pin_net(old_register, pin))
            return self.names[net]
        if item.kind == "block":
            old_item = self.old.instance(item.name)
            self.names[net] = self.input(self.old.resolve(old_item.pins[pin][index]))
            return self.names[net]
        if self.reuse and value not in (0, MASK) and (value, self.new.second.get(net)) in self.index:
            self.names[net] = self.input(self.index[(value, self.new.second.get(net))])
            return self.names[net]
        inputs = {other: self.new.resolve(bits[0]) for other, bits in item.pins.items()
                  if bits and other not in self.new.functions[item.cell]}
        text = re.sub(r"[A-Za-z_]\w*", lambda match: self.signal(inputs[match.group(0)]),
                      eco_cones.TEXTS[item.cell][pin])
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        name = f"w{len(self.expressions)}"
        self.expressions.append((name, text))
        self.names[net] = name
        return name

    def output(self, target, text):
        self.outputs[target] = text

    def verilog(self):
        ports = list(self.inputs.values()) + [f"o_{name}" for name in self.outputs]
        lines = [f"module patch ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs.values()]
        lines += [f"  output o_{name};" for name in self.outputs]
        lines += [f"  wire {name};" for name, _ in self.expressions]
        lines += [f"  assign {name} = {text};" for name, text in self.expressions]
        lines += [f"  assign o_{name} = {text};" for name, text in self.outputs.items()]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def map_onto_spares(logic, library, work):
    """The patch logic mapped by ABC onto the spare masters alone."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "patch.v"), "w") as handle:
        handle.write(logic.verilog())
    with open(os.path.join(work, "map.ys"), "w") as handle:
        handle.write("read_verilog patch.v\nhierarchy -top patch\nproc\nflatten\nopt -full\n"
                     f"techmap\nopt -fast\nabc -liberty {library}\nopt_clean -purge\n"
                     "splitnets -ports\nopt_clean -purge\nwrite_verilog -noattr mapped.v\nstat\n")
    result = subprocess.run(["yosys", "-q", "-l", "map.log", "map.ys"], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError(f"the mapping onto spare masters did not run, see {work}/map.log")
    modules = netlist.read(os.path.join(work, "mapped.v"))
    return modules["patch"]


# ------------------------------------------------------------------ assignment
def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def assign(gates, fixed_points, free, places):
    """Each mapped gate onto a free spare of its master for the least total wire length.
    gates: name -> (master, nets); fixed_points: net -> points of database pins."""
    choice = {}
    used = set()
    members = {}
    for name, (master, nets) in gates.items():
        for net in nets:
            members.setdefault(net, []).append(name)

    def net_length(net):
        points = list(fixed_points.get(net, []))
        points += [places[choice[name]] for name in members.get(net, []) if name in choice]
        return half_perimeter(points)

    def cost(name):
        return sum(net_length(net) for net in set(gates[name][1]))

    # Gates with the most fixed pins go first, each to its best free spare.
    order = sorted(gates, key=lambda name: -sum(len(fixed_points.get(net, [])) for net in gates[name][1]))
    for name in order:
        master = gates[name][0]
        options = [spare for spare in free.get(master, []) if spare not in used]
        if not options:
            raise EcoError(f"no free spare {master} is left for {name}")
        best = None
        for spare in options:
            choice[name] = spare
            value = cost(name)
            if best is None or value < best[0]:
                best = (value, spare)
        choice[name] = best[1]
        used.add(best[1])

    # moves to free spares and swaps of like gates, while the length falls
    improved = True
    rounds = 0
    while improved and rounds < 20:
        improved = False
        rounds += 1
        for name in order:
            master = gates[name][0]
            current = choice[name]
            before = cost(name)
            for spare in free.get(master, []):
                if spare == current or spare in used:
                    continue
                choice[name] = spare
                if cost(name) < before - 1e-6:
                    used.discard(current)
                    used.add(spare)
                    current = spare
                    before = cost(name)
                    improved = True
                else:
                    choice[name] = current
            for other in order:
                if other == name or gates[other][0] != master:
                    continue
                total = cost(name) + cost(other)
                choice[name], choice[other] = choice[other], choice[name]
                if cost(name) + cost(other) < total - 1e-6:
                    improved = True
                else:
                    choice[name], choice[other] = choice[other], choice[name]
    return choice


def pin_of(pins, net):
    return next(pin for pin, value in pins.items() if value == net)


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Changed register cones mapped onto spare cells")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed database")
    parser.add_argument("--spares", required=True, help="spare record of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the mapping and the proof")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    functions, stateful, outputs = eco_cones.liberty_cells(arguments.liberty)
    old = eco_cones.Design(eco_cones.top_module(arguments.old, arguments.top), arguments.old,
                           functions, stateful, outputs)
    new = eco_cones.Design(eco_cones.top_module(arguments.new, arguments.top), arguments.new,
                           functions, stateful, outputs)
    spares = read_spares(arguments.spares)
    places, placed_masters = read_places(arguments.layout)

    # Random patterns, and then the neighbours of those on which the two netlists'
    # next states differ, the first such pattern of each register: each with one
    # input of the changed cones flipped. The neighbours hold the cases that tell
    # a full decode from a partial one, and every match must hold on both sets.
    stimulus, drawn = eco_cones.random_stimulus(random.Random(arguments.seed))
    old.evaluate(stimulus)
    new.evaluate(stimulus)
    random_set = dict(drawn)
    differing = 0
    bases = []
    support = set()
    for key, item in sorted(new.registers.items()):
        new_next = new.pin_net(item, "D")
        if key in old.registers:
            difference = old.values[old.pin_net(old.registers[key], "D")] ^ new.values[new_next]
        else:
            difference = new.values[new_next]
        if not difference:
            continue
        differing |= difference
        first = (difference & -difference).bit_length() - 1
        if first not in bases and len(bases) < 24:
            bases.append(first)
        for net in eco_cones.cone_nets(new, new_next, 3000):
            driver = new.driver.get(net)
            if net in new.inputs:
                support.add(("port", net))
            elif driver is not None and driver[0].kind == "state":
                support.add(("register", register_key(driver[0].name)))
            elif driver is not None and driver[0].kind == "block":
                support.add(("block", plain(driver[0].name), driver[1], driver[2]))
    support = sorted(support - {("port", "scan_en"), ("port", "test_mode")})
    if not bases or not support:
        raise EcoError("no pattern shows a difference between the two netlists")
    positions = {base: 0 for base in bases}
    flips = {}
    for position in range(eco_cones.PATTERNS):
        base = bases[position % len(bases)]
        positions[base] |= 1 << position
        flips.setdefault(support[(position // len(bases)) % len(support)], 0)
        flips[support[(position // len(bases)) % len(support)]] |= 1 << position
    neighbours = {}
    for key, word in random_set.items():
        value = 0
        for base in bases:
            if word >> base & 1:
                value |= positions[base]
        neighbours[key] = value ^ flips.get(key, 0)
    old.second = dict(old.values)
    new.second = dict(new.values)
    drawn.clear()
    drawn.update(neighbours)
    old.values = {}
    new.values = {}
    old.evaluate(stimulus)
    new.evaluate(stimulus)
    old.values, old.second = old.second, old.values
    new.values, new.second = new.second, new.values
    print(f"patterns: {eco_cones.PATTERNS} random, {eco_cones.PATTERNS} neighbours of {len(bases)} "
          f"differing ones over {len(support)} inputs")

    # changed and added registers
    changed = []
    added = []
    for key, item in sorted(new.registers.items()):
        if key not in old.registers:
            added.append((key, item))
            continue
        old_next = old.pin_net(old.registers[key], "D")
        new_next = new.pin_net(item, "D")
        if old.values[old_next] != new.values[new_next] or old.second[old_next] != new.second[new_next]:
            changed.append((key, item))
    # Random patterns seldom meet a full address decode, so every register whose
    # cone reads the control port or an added register is also compared by proof.
    suspects = []
    known = {key for key, _ in changed}
    added_outputs = {new.pin_net(item, pin) for _, item in added for pin in ("Q", "QN") if pin in item.pins}
    for key, item in sorted(new.registers.items()):
        if key in known or key not in old.registers:
            continue
        cone = eco_cones.cone_nets(new, new.pin_net(item, "D"), 3000)
        if any(net in added_outputs or (net in new.inputs and net.startswith("cfg_")) for net in cone):
            suspects.append(key)
    if suspects:
        unequal = eco_cones.prove(new, old, suspects, os.path.join(arguments.work, "changes"))
        changed += [(key, new.registers[key]) for key in sorted(unequal)]
        print(f"compared by proof: {len(suspects)} registers, {len(unequal)} changed")
    print("changed: " + " ".join(key for key, _ in changed))
    print("added: " + " ".join(key for key, _ in added))
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise EcoError("registers removed by the change: " + ", ".join(missing))
    for port in new.module.ports:
        if new.module.directions[port] == "output" and port != "scan_out":
            for bit in new.module.bits(port):
                if new.values.get(new.resolve(bit)) != old.values.get(old.resolve(bit)):
                    raise EcoError(f"the change reaches the output {bit}")

    # The point of change of a register is the deepest net of its own cone whose
    # replacement gives the new next state, so that the added gate stays off the
    # register's other inputs. A register with none is patched at its D pin.
    # A register whose patch the proof rejects is patched again with a constant or a
    # single literal as the selected value, then from its whole new cone with the
    # database's nets of equal value, and at last with no such net.
    simple = set()
    copied = set()
    exact = set()
    attempts = []
    for attempt in range(5):
        logic = Logic(old, new, arguments.prefix)
        for key, item in added:
            logic.register(key, item)
        rewires = []
        points = []
        for key, item in changed:
            logic.reuse = key not in exact
            found = None if key in exact or key in copied else substitution(old, new, key, item)
            inside = None
            if found is None and key not in exact and key not in copied and key not in simple:
                inside = internal_select(old, new, key, item)
            if inside is not None:
                net, pins, chosen, constant, level = inside
                target = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_point"
                condition = "(" + " & ".join(sorted((("~" if literal[2] else "") + logic.signal(literal[1]))
                                                    for literal in chosen)) + ")"
                if constant:
                    text = f"({logic.input(net)} | {condition})"
                else:
                    text = f"({logic.input(net)} & ~{condition})"
                logic.output(target, text)
                for gate, pin in pins:
                    rewires.append((plain(gate.name), pin, target))
                described = " & ".join(("~" if literal[2] else "") + literal[1] for literal in chosen)
                points.append(f"  {key}: net {net} at {', '.join(plain(gate.name) + '/' + pin for gate, pin in pins)}"
                              f" (depth {level}), {1 if constant else 0} where {described}")
                continue
            select = None
            if found is None and key not in exact and key not in copied:
                select = conjunction_select(old, new, key, item, pairs=key not in simple)
            if found is None and select is not None:
                chosen, value = select
                target = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_d"

                def literal_text(literal):
                    source, net, invert = literal[:3]
                    text = logic.signal(net) if source == "new" else logic.input(net)
                    return f"~{text}" if invert else text

                condition = "(" + " & ".join(sorted(literal_text(literal) for literal in chosen)) + ")"
                old_next = logic.input(old.pin_net(old.registers[key], "D"))
                if value == ("constant", 0):
                    text = f"({old_next} & ~{condition})"
                elif value == ("constant", 1):
                    text = f"({old_next} | {condition})"
                elif value[0] in ("and", "or"):
                    operator = "&" if value[0] == "and" else "|"
                    pair = f"({literal_text(value[1])} {operator} {literal_text(value[2])})"
                    text = f"(({condition} & {pair}) | (~{condition} & {old_next}))"
                else:
                    text = f"(({condition} & {literal_text(value[1])}) | (~{condition} & {old_next}))"
                logic.output(target, text)
                rewires.append((plain(old.registers[key].name), "D", target))
                described = " & ".join(("~" if literal[2] else "") + literal[1] for literal in chosen)
                if value[0] == "constant":
                    shown = value[1]
                else:
                    shown = f" {value[0]} ".join(("~" if literal[2] else "") + literal[1] for literal in value[1:])
                points.append(f"  {key}: D pin, {shown} where {described}, else the old next state")
                continue
            if found is None:
                target = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_d"
                logic.output(target, logic.signal(new.pin_net(item, "D")))
                rewires.append((plain(old.registers[key].name), "D", target))
                points.append(f"  {key}: D pin, next state from the new cone")
                continue
            net, pins, (form, other, invert), level = found
            target = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_point"
            text = logic.signal(other)
            if invert:
                text = f"~{text}"
            if form == "and":
                text = f"({logic.input(net)} & {text})"
            elif form == "or":
                text = f"({logic.input(net)} | {text})"
            logic.output(target, text)
            for gate, pin in pins:
                rewires.append((plain(gate.name), pin, target))
            points.append(f"  {key}: net {net} at {', '.join(plain(gate.name) + '/' + pin for gate, pin in pins)}"
                          f" (depth {level}), {form} with {'~' if invert else ''}{other} of the new netlist")
        for key, item in added:
            logic.reuse = key not in exact
            target = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_d"
            logic.output(target, logic.signal(new.pin_net(item, "D")))

        print(f"attempt {attempt + 1}, points of change:")
        print("\n".join(points))

        # mapping onto the spare masters
        gate_masters = sorted({master for master, _ in spares.values()
                               if not master.startswith(("SDF", "DFF", "TIE"))})
        library = os.path.join(arguments.work, "spares.lib")
        spare_library(arguments.liberty, gate_masters, library)
        mapped = map_onto_spares(logic, os.path.abspath(library), arguments.work)

        # nets of the mapped patch: its inputs are database nets, its outputs the targets
        port_nets = {name: net for net, name in logic.inputs.items()}
        names = {}
        copies = []
        for left, right in mapped.assigns:
            if not left.startswith("o_"):
                raise EcoError(f"unexpected assignment to {left} in the mapped patch")
            if right in port_nets or right in names or right.startswith("o_"):
                copies.append((left[2:], right))
            else:
                names[right] = left[2:]

        def patch_net(bit):
            if bit in port_nets:
                return port_nets[bit]
            if bit.startswith("o_"):
                return bit[2:]
            if bit in names:
                return names[bit]
            if "'" in bit:
                raise EcoError("a constant is left in the mapped patch")
            return f"{arguments.prefix}_net_{re.sub(r'[^A-Za-z0-9]+', '_', bit).strip('_')}"

        # An output that the mapping left as a copy of another net gets a spare buffer.
        gates = {}
        for item in mapped.instances:
            gates[plain(item.name)] = (item.cell, {pin: patch_net(bits[0]) for pin, bits in item.pins.items()})
        for target, source in copies:
            gates[f"copy_{target}"] = ("BUFx2_ASAP7_75t_R", {"A": patch_net(source), "Y": target})
        driven = {net for _, pins in gates.values() for pin, net in pins.items() if pin == "Y"}
        undriven = sorted(set(logic.outputs) - driven)
        if undriven:
            raise EcoError("the mapped patch does not drive " + ", ".join(undriven))

        port_inputs = {old.port_buffer(old.resolve(net)) for net in new.inputs}

        # where each net's database pins lie
        fixed_points = {}
        for net in set(logic.inputs):
            pins = []
            driver = old.driver.get(net)
            if driver is not None and plain(driver[0].name) in places:
                pins.append(places[plain(driver[0].name)])
            for load, _ in old.loads.get(net, [])[:8]:
                if plain(load.name) in places:
                    pins.append(places[plain(load.name)])
            fixed_points[net] = pins
        for inst, pin, target in rewires:
            fixed_points.setdefault(target, []).append(places[inst])

        # added registers join the gates to be placed; their clock partners come later
        register_names = {}
        for key, item in added:
            name = f"register:{key}"
            q_net, pin = logic.registers[new.pin_net(item, "QN" if "QN" in item.pins else "Q")]
            d_net = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', key).strip('_')}_d"
            gates[name] = ("SDFHx1_ASAP7_75t_R", {"D": d_net, "QN": q_net})
            register_names[name] = key

        free = {}
        spare_masters = {spare: master for spare, (master, cluster) in spares.items()}
        for spare, (master, cluster) in sorted(spares.items()):
            if spare in places and placed_masters.get(spare) == master:
                free.setdefault(master, []).append(spare)
        # A register fed from a port through buffers alone gets one more buffer,
        # since the port's minimum input delay is 0 and the port buffer leaves no
        # hold margin at the register.
        for name, key in register_names.items():
            source = gates[name][1]["D"]
            copies = [other for other, (master, pins) in gates.items()
                      if master.startswith("BUF") and pins.get("Y") == source]
            if copies and gates[copies[0]][1]["A"] in port_inputs:
                padded = f"{source}_hold"
                gates[f"hold_{name}"] = ("BUFx2_ASAP7_75t_R", {"A": source, "Y": padded})
                gates[name][1]["D"] = padded
        nets_of = {name: list(pins.values()) for name, (master, pins) in gates.items()}
        choice = assign({name: (gates[name][0], nets_of[name]) for name in gates}, fixed_points, free, places)

        # A database net that the patch taps far from its driver gets a spare
        # buffer at the driver, so that the patch's wire does not load a path of
        # the base. Routed at first without them, a long tap of a weak register
        # output took 270 ps from a path of the BIST controller.
        taken = set(choice.values())
        buffers = [spare for master in ("BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R")
                   for spare in free.get(master, []) if spare not in taken]
        pairs = []
        taps = {}
        for net in sorted(logic.inputs):
            driver = old.driver.get(net)
            if driver is None or plain(driver[0].name) not in places:
                continue
            origin = places[plain(driver[0].name)]
            users = [(name, pin) for name, (master, pins) in gates.items() for pin, value in pins.items()
                     if value == net and pin not in ("Y", "QN")]
            if not users or max(distance(origin, places[choice[name]]) for name, _ in users) <= TAP_REACH:
                continue
            taps[net] = users
            pairs += [(distance(origin, places[spare]), net, spare) for spare in buffers
                      if distance(origin, places[spare]) <= BUFFER_REACH]

        # nearest pairs first, one buffer a net; a net with no buffer near its
        # driver keeps its direct tap
        placed_taps = {}
        for gap, net, spare in sorted(pairs):
            if net in placed_taps or spare in taken:
                continue
            taken.add(spare)
            placed_taps[net] = spare
            output = f"{arguments.prefix}_tap_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"
            name = f"tap_{net}"
            gates[name] = (spare_masters[spare], {"A": net, "Y": output})
            choice[name] = spare
            for user, pin in taps[net]:
                gates[user][1][pin] = output
        direct_taps = sorted(set(taps) - set(placed_taps))

        # A net of the patch whose pins span more than LONG_NET is driven through
        # a strong spare buffer beside its driver, since the spare gates are of
        # the smallest drive and a long wire would break the slew limit.
        long_nets = []
        for name in sorted(gates):
            master, pins = gates[name]
            output = pins.get("Y") or pins.get("QN")
            if output is None or master.startswith("BUFx4") or name.startswith("long_"):
                continue
            loads = [(other, pin) for other, (_, other_pins) in gates.items() for pin, value in other_pins.items()
                     if value == output and pin not in ("Y", "QN")]
            span = [places[choice[name]]] + [places[choice[other]] for other, _ in loads]
            span += fixed_points.get(output, [])
            if half_perimeter(span) <= LONG_NET:
                continue
            origin = places[choice[name]]
            options = [spare for master_name in ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R")
                       for spare in free.get(master_name, []) if spare not in taken]
            if not options:
                raise EcoError(f"no free spare buffer is left for the long net {output}")
            spare = min(options, key=lambda other: (distance(origin, places[other]),
                                                    not spare_masters[other].startswith("BUFx4")))
            taken.add(spare)
            local = f"{output}_local"
            gates[f"long_{output}"] = (spare_masters[spare], {"A": local, "Y": output})
            choice[f"long_{output}"] = spare
            pins[pin_of(pins, output)] = local
            long_nets.append(output)
        nets_of = {name: list(pins.values()) for name, (master, pins) in gates.items()}

        # patched netlist for the proof: the used spares rewired in place
        patched_module = netlist.Module(old.module.name)
        patched_module.ports = old.module.ports
        patched_module.directions = old.module.directions
        patched_module.ranges = old.module.ranges
        patched_module.assigns = old.module.assigns
        rewired = {}
        for inst, pin, target in rewires:
            rewired.setdefault(inst, {})[pin] = target
        spare_pins = {choice[name]: pins for name, (master, pins) in gates.items()}
        register_spares = {choice[name]: new.registers[key].name for name, key in register_names.items()}
        for item in old.module.instances:
            name = plain(item.name)
            if name in spare_pins or name in rewired:
                copy = netlist.Instance(item.cell, item.name, item.line)
                copy.pins = dict(item.pins)
                for pin, net in spare_pins.get(name, rewired.get(name, {})).items():
                    copy.pins[pin] = [net]
                if name in register_spares:
                    copy.name = register_spares[name]
                patched_module.instances.append(copy)
            else:
                patched_module.instances.append(item)
        patched = eco_cones.Design(patched_module, "patched netlist", functions, stateful, outputs)
        failed = check_patterns(new, patched, arguments.seed + 1)
        if not failed:
            failed = eco_cones.prove(new, patched, [key for key, _ in changed + added],
                                     os.path.join(arguments.work, "proof"))
        if failed:
            attempts.append(f"attempt {attempt + 1}: not proved " + ", ".join(sorted(failed)))
            print(attempts[-1])
            if failed <= exact:
                raise EcoError("registers not proved equal to the new netlist: " + ", ".join(sorted(failed)))
            exact |= failed & copied
            copied |= failed & simple
            simple |= failed
            continue
        attempts.append(f"attempt {attempt + 1}: every register proved")
        break
    else:
        raise EcoError("the patch was not proved equal in five attempts")

    # layout patch
    lines = [f"# Generated by scripts/eco_spares.py from {arguments.old} and {arguments.new}."]
    new_nets = sorted({net for _, pins in gates.values() for net in pins.values()
                       if net not in logic.inputs and old.driver.get(net) is None and net not in old.loads})
    new_nets = sorted(set(new_nets) | {name for name, _ in logic.registers.values()})
    lines += [f"eco_net {net}" for net in new_nets]
    for name in sorted(gates):
        master, pins = gates[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {choice[name]} {pin} {{{net}}}")
    for name, key in sorted(register_names.items()):
        item = new.registers[key]
        spare_place = places[choice[name]]
        partners = eco_cones.clock_partners(new, old, item)
        partners = sorted((partner for partner in partners if partner in places),
                          key=lambda partner: distance(spare_place, places[partner]))[:PARTNERS]
        lines.append(f"eco_register {choice[name]} {{{key}}} {{{' '.join('{' + partner + '}' for partner in partners)}}}")
    for inst, pin, target in rewires:
        lines.append(f"eco_connect {{{inst}}} {pin} {{{target}}}")
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report
    usage = {}
    for name, (master, pins) in gates.items():
        usage[master] = usage.get(master, 0) + 1
    length = sum(half_perimeter(list(fixed_points.get(net, [])) +
                                [places[choice[name]] for name in gates if net in nets_of[name]])
                 for net in {net for nets in nets_of.values() for net in nets})
    with open(arguments.report, "w") as handle:
        handle.write(f"registers changed: {len(changed)}\n")
        handle.writelines(f"{line}\n" for line in points)
        handle.write(f"registers added: {len(added)}\n")
        handle.writelines(f"  {key} ({item.cell}) on {choice['register:' + key]}\n" for key, item in added)
        handle.write(f"patch inputs from the database: {len(logic.inputs)}\n")
        handle.write(f"spares used: {len(gates)}\n")
        handle.writelines(f"  {master} {usage[master]}\n" for master in sorted(usage))
        handle.write("assignment (gate, spare, cluster):\n")
        for name in sorted(gates):
            spare = choice[name]
            handle.write(f"  {name} {spare} {spares[spare][1]} {places[spare][0]:.2f} {places[spare][1]:.2f}\n")
        handle.write(f"taps far from their drivers with no spare buffer within {BUFFER_REACH} um: "
                     f"{len(direct_taps)}\n")
        handle.writelines(f"  {net}\n" for net in direct_taps)
        handle.write(f"nets of the patch longer than {LONG_NET} um, driven through a spare buffer: "
                     f"{len(long_nets)}\n")
        handle.writelines(f"  {net}\n" for net in long_nets)
        handle.write(f"estimated wire length (half perimeter): {length:.1f} um\n")
        handle.write("proof of each register's next state against the new netlist:\n")
        handle.writelines(f"  {line}\n" for line in attempts)
    print(open(arguments.report).read(), end="")


def check_patterns(new, patched, seed):
    """The patched netlist against the new one on patterns not used so far."""
    stimulus, _ = eco_cones.random_stimulus(random.Random(seed))
    kept = new.values
    new.values = {}
    new.evaluate(stimulus)
    patched.evaluate(stimulus)
    wrong = [key for key, item in new.registers.items()
             if new.values[new.pin_net(item, "D")] != patched.values[patched.pin_net(patched.registers[key], "D")]]
    new.values = kept
    return set(wrong)


if __name__ == "__main__":
    try:
        main()
    except (EcoError, netlist.NetlistError) as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)
