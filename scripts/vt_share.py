#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py : standard cells by threshold flavour at each level
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import netlist

CELL     = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ShareError(Exception):
    pass


def count(path, level, macros):
    modules = netlist.read(path)
    if level not in modules:
        raise ShareError(f"{path} holds no module {level}")
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    for item in modules[level].instances:
        if item.cell in macros or item.cell in modules or PHYSICAL.match(item.cell):
            continue
        match = CELL.match(item.cell)
        if not match:
            raise ShareError(f"{path}:{item.line}: {item.name} is a {item.cell}, "
                             f"neither a kit cell nor a listed macro")
        counts[FLAVOURS[match.group(1)]] += 1
    if not sum(counts.values()):
        raise ShareError(f"{path}: {level} has no standard cells")
    return counts


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("--macros", default="", help="macro and partition cell names")
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST")
    arguments = parser.parse_args()
    macros = set(arguments.macros.split())

    rows = []
    try:
        for entry in arguments.levels:
            level, separator, path = entry.partition("=")
            if not separator or not path:
                raise ShareError(f"'{entry}' is not LEVEL=NETLIST")
            rows.append((level, count(path, level, macros)))
    except (netlist.NetlistError, ShareError, OSError) as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1

    print(f"{'level':<10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT share':>11}")
    over = []
    worst = 0.0
    for level, counts in rows:
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells
        worst = max(worst, share)
        print(f"{level:<10} {cells:>7} {counts['RVT']:>7} {counts['LVT']:>7} {counts['SLVT']:>7} "
              f"{share:>10.1f}%")
        if share > arguments.limit:
            over.append(f"{level} {share:.1f}%")

    if over:
        print(f"SLVT SHARE FAIL: {', '.join(over)} over the limit of {arguments.limit:g}%")
        return 1
    print(f"SLVT SHARE PASS: at most {worst:.1f}% at any level, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
