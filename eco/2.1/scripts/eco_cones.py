#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py : simulation and proof of netlists for ECO cones
# ------------------------------------------------------------------------------

import gzip
import os
import re
import subprocess

import netlist

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# Liberty function text of each combinational cell's outputs
TEXTS = {}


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


def random_stimulus(generator):
    """Patterns drawn once for each register, block and port, scan held off."""
    drawn = {}

    def stimulus(key):
        if key in (("port", "scan_en"), ("port", "test_mode")):
            return 0
        if key not in drawn:
            drawn[key] = random_word(generator)
        return drawn[key]

    return stimulus, drawn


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


def clock_partners(new, old, item):
    """Old registers on the same clock net as a new register."""
    clock = new.pin_net(item, "CLK")
    partners = sorted(plain(old.registers[register_key(load.name)].name)
                      for load, pin in new.loads.get(clock, [])
                      if pin == "CLK" and register_key(load.name) in old.registers)
    if not partners:
        raise EcoError(f"no old register shares the clock of {item.name}")
    return partners
