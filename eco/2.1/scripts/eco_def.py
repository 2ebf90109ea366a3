#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_def.py : DEF splice and check of a metal-only change
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")
FILL = re.compile(r"^(DECAP|FILLER)")


class DefError(Exception):
    pass


# ------------------------------------------------------------------ reading
class Layout:
    """Lines of a DEF, with the items of each counted section by name."""

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.sections = {}
        self.outside = []
        index = 0
        while index < len(self.lines):
            found = SECTION.match(self.lines[index])
            if not found:
                self.outside.append(self.lines[index])
                index += 1
                continue
            name = found.group(1)
            items = collections.OrderedDict()
            start = index
            index += 1
            while not self.lines[index].startswith("END " + name):
                first = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                index += 1
                item = self.lines[first:index]
                key = item[0].split()[1]
                if key in items:
                    key = f"{key} {first}"
                items[key] = item
            self.sections[name] = (start, index, items)
            self.outside.append(f"<{name}>")
            index += 1

    def items(self, section):
        if section not in self.sections:
            return collections.OrderedDict()
        return self.sections[section][2]


def tokens_of(item):
    return " ".join(item).split()


def split_net(item):
    """Connections of a net entry, and the tokens of its wiring."""
    tokens = tokens_of(item)
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return sorted(connections), tokens[index:]


def read_nets(path):
    changed = collections.OrderedDict()
    with open(path) as source:
        lines = [line for line in source.read().split("\n") if line and not line.startswith("#")]
    if not lines or lines[0] != "net\tkind":
        raise DefError(f"{path} does not start with the header 'net<tab>kind'")
    for line in lines[1:]:
        name, kind = line.split("\t")
        changed[name] = kind
    return changed


# ------------------------------------------------------------------ splice
def splice(arguments):
    patched = Layout(arguments.patched)
    changed = read_nets(arguments.nets)
    routed = [Layout(path).items("NETS") for path in arguments.routed]

    nets = patched.items("NETS")
    faults = []
    unrouted = []
    for name in changed:
        if name not in nets:
            faults.append(f"{name} is not a net of {arguments.patched}")
            continue
        # A net held as special in a later round keeps its connections in NETS, with
        # its wiring under SPECIALNETS, so the last entry with a wire is taken.
        sources = [items[name] for items in routed if name in items]
        if not sources:
            faults.append(f"{name} is not a net of any routed DEF")
            continue
        wired = [entry for entry in sources if "ROUTED" in split_net(entry)[1]]
        entry = wired[-1] if wired else sources[0]
        connections, wiring = split_net(entry)
        if connections != split_net(nets[name])[0]:
            faults.append(f"{name} has other connections in the routed DEF")
        if "ROUTED" not in wiring and len(connections) > 1:
            unrouted.append(name)
        nets[name] = entry
    if unrouted:
        faults.append(f"{len(unrouted)} changed nets have no wire: {' '.join(unrouted[:10])}")
    if faults:
        for fault in faults:
            print(f"splice fault: {fault}")
        print(f"ECO SPLICE FAIL: {len(faults)} faults")
        return 1

    start, end, _ = patched.sections["NETS"]
    body = [line for item in nets.values() for line in item]
    lines = patched.lines[:start + 1] + body + patched.lines[end:]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"ECO SPLICE PASS: {len(changed)} changed nets from {len(routed)} routed DEFs into {arguments.output}")
    return 0


# ------------------------------------------------------------------ layers of vias
def via_layers(lef_paths, layout):
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    layers[name].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    for name, item in layout.items("VIAS").items():
        tokens = tokens_of(item)
        found = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.update(tokens[index + 1:index + 4])
            elif token == "RECT" and index > 0 and tokens[index - 1] == "+":
                found.add(tokens[index + 1])
        layers[name] = found
    return layers


def held_shapes(wiring, layers, vias, held_layers):
    """Wiring statements that lie on a held layer, or place a via that reaches one."""
    statements = []
    current = []
    for index, token in enumerate(wiring):
        following = wiring[index + 1] if index + 1 < len(wiring) else ""
        starts = token == "NEW" or token in ("ROUTED", "FIXED", "COVER", "SHIELD") \
            or (token in ("RECT", "POLYGON") and following in layers)
        if starts:
            if current:
                statements.append(current)
            current = []
        current.append(token)
    if current:
        statements.append(current)
    statements = [[token for token in statement if token not in ("+", ";")] for statement in statements]
    shapes = []
    for statement in statements:
        touched = set(statement) & layers
        for token in statement:
            touched |= vias.get(token, set())
        if touched & held_layers:
            shapes.append(" ".join(statement))
    return shapes


# ------------------------------------------------------------------ compare
def compare(arguments):
    base = Layout(arguments.base)
    eco = Layout(arguments.eco)
    changed = read_nets(arguments.nets)
    faults = []

    # other sections and lines
    if base.outside != eco.outside:
        faults.append("lines outside the counted sections differ")
    for section in sorted(set(base.sections) | set(eco.sections)):
        if section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS"):
            continue
        if base.items(section) != eco.items(section):
            faults.append(f"section {section} differs")
    groups = [{name: sorted(tokens_of(item)) for name, item in layout.items("GROUPS").items()}
              for layout in (base, eco)]
    if groups[0] != groups[1]:
        faults.append("groups differ")

    # components
    cells = [layout.items("COMPONENTS") for layout in (base, eco)]
    added = set(cells[1]) - set(cells[0])
    removed = set(cells[0]) - set(cells[1])
    altered = [name for name in set(cells[0]) & set(cells[1])
               if tokens_of(cells[0][name]) != tokens_of(cells[1][name])]
    fills = [sum(1 for item in items.values() if FILL.match(item[0].split()[2])) for items in cells]
    print(f"components: {len(cells[0])} in the base, {len(cells[1])} now, "
          f"{len(added)} added, {len(removed)} removed, {len(altered)} changed, fill {fills[0]} and {fills[1]}")
    for name in sorted(added | removed)[:10] + sorted(altered)[:10]:
        print(f"  component {name}")
    if added or removed or altered or fills[0] != fills[1]:
        faults.append("components changed")

    # ports
    pins = [layout.items("PINS") for layout in (base, eco)]
    for name in sorted(set(pins[0]) | set(pins[1])):
        if name not in pins[0] or name not in pins[1]:
            faults.append(f"port {name} added or removed")
            continue
        old, new = tokens_of(pins[0][name]), tokens_of(pins[1][name])
        if old == new:
            continue
        nets = [tokens[tokens.index("NET") + 1] if "NET" in tokens else "" for tokens in (old, new)]
        masked = [[token if token not in nets else "" for token in tokens] for tokens in (old, new)]
        if masked[0] != masked[1] or not all(net in changed for net in nets):
            faults.append(f"port {name} changed")
        else:
            print(f"port {name} moved from net {nets[0]} to {nets[1]}")

    # held layers
    lef_paths = arguments.lef
    layers = set()
    for path in lef_paths:
        with open(path) as source:
            layers |= {line.split()[1] for line in source if line.startswith("LAYER ")}
    vias = via_layers(lef_paths, base)
    vias.update(via_layers([], eco))
    held = []
    for layout in (base, eco):
        shapes = collections.Counter()
        for section in ("SPECIALNETS", "NETS"):
            for name, item in layout.items(section).items():
                wiring = split_net(item)[1] if section == "NETS" else tokens_of(item)[2:]
                for shape in held_shapes(wiring, layers, vias, set(arguments.layers)):
                    shapes[(section, name, shape)] += 1
        held.append(shapes)
    print(f"held layers {' '.join(arguments.layers)}: {sum(held[0].values())} shapes in the base, "
          f"{sum(held[1].values())} now, {sum((held[0] - held[1]).values())} gone, "
          f"{sum((held[1] - held[0]).values())} new")
    if held[0] != held[1] or not held[0]:
        faults.append("shapes on the held layers differ, or none were found")

    specials = [layout.items("SPECIALNETS") for layout in (base, eco)]
    if specials[0] != specials[1]:
        faults.append("special nets differ")

    # nets
    nets = [layout.items("NETS") for layout in (base, eco)]
    differ = set()
    same_wiring = []
    for name in set(nets[0]) | set(nets[1]):
        old, new = nets[0].get(name), nets[1].get(name)
        if old == new:
            continue
        differ.add(name)
        if old and new and split_net(old)[1] == split_net(new)[1] and name in changed:
            same_wiring.append(name)
    unrouted = sorted(name for name in changed if name in nets[1]
                      and len(split_net(nets[1][name])[0]) > 1 and "ROUTED" not in split_net(nets[1][name])[1])
    unexpected = sorted(differ - set(changed))
    untouched = sorted(set(changed) - differ)
    kinds = collections.Counter(changed.values())
    print(f"nets: {len(nets[0])} in the base, {len(nets[1])} now, {len(differ)} differ, "
          f"{len(changed)} changed ({', '.join(f'{kinds[kind]} {kind}' for kind in kinds)})")
    for name in unexpected[:10]:
        print(f"  net {name} differs but is not a changed net")
    for name in untouched[:10] + same_wiring[:10]:
        print(f"  changed net {name} kept its wiring")
    if unexpected:
        faults.append(f"{len(unexpected)} nets differ that did not change")
    for name in unrouted[:10]:
        print(f"  changed net {name} has no wire")
    if unrouted:
        faults.append(f"{len(unrouted)} changed nets have no wire")
    if untouched or same_wiring:
        faults.append(f"{len(untouched) + len(same_wiring)} changed nets kept their wiring")

    if faults:
        for fault in faults:
            print(f"compare fault: {fault}")
        print(f"ECO COMPARE FAIL: {len(faults)} faults")
        return 1
    print(f"ECO COMPARE PASS: {len(differ)} nets rerouted, all else as in {arguments.base}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("splice")
    joined.add_argument("--patched", required=True)
    joined.add_argument("--nets", required=True)
    joined.add_argument("--routed", required=True, action="append")
    joined.add_argument("--output", required=True)
    checked = commands.add_parser("compare")
    checked.add_argument("--base", required=True)
    checked.add_argument("--eco", required=True)
    checked.add_argument("--nets", required=True)
    checked.add_argument("--lef", required=True, action="append")
    checked.add_argument("--layers", required=True, nargs="+")
    arguments = parser.parse_args()
    try:
        return splice(arguments) if arguments.command == "splice" else compare(arguments)
    except (DefError, OSError, IndexError, ValueError) as error:
        print(f"ECO {arguments.command.upper()} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
