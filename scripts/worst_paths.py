#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# worst_paths.py : worst timing paths of sign-off runs for records
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def worst_path(report):
    with open(report) as file:
        text = file.read()
    worst = None
    for part in text.split("Startpoint")[1:]:
        found = re.search(r"(-?[\d.]+)\s+slack", part)
        if not found:
            continue
        slack = float(found.group(1))
        body = "Startpoint" + part[:part.find("\n", found.end())]
        if worst is None or slack < worst[0]:
            worst = (slack, body.rstrip())
    if worst is None:
        sys.exit(f"worst paths: no path with a slack in {report}")
    return worst[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("commit")
    parser.add_argument("runs", nargs="+", help="LEVEL=RUN_FOLDER")
    arguments = parser.parse_args()

    lines = [f"Worst setup and hold paths of the sign-off runs of record {arguments.record} (commit {arguments.commit}),",
             "as the sign-off command's timing reports print them. Written by scripts/worst_paths.py.", ""]
    for entry in arguments.runs:
        level, folder = entry.split("=", 1)
        run = folder.rstrip("/").split("/")[-1]
        checks = [("setup", "func", "SS"), ("hold", "func", "FF"), ("hold", "shift", "FF")]
        if level.startswith("fqr_top"):
            checks.append(("hold", "capture", "FF"))
        for kind, mode, corner in checks:
            lines.append(f"---- {level}, worst {kind}, mode {mode}, corner {corner} (sign-off run {run})")
            lines.append("")
            lines.append(worst_path(f"{folder}/timing/{mode}/{corner}/{kind}.rpt"))
            lines.append("")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
