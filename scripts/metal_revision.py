#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_revision.py : tie pairs of the metal revision in the final top
# ------------------------------------------------------------------------------

import argparse
import glob
import re
import sys

import netlist

BITS        = 8
PAIR        = r"\u_control.u_metal_revision.g_bit[{bit}].u_{side}"
READ_DATA   = re.compile(r"^\\?u_control\.read_data\[(\d+)\]")
SEQUENTIAL  = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MASTERS     = {"high": re.compile(r"^TIEHIx1_ASAP7_75t_"), "low": re.compile(r"^TIELOx1_ASAP7_75t_")}
REACH_UM    = 10.0


class RevisionError(Exception):
    pass


# output pins of each cell, from the kit's cell models
def output_pins(models):
    outputs = {}
    for path in models:
        with open(path) as source:
            cell = None
            for line in source:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    cell = found.group(1)
                    outputs[cell] = set()
                    continue
                found = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and cell:
                    outputs[cell].update(name.strip() for name in found.group(1).split(","))
    if not outputs:
        raise RevisionError("no cell models read")
    return outputs


# the RTL's value of the metal revision
def expected_value(rtl):
    with open(rtl) as source:
        found = re.search(r"localparam\s+\[7:0\]\s+METAL_REVISION\s*=\s*8'h([0-9a-fA-F]{2})\s*;", source.read())
    if not found:
        raise RevisionError(f"{rtl} gives no METAL_REVISION")
    return int(found.group(1), 16)


# instance locations in um from the COMPONENTS of a DEF
def locations(path):
    placed = {}
    with open(path) as source:
        text = source.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise RevisionError(f"{path} gives no units")
    units = int(found.group(1))
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.MULTILINE):
        placed[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return placed


# output pins of a cell of any threshold flavour, by its RVT twin
def outputs_of(outputs, cell):
    return outputs.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell), ())


def check(top, outputs, value, placed):
    loads = {}
    for item in top.instances:
        for pin, bits in item.pins.items():
            if pin in outputs_of(outputs, item.cell):
                continue
            for bit in bits:
                loads.setdefault(bit, []).append(item)
    for left, right in top.assigns:
        loads.setdefault(right, []).append(None)
    by_name = {item.name: item for item in top.instances}

    rows = []
    faults = []
    for bit in range(BITS):
        pair = {}
        for side in ("high", "low"):
            name = PAIR.format(bit=bit, side=side)
            item = by_name.get(name)
            if item is None:
                faults.append(f"bit {bit}: no cell {name}")
            elif not MASTERS[side].match(item.cell):
                faults.append(f"bit {bit}: {name} is a {item.cell}")
            else:
                pair[side] = item
        if len(pair) != 2:
            continue

        used = {}
        for side, item in pair.items():
            nets = [net for pin, bits in item.pins.items() if pin in outputs_of(outputs, item.cell) for net in bits]
            if len(nets) != 1:
                faults.append(f"bit {bit}: {item.name} has {len(nets)} output nets")
                continue
            if loads.get(nets[0]):
                used[side] = nets[0]
        if len(used) != 1:
            faults.append(f"bit {bit}: {len(used)} cells of the pair drive a load, not one")
            continue
        side, net = next(iter(used.items()))

        # forward through gates to the read data registers
        reached = set()
        seen = {net}
        front = [net]
        while front:
            current = front.pop()
            for item in loads.get(current, []):
                if item is None:
                    faults.append(f"bit {bit}: the tie net {current} reaches an assignment")
                    continue
                if SEQUENTIAL.match(item.cell):
                    found = READ_DATA.match(item.name)
                    reached.add(int(found.group(1)) if found else item.name)
                    continue
                for pin, bits in item.pins.items():
                    if pin not in outputs_of(outputs, item.cell):
                        continue
                    for following in bits:
                        if following not in seen:
                            seen.add(following)
                            front.append(following)
        if reached != {bit}:
            faults.append(f"bit {bit}: the {side} tie reaches {sorted(map(str, reached))}, not u_control.read_data[{bit}]")

        expected = "high" if value >> bit & 1 else "low"
        if side != expected:
            faults.append(f"bit {bit}: wired to the {side} tie, the RTL's value wants the {expected} one")

        spacing = "-"
        if placed is not None:
            names = [pair[part].name.replace("\\", "") for part in ("high", "low")]
            if not all(name in placed for name in names):
                faults.append(f"bit {bit}: the pair is not placed in the layout")
            else:
                (x0, y0), (x1, y1) = (placed[name] for name in names)
                distance = abs(x0 - x1) + abs(y0 - y1)
                spacing = f"{distance:.2f}"
                if distance > REACH_UM:
                    faults.append(f"bit {bit}: the pair stands {distance:.2f} um apart, over {REACH_UM} um")
        rows.append((bit, side, net, ",".join(map(str, sorted(map(str, reached)))), spacing))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--models", required=True, help="glob of the kit's cell models")
    parser.add_argument("--def", dest="layout")
    arguments = parser.parse_args()
    try:
        modules = netlist.read(arguments.netlist)
        if "fqr_top" not in modules:
            raise RevisionError(f"{arguments.netlist} holds no fqr_top")
        outputs = output_pins(sorted(glob.glob(arguments.models)))
        value = expected_value(arguments.rtl)
        placed = locations(arguments.layout) if arguments.layout else None
        rows, faults = check(modules["fqr_top"], outputs, value, placed)
    except (netlist.NetlistError, RevisionError, OSError) as error:
        print(f"METAL REVISION FAIL: {error}")
        return 1

    print(f"metal revision of {arguments.netlist}, value 0x{value:02x} in {arguments.rtl}")
    print(f"{'bit':>3}  {'tie':5} {'net':12} {'reaches read_data':18} {'pair um':>7}")
    for bit, side, net, reached, spacing in rows:
        print(f"{bit:>3}  {side:5} {net:12} {reached:18} {spacing:>7}")
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"METAL REVISION FAIL: {len(faults)} faults, {faults[0]}")
        return 1
    print(f"METAL REVISION PASS: {BITS} tie pairs, value 0x{value:02x}, each bit from its pair to u_control.read_data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
