#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_table.py : spare cell table of a level from its final DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(c\d+)_\S+)\s+(\S+)\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    units = None
    rows = []
    with open(arguments.def_file) as layout:
        for line in layout:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = COMPONENT.match(line)
            if found:
                name, cluster, master, status, x, y, orient = found.groups()
                if status != "FIXED":
                    print(f"SPARE TABLE FAIL: {name} is {status}, not FIXED")
                    return 1
                rows.append((cluster, name, master, int(x), int(y), orient))
    if units is None or not rows:
        print(f"SPARE TABLE FAIL: no units or no spare cells in {arguments.def_file}")
        return 1

    # Locations are the lower-left corners of the cells, in um, and the orientation
    # is that of the DEF.
    with open(arguments.output, "w") as table:
        table.write(f"# spare cells of {arguments.level}, from {arguments.def_file}\n")
        table.write("instance\tmaster\tcluster\tx_um\ty_um\torient\n")
        for cluster, name, master, x, y, orient in sorted(rows):
            table.write(f"{name}\t{master}\t{cluster}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\n")
    clusters = len({row[0] for row in rows})
    print(f"spare table {arguments.level}: {len(rows)} cells in {clusters} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
