#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py : scan chain lengths and inversions traced in netlists
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
STORAGE   = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLEARED   = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_(R|L|SL)$")
BUFFER    = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER  = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.chains = {}
        self.loads = {}
        for item in module.instances:
            for pin, bits in item.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((item, pin, position, len(bits)))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append((None, left, 0, 1))
        self.outputs = set(module.bits("scan_out"))
        self.linked = set()

    def pin_bit(self, item, pin, index):
        """Net on bit index of a bus pin of a partition instance."""
        bits = item.pins.get(pin, [])
        width = len(self.partitions[item.cell].module.bits(pin))
        if len(bits) != width:
            raise ChainError(f"{item.name}.{pin} has {len(bits)} of {width} bits connected")
        return bits[width - 1 - index]

    def next_stops(self, net):
        """Scan inputs and outputs that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                stops.append(("port", bit, inversions))
            for item, pin, position, width in self.loads.get(bit, []):
                if item is None:
                    pending.append((pin, inversions))
                elif SCAN_FLOP.match(item.cell) and pin == "SI":
                    stops.append(("flop", item, inversions))
                elif item.cell in self.partitions and pin == "scan_in":
                    stops.append(("partition", (item, width - 1 - position), inversions))
                elif BUFFER.match(item.cell) and pin == "A":
                    pending.extend((output, inversions) for output in item.pins.get("Y", []))
                elif INVERTER.match(item.cell) and pin == "A":
                    pending.extend((output, inversions + 1) for output in item.pins.get("Y", []))
        return stops

    def trace(self, index):
        """Flops and inversions of chain index, from scan_in[index] to scan_out[index]."""
        if index in self.chains:
            return self.chains[index]
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = start
        flops = 0
        inversions = 0
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(describe(stop) for stop in stops) or "nothing"
                raise ChainError(f"{self.module.name} chain {index}: net {net} reaches {found}")
            kind, target, steps = stops[0]
            inversions += steps
            if kind == "port":
                if target != end:
                    raise ChainError(f"{self.module.name} chain {index} ends at {target}, not {end}")
                break
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"{self.module.name} chain {index} loops at {target.name}")
                visited.add(target.name)
                self.linked.add(target.name)
                flops += 1
                inversions += 1
                outputs = target.pins.get("QN", [])
                if len(outputs) != 1:
                    raise ChainError(f"{self.module.name} chain {index}: {target.name} drives no net")
                net = outputs[0]
            else:
                item, inner = target
                inner_flops, inner_inversions = self.partitions[item.cell].trace(inner)
                flops += inner_flops
                inversions += inner_inversions
                net = self.pin_bit(item, "scan_out", inner)
        self.chains[index] = (flops, inversions)
        return flops, inversions

    def unlinked(self):
        """Scan flops of the module that no chain reaches."""
        return sorted(item.name for item in self.module.instances
                      if SCAN_FLOP.match(item.cell) and item.name not in self.linked)

    def plain(self):
        """Flops and latches of the module that are not scan flops, by kind."""
        kept = []
        cleared = []
        for item in self.module.instances:
            if STORAGE.match(item.cell) and not SCAN_FLOP.match(item.cell):
                (cleared if CLEARED.match(item.cell) else kept).append(f"{item.name} ({item.cell})")
        return sorted(kept), sorted(cleared)


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flop {target.name}"
    return f"{target[0].name}.scan_in[{target[1]}]"


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            modules.update(netlist.read(path))
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")

        levels = {}
        for name, module in modules.items():
            levels[name] = Level(module, levels)
        level = levels[arguments.top]
        count = len(level.module.bits("scan_in"))
        if count != len(level.module.bits("scan_out")) or not count:
            raise ChainError(f"{arguments.top} has {count} scan inputs and "
                             f"{len(level.module.bits('scan_out'))} scan outputs")
        chains = [level.trace(index) for index in range(count)]

        # Spare registers have every input tied and stay outside the chains, to be
        # wired into the function by a metal change. The kit's scan flop has no
        # asynchronous clear, so the flops that have one stay plain. Any other flop
        # or latch that is not a scan flop in a chain fails.
        spares = {}
        cleared = {}
        for name in sorted(name for name in levels if name == arguments.top or levels[name].linked):
            unlinked = levels[name].unlinked()
            outside = [flop for flop in unlinked if not flop.startswith("spare_")]
            if outside:
                raise ChainError(f"{name}: {len(outside)} scan flops outside every chain, "
                                 f"{', '.join(outside[:5])}")
            kept, cleared[name] = levels[name].plain()
            if kept:
                raise ChainError(f"{name}: {len(kept)} flops or latches that are not scan flops, "
                                 f"{', '.join(kept[:5])}")
            spares[name] = len(unlinked)
    except (netlist.NetlistError, ChainError, OSError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    with open(arguments.output, "w") as table:
        for index, (flops, inversions) in enumerate(chains):
            table.write(f"{index} {flops} {inversions}\n")
            print(f"chain {index:2d}: {flops:5d} flops, {inversions:5d} inversions")
    for name, number in spares.items():
        print(f"{name}: {number} spare registers excluded from the chains, inputs tied")
        for flop in cleared[name]:
            print(f"{name}: kept plain, asynchronous clear: {flop}")
    print(f"SCAN CHAINS PASS: {arguments.top}, {count} chains, {sum(f for f, _ in chains)} flops, "
          f"spare registers excluded: {', '.join(f'{n} {name}' for name, n in spares.items())}, "
          f"asynchronous-clear flops kept plain: {', '.join(f'{len(c)} {name}' for name, c in cleared.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
