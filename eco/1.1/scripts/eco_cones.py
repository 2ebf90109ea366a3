#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py : changed register cones copied from a new netlist
# ------------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

import netlist

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
CONE_LIMIT = 400

# Liberty function text of each combinational cell's outputs
TEXTS = {}

# cells of a select patch
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
AND_GATE = "AND2x2_ASAP7_75t_R"
OR_GATE = "OR2x2_ASAP7_75t_R"
SELECT_GATE = "AO22x1_ASAP7_75t_R"


class EcoError(Exception):
    pass


# ------------------------------------------------------------------ patterns
# Uniform patterns almost never fill a wide AND, such as a saturating counter's
# all-ones test, so a quarter of the patterns hold mostly ones and a quarter
# mostly zeros.
def random_word(generator):
    quarter = PATTERNS // 4
    words = [generator.getrandbits(quarter) for _ in range(4)]
    mostly_ones = words[0] | words[1] | words[2] | words[3]
    mostly_zeros = words[0] & words[1] & words[2] & words[3]
    uniform = generator.getrandbits(2 * quarter)
    return (uniform << (2 * quarter)) | (mostly_ones << quarter) | mostly_zeros


# ------------------------------------------------------------------ cell functions
def liberty_cells(paths):
    """Output functions of combinational cells, stateful cells and every cell's outputs."""
    functions = {}
    stateful = set()
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end(): end]
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            cell_outputs = {}
            for index, pin in enumerate(pins):
                rest = body[pin.end(): pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction and direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", rest)
                    cell_outputs[re.sub(r"\[.*", "", pin.group(2))] = function.group(1) if function else None
            outputs[name] = set(cell_outputs)
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*\(", body) \
                    or not cell_outputs or None in cell_outputs.values() \
                    or any(re.search(r"\bIQN?\b", text) for text in cell_outputs.values()):
                stateful.add(name)
                continue
            functions[name] = {pin: compile_function(text) for pin, text in cell_outputs.items()}
            TEXTS[name] = cell_outputs
    return functions, stateful, outputs


def compile_function(text):
    """A Liberty function as a Python expression over pin values held as integers."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*+^&|']", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = expression()
            position += 1
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"pins[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(MASK ^ {value})"
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = "&" if tokens[position] in ("*", "&") else "^"
            position += 1
            value = f"({value} {operator} {primary()})"
        return value

    def expression():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = f"({value} | {product()})"
        return value

    source = expression()
    if position != len(tokens):
        raise EcoError(f"function '{text}' not read to its end")
    return eval(f"lambda pins: {source}", {"MASK": MASK})


# ------------------------------------------------------------------ netlists
def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return plain(name).split("$")[0]


class Design:
    """One flat netlist with a value for every net over the random patterns."""

    def __init__(self, module, path, functions, stateful, outputs):
        self.module = module
        self.functions = functions
        self.outputs = outputs
        self.alias = {}
        for left, right in self.module.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for item in self.module.instances:
            if item.cell not in outputs:
                raise EcoError(f"{path}: no Liberty view of {item.cell}")
            if item.cell in stateful and item.cell.startswith(("DFF", "SDF")):
                kind = "state"
            elif item.cell in stateful:
                kind = "block"
            else:
                kind = "gate"
            item.kind = kind
            for pin, bits in item.pins.items():
                for index, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if pin in self.outputs[item.cell]:
                        self.driver[bit] = (item, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((item, pin))
            if kind == "state" and "D" in item.pins and ("QN" in item.pins or "Q" in item.pins):
                self.registers[register_key(item.name)] = item
        self.values = {}
        self.inputs = {bit for port in self.module.ports if self.module.directions[port] == "input"
                       for bit in self.module.bits(port)}

    def is_output(self, item, pin):
        return pin in self.outputs[item.cell]

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def evaluate(self, stimulus):
        """Values of every net: registers, blocks and inputs from the stimulus."""
        values = self.values
        for port in self.module.ports:
            if self.module.directions[port] == "input":
                for bit in self.module.bits(port):
                    values[bit] = stimulus(("port", bit))
        values["0"] = 0
        values["1"] = MASK
        for bit, (item, pin, index) in self.driver.items():
            if item.kind == "state":
                state = stimulus(("register", register_key(item.name)))
                values[bit] = MASK ^ state if pin == "QN" else state
            elif item.kind == "block":
                values[bit] = stimulus(("block", plain(item.name), pin, index))
        order = []
        done = set(values)
        for bit in list(self.driver):
            self.visit(bit, done, order)
        for item in order:
            pins = {pin: values[self.resolve(bits[0])] if bits else 0 for pin, bits in item.pins.items()
                    if pin not in self.functions[item.cell]}
            for pin, function in self.functions[item.cell].items():
                if pin in item.pins and item.pins[pin]:
                    values[self.resolve(item.pins[pin][0])] = function(pins)

    def visit(self, bit, done, order):
        stack = [(bit, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            # As in sign-off's equivalence, an undriven net reads 0.
            if net not in self.driver:
                self.values[net] = 0
                done.add(net)
                continue
            item = self.driver[net][0]
            if item.kind != "gate":
                done.add(net)
                continue
            inputs = [self.resolve(bits[0]) for pin, bits in item.pins.items()
                      if bits and pin not in self.functions[item.cell]]
            if expanded:
                for pin in self.functions[item.cell]:
                    if pin in item.pins and item.pins[pin]:
                        done.add(self.resolve(item.pins[pin][0]))
                order.append(item)
                continue
            stack.append((net, True))
            for other in inputs:
                if other not in done:
                    stack.append((other, False))

    def port_buffer(self, net):
        """The output of the buffer that an input port drives, where it has one."""
        for item, pin in self.loads.get(net, []):
            if item.kind == "gate" and item.cell.startswith("BUF"):
                outputs = [bits[0] for output, bits in item.pins.items()
                           if output in self.functions[item.cell] and bits]
                if outputs:
                    return self.resolve(outputs[0])
        return net

    def instance(self, name):
        if not hasattr(self, "by_name"):
            self.by_name = {plain(item.name): item for item in self.module.instances}
        return self.by_name.get(plain(name))

    def pin_net(self, item, pin):
        bits = item.pins.get(pin, [])
        return self.resolve(bits[0]) if bits else None


def top_module(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise EcoError(f"{path}: no module {top}")
    return modules[top]


def cone_nets(design, net, limit):
    """Nets of the fan-in cone of a net, nearest first, up to a limit."""
    found = [net]
    seen = {net}
    position = 0
    while position < len(found) and len(found) < limit:
        driver = design.driver.get(found[position])
        position += 1
        if driver is None or driver[0].kind != "gate":
            continue
        item = driver[0]
        for pin, bits in item.pins.items():
            if bits and pin not in design.functions[item.cell]:
                bit = design.resolve(bits[0])
                if bit not in seen:
                    seen.add(bit)
                    found.append(bit)
    return found


# ------------------------------------------------------------------ patch
class Patch:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.reused = set()
        self.port_buffers = []
        self.register_nets = {}
        self.caches = {False: {}, True: {}}
        self.exact = False
        self.index = {}
        for net, value in old.values.items():
            if value in (0, MASK) or net in ("0", "1"):
                continue
            self.index.setdefault((value, old.second.get(net)), net)

    @property
    def mapped(self):
        return self.caches[self.exact]

    def map_net(self, net):
        """Old net, or a net of the patch, that carries the new netlist's net. In
        exact mode only registers, blocks and ports are taken from the database."""
        if net in self.register_nets:
            return self.register_nets[net]
        if net in self.mapped:
            return self.mapped[net]
        value = self.new.values.get(net)
        if net in ("0", "1"):
            raise EcoError("a constant reaches a copied cone")
        driver = self.new.driver.get(net)
        if driver is None and net in self.new.inputs:
            port = self.old.resolve(net)
            target = self.old.port_buffer(port)
            if target == port:
                target = self.buffer_port(port)
            self.mapped[net] = target
            return target
        if driver is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        item, pin, index = driver
        if item.kind == "state":
            key = register_key(item.name)
            old_register = self.old.registers.get(key)
            if old_register is None:
                target = self.register_output(item)
            else:
                target = self.old.pin_net(old_register, pin)
                if target is None:
                    raise EcoError(f"register {key} has no {pin} in the old netlist")
        elif item.kind == "block":
            old_item = self.old.instance(item.name)
            if old_item is None:
                raise EcoError(f"block {item.name} is not in the old netlist")
            target = self.old.resolve(old_item.pins[pin][index])
        elif not self.exact and value not in (0, MASK) and (value, self.new.second.get(net)) in self.index:
            target = self.index[(value, self.new.second.get(net))]
            self.reused.add(target)
        else:
            target = self.copy_gate(item, net)
        self.mapped[net] = target
        return target

    def copy_gate(self, item, net):
        name = f"{self.prefix}_cell{len(self.cells)}"
        self.cells.append((name, item.cell, None))
        output = None
        for pin, bits in item.pins.items():
            if not bits:
                continue
            bit = self.new.resolve(bits[0])
            if pin in self.new.functions[item.cell]:
                output_net = f"{self.prefix}_net{len(self.nets)}"
                self.nets.append(output_net)
                self.connections.append((name, pin, output_net))
                if bit == net:
                    output = output_net
                self.mapped[bit] = output_net
            else:
                self.connections.append((name, pin, self.map_net(bit)))
        return output

    def available(self, net):
        """Whether the database has the net already, as a register, block or port net."""
        driver = self.new.driver.get(net)
        if driver is None or driver[0].kind != "gate":
            return True
        value = self.new.values.get(net)
        return value not in (0, MASK) and (value, self.new.second.get(net)) in self.index

    def add_gate(self, master, inputs, output_pin):
        name = f"{self.prefix}_cell{len(self.cells)}"
        self.cells.append((name, master, None))
        output = f"{self.prefix}_net{len(self.nets)}"
        self.nets.append(output)
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
        self.connections.append((name, output_pin, output))
        return output

    # An input that no release cell read has no port buffer yet, and gets one.
    def buffer_port(self, port):
        name = f"{self.prefix}_cell{len(self.cells)}"
        self.cells.append((name, "port_buffer", port))
        output = f"{self.prefix}_net{len(self.nets)}"
        self.nets.append(output)
        self.port_buffers.append((name, port, output))
        return output

    def inverted(self, net):
        key = ("inverted", net)
        if key not in self.mapped:
            self.mapped[key] = self.add_gate(INVERTER, {"A": net}, "Y")
        return self.mapped[key]

    def register_output(self, item):
        pin = "QN" if "QN" in item.pins else "Q"
        net = f"{self.prefix}_net{len(self.nets)}"
        self.nets.append(net)
        self.register_nets[self.new.pin_net(item, pin)] = net
        return net


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers as a layout patch")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    arguments = parser.parse_args()

    functions, stateful, outputs = liberty_cells(arguments.liberty)
    old = Design(top_module(arguments.old, arguments.top), arguments.old, functions, stateful, outputs)
    new = Design(top_module(arguments.new, arguments.top), arguments.new, functions, stateful, outputs)

    generator = random.Random(arguments.seed)
    fixed = {("port", "scan_en"): 0, ("port", "test_mode"): 0}
    drawn = {}

    def stimulus(key):
        if key in fixed:
            return fixed[key]
        if key not in drawn:
            drawn[key] = random_word(generator)
        return drawn[key]

    # A second set of patterns confirms every match made on the first.
    old.evaluate(stimulus)
    new.evaluate(stimulus)
    old.second = dict(old.values)
    new.second = dict(new.values)
    drawn.clear()
    old.values = {}
    new.values = {}
    old.evaluate(stimulus)
    new.evaluate(stimulus)

    # endpoints that must not change
    # Scan chains are stitched in the layout, so the scan outputs and the partitions'
    # scan inputs differ between the two netlists by construction.
    unchanged = []
    for port in new.module.ports:
        if new.module.directions[port] == "output" and port != "scan_out":
            for bit in new.module.bits(port):
                if new.values.get(new.resolve(bit)) != old.values.get(old.resolve(bit)):
                    unchanged.append(f"port {bit}")
    for item in new.module.instances:
        if item.kind == "block" or (item.kind == "state" and item.name not in new.registers.values()
                                    and register_key(item.name) not in new.registers):
            old_item = old.instance(item.name)
            for pin, bits in item.pins.items():
                if new.is_output(item, pin) or not bits or pin in ("scan_in", "SI", "SE"):
                    continue
                for index, bit in enumerate(bits):
                    if old_item is None or pin not in old_item.pins:
                        continue
                    old_bit = old.resolve(old_item.pins[pin][index])
                    if new.values.get(new.resolve(bit)) != old.values.get(old_bit):
                        unchanged.append(f"pin {item.name}/{pin}[{index}]")
    if unchanged:
        raise EcoError("the change reaches more than registers: " + ", ".join(unchanged[:20]))

    changed = []
    added = []
    for key, item in sorted(new.registers.items()):
        new_value = new.values[new.pin_net(item, "D")]
        if key not in old.registers:
            added.append((key, item))
        elif old.values[old.pin_net(old.registers[key], "D")] != new_value:
            changed.append((key, item))
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise EcoError("registers removed by the change: " + ", ".join(missing))

    # A register whose patch the proof rejects loses its select patch, and then
    # the nets of the database that matched its cone, so that at last its cone is
    # copied exactly from the new netlist down to registers, blocks and ports.
    unselected = set()
    exact = set()
    attempts = []
    for attempt in range(4):
        patch, drives, selected = build_patch(old, new, changed, added, unselected, exact, arguments.prefix)
        patched = verify(old, new, patch, drives, added, functions, stateful, outputs, arguments.seed + 1)
        failed = prove(new, patched, [key for key, _ in changed + added], arguments.work)
        attempts.append(f"attempt {attempt + 1}: {len(failed)} of {len(changed) + len(added)} registers "
                        f"not proved equal" + (": " + ", ".join(sorted(failed)) if failed else ""))
        print(attempts[-1])
        if not failed:
            break
        if failed <= exact:
            raise EcoError("exact cones not proved equal: " + ", ".join(sorted(failed)))
        exact |= failed & unselected
        unselected |= failed
    else:
        raise EcoError("patch not proved equal after four attempts")

    lines = [f"eco_net {net}" for net in patch.nets]
    lines += [f"eco_cell {name} {master}" for name, master, _ in patch.cells if master != "port_buffer"]
    lines += [f"eco_port_buffer {name} {{{port}}} {output}" for name, port, output in patch.port_buffers]
    for key, item in added:
        lines.append(f"eco_register {{{plain(item.name)}}} {item.cell} "
                     f"{patch.register_nets[new.pin_net(item, 'QN')]} {{{clock_partners(new, old, item)}}}")
    lines += [f"eco_connect {inst} {pin} {{{net}}}" for inst, pin, net in patch.connections]
    lines += [f"eco_connect {{{name}}} D {{{target}}}" for name, target in drives]

    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the routed and the changed netlists.\n")
        handle.write("\n".join(lines) + "\n")

    dead = dead_gates(patched)
    with open(arguments.report, "w") as handle:
        handle.write(f"registers changed: {len(changed)}\n")
        for key, _ in changed:
            handle.write(f"  {key}\n")
        handle.write(f"registers added: {len(added)}\n")
        for key, item in added:
            handle.write(f"  {key} ({item.cell})\n")
        handle.write(f"registers patched at their input by a select: {len(selected)}\n")
        handle.write(f"registers whose cone is copied exactly: {len(exact)}\n")
        handle.write("proof of each register's next state against the new netlist:\n")
        handle.writelines(f"  {line}\n" for line in attempts)
        handle.write(f"cells added: {len(patch.cells)}\n")
        usage = {}
        for _, master, _ in patch.cells:
            usage[master] = usage.get(master, 0) + 1
        for master in sorted(usage):
            handle.write(f"  {master} {usage[master]}\n")
        handle.write(f"nets added: {len(patch.nets)}\n")
        handle.write(f"database nets taken for nets of equal function: {len(patch.reused)}\n")
        handle.write(f"old cells left without loads: {len(dead)}\n")
        for name in sorted(dead):
            handle.write(f"  {name}\n")
    print(open(arguments.report).read(), end="")


def build_patch(old, new, changed, added, unselected, exact, prefix):
    patch = Patch(old, new, prefix)
    for key, item in added:
        patch.register_output(item)
    selects = select_patches(old, new, [entry for entry in changed if entry[0] not in unselected], patch)
    drives = []
    selected = []
    for key, item in changed + added:
        patch.exact = key in exact
        if key in selects:
            target = build_select(patch, old, key, selects[key])
            selected.append(key)
        else:
            target = patch.map_net(new.pin_net(item, "D"))
        name = old.registers[key].name if key in old.registers else item.name
        drives.append((plain(name), target))
    patch.exact = False
    return patch, drives, selected


# ------------------------------------------------------------------ proof
# Each patched register's next state is proved equal to the new netlist's by a
# SAT miter in Yosys, over the outputs of registers, blocks and ports.
def prove(new, patched, keys, work):
    os.makedirs(work, exist_ok=True)
    variables = {}
    lines = []

    def source(design, net):
        driver = design.driver.get(net)
        if driver is None:
            if net in design.inputs:
                if net in ("scan_en", "test_mode"):
                    return "1'b0", False
                return variable(("port", net)), False
            return "1'b0", False
        item, pin, index = driver
        if item.kind == "state":
            return variable(("register", register_key(item.name))), pin == "QN"
        if item.kind == "block":
            return variable(("block", plain(item.name), pin, index)), False
        return None, False

    def variable(key):
        if key not in variables:
            variables[key] = f"v[{len(variables)}]"
        return variables[key]

    def cone(design, prefix, root):
        names = {}
        pending = [root]
        while pending:
            net = pending.pop()
            if net in names:
                continue
            if net in ("0", "1"):
                names[net] = "1'b" + net
                continue
            name, invert = source(design, net)
            if name is not None:
                names[net] = f"~{name}" if invert else name
                continue
            item = design.driver[net][0]
            names[net] = f"{prefix}{len(names)}"
            lines.append(f"  wire {names[net]};")
            inputs = {pin: design.resolve(bits[0]) for pin, bits in item.pins.items()
                      if bits and pin not in design.functions[item.cell]}
            pending.extend(inputs.values())
            names[(item.name, "inputs")] = inputs
        for net, name in list(names.items()):
            if isinstance(net, tuple) or not name.startswith(prefix):
                continue
            item, pin, _ = design.driver[net]
            inputs = names[(item.name, "inputs")]
            text = re.sub(r"[A-Za-z_]\w*", lambda match: names[inputs[match.group(0)]], TEXTS[item.cell][pin])
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {name} = {text};")
        return names[root]

    outputs = []
    for index, key in enumerate(keys):
        left = cone(new, f"n{index}_", new.pin_net(new.registers[key], "D"))
        right = cone(patched, f"p{index}_", patched.pin_net(patched.registers[key], "D"))
        outputs.append(f"diff{index}")
        lines.append(f"  assign diff{index} = {left} ^ {right};")
    with open(os.path.join(work, "miter.v"), "w") as handle:
        handle.write(f"module miter (input [{max(len(variables), 1) - 1}:0] v, output {', '.join(outputs)});\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("read_verilog miter.v\nhierarchy -top miter\nproc\nopt_clean\n")
        for output in outputs:
            handle.write(f"log PROOF {output}\nsat -prove {output} 0\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError(f"the proof did not run, see {work}/miter.log")
    verdicts = {}
    current = None
    for line in open(os.path.join(work, "miter.log")):
        if line.startswith("PROOF "):
            current = line.split()[1]
        elif "SAT proof finished" in line and current is not None:
            verdicts[current] = "SUCCESS" in line
    if len(verdicts) != len(outputs):
        raise EcoError(f"the proof gave {len(verdicts)} verdicts for {len(outputs)} registers")
    return {key for index, key in enumerate(keys) if not verdicts[f"diff{index}"]}


# ------------------------------------------------------------------ select patches
# Where the new next state equals the old one except under one condition, and then
# equals a constant or a net of the new cone, the old cone is kept and one gate
# selects between the two at the register's input. The condition is chosen to
# serve as many registers as it can.
def select_patches(old, new, changed, patch):
    options = {}
    for key, item in changed:
        new_net = new.pin_net(item, "D")
        old_net = old.pin_net(old.registers[key], "D")
        cone = cone_nets(new, new_net, CONE_LIMIT)
        found = None
        for values in (new.values, new.second):
            old_values = old.values if values is new.values else old.second
            found = select_options(cone, values, values[new_net], old_values[old_net], found)
        options[key] = found
    # Each round takes the select that serves the most registers at the least cost:
    # a constant costs nothing, a net that the database already has a little, and a
    # net whose cone must be copied much more.
    def cost(value):
        if value[0] == "constant":
            return 0
        return 1 if patch.available(value[1]) else 10

    chosen = {}
    remaining = {key for key, found in options.items() if found}
    while remaining:
        scores = {}
        for key in remaining:
            best = {}
            for select, value in options[key]:
                best[select] = min(best.get(select, 10), cost(value))
            for select, least in best.items():
                scores[select] = scores.get(select, 0) + 10 - least
        best_select = max(sorted(scores), key=lambda select: scores[select])
        for key in sorted(remaining):
            values = [value for select, value in options[key] if select == best_select]
            if values:
                chosen[key] = (best_select, min(values, key=cost))
        remaining -= set(chosen)
    return chosen


def select_options(cone, values, new_value, old_value, earlier):
    """Selects and values that give the new next state, kept only if also in earlier."""
    difference = new_value ^ old_value
    found = []
    for net in cone[1:]:
        for invert in (False, True):
            select = values[net] ^ (MASK if invert else 0)
            if select in (0, MASK) or difference & ~select & MASK:
                continue
            wanted = new_value & select
            candidates = []
            if wanted == 0:
                candidates.append(("constant", 0))
            if wanted == select:
                candidates.append(("constant", 1))
            for other in cone[1:]:
                for other_invert in (False, True):
                    candidate = values[other] ^ (MASK if other_invert else 0)
                    if (candidate ^ new_value) & select == 0:
                        candidates.append(("net", other, other_invert))
            for value in candidates:
                option = ((net, invert), value)
                if earlier is None or option in earlier:
                    found.append(option)
    return found


def build_select(patch, old, key, choice):
    (net, invert), value = choice
    select = patch.map_net(net)

    def high():
        return patch.inverted(select) if invert else select

    def low():
        return select if invert else patch.inverted(select)

    old_next = old.pin_net(old.registers[key], "D")
    if value == ("constant", 0):
        return patch.add_gate(AND_GATE, {"A": low(), "B": old_next}, "Y")
    if value == ("constant", 1):
        return patch.add_gate(OR_GATE, {"A": high(), "B": old_next}, "Y")
    _, other, other_invert = value
    data = patch.map_net(other)
    if other_invert:
        data = patch.inverted(data)
    return patch.add_gate(SELECT_GATE, {"A1": high(), "A2": data, "B1": low(), "B2": old_next}, "Y")


# ------------------------------------------------------------------ check
def verify(old, new, patch, drives, added, functions, stateful, outputs, seed):
    """The patched old netlist against the new one, on patterns not used so far."""
    module = netlist.Module(old.module.name)
    module.ports = old.module.ports
    module.directions = old.module.directions
    module.ranges = old.module.ranges
    module.assigns = old.module.assigns
    targets = dict(drives)
    for item in old.module.instances:
        if plain(item.name) in targets:
            copy = netlist.Instance(item.cell, item.name, item.line)
            copy.pins = dict(item.pins)
            copy.pins["D"] = [targets[plain(item.name)]]
            module.instances.append(copy)
        else:
            module.instances.append(item)
    cells = {}
    for name, master, _ in patch.cells:
        if master != "port_buffer":
            cells[name] = netlist.Instance(master, name, 0)
    for name, port, output in patch.port_buffers:
        cells[name] = netlist.Instance(BUFFER, name, 0)
        cells[name].pins = {"A": [port], "Y": [output]}
    for inst, pin, net in patch.connections:
        cells[inst].pins[pin] = [net]
    module.instances.extend(cells.values())
    for key, item in added:
        register = netlist.Instance(item.cell, item.name, 0)
        register.pins = {"CLK": ["clk"], "QN": [patch.register_nets[new.pin_net(item, "QN")]],
                         "D": [targets[plain(item.name)]]}
        module.instances.append(register)
    patched = Design(module, "patched netlist", functions, stateful, outputs)

    generator = random.Random(seed)
    drawn = {}

    def stimulus(key):
        if key in (("port", "scan_en"), ("port", "test_mode")):
            return 0
        if key not in drawn:
            drawn[key] = random_word(generator)
        return drawn[key]

    kept = new.values
    new.values = {}
    new.evaluate(stimulus)
    patched.evaluate(stimulus)
    wrong = []
    for key, item in new.registers.items():
        if new.values[new.pin_net(item, "D")] != patched.values[patched.pin_net(patched.registers[key], "D")]:
            wrong.append(key)
    for port in new.module.ports:
        if new.module.directions[port] == "output" and port != "scan_out":
            for bit in new.module.bits(port):
                if new.values[new.resolve(bit)] != patched.values[patched.resolve(bit)]:
                    wrong.append(bit)
    new.values = kept
    if wrong:
        raise EcoError("the patched netlist differs from the new one at " + ", ".join(sorted(wrong)[:20]))
    return patched


def clock_partners(new, old, item):
    """Old registers on the same clock net as a new register, those of its module first."""
    clock = new.pin_net(item, "CLK")
    module = register_key(item.name).split(".")[0]
    same = []
    other = []
    for load, pin in new.loads.get(clock, []):
        key = register_key(load.name)
        if pin == "CLK" and key in old.registers:
            name = "{" + plain(old.registers[key].name) + "}"
            (same if key.split(".")[0] == module else other).append(name)
    partners = same or other
    if not partners:
        raise EcoError(f"no old register shares the clock of {item.name}")
    return " ".join(sorted(partners)[:200])


def dead_gates(design):
    """Gates whose outputs reach no load, directly or through other such gates."""
    outputs = {design.resolve(bit) for port in design.module.ports
               if design.module.directions[port] == "output" for bit in design.module.bits(port)}
    loads = {net: len(items) for net, items in design.loads.items()}
    dead = set()
    changed = True
    while changed:
        changed = False
        for item in design.module.instances:
            if item.kind != "gate" or item.name in dead:
                continue
            nets = [design.resolve(bits[0]) for pin, bits in item.pins.items()
                    if bits and pin in design.functions[item.cell]]
            if any(loads.get(net, 0) > 0 or net in outputs for net in nets):
                continue
            dead.add(item.name)
            changed = True
            for pin, bits in item.pins.items():
                if bits and pin not in design.functions[item.cell]:
                    net = design.resolve(bits[0])
                    loads[net] = loads.get(net, 0) - 1
    return dead


if __name__ == "__main__":
    try:
        main()
    except (EcoError, netlist.NetlistError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
