#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_groups.py : worst slack and failing endpoints by path group
# ------------------------------------------------------------------------------
"""Reads the endpoint slacks of a sign-off timing run (OUT/timing/MODE/CORNER/sta.tsv)
and tables them by the design's path groups."""

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------ groups
# A port names the group of its path. Otherwise the clocks do, where they differ
# or one is ctl_clk, and then the first unit rule that matches either end.
TOP_PORTS = [
    (r"^hdr", "ingress"),
    (r"^res", "results"),
    (r"^ctl_phase$", "results"),
    (r"^txp_", "pass-through"),
    (r"^cfg_", "control port"),
    (r"^scan_", "scan ports"),
    (r"^(rst_n|ctl_rst_n)$", "reset inputs"),
]

TOP_UNITS = [
    (r"^u_request_xbar", "request crossbar"),
    (r"^u_bank\d+/req", "request crossbar"),
    (r"^u_bank\d+/(rsp|ready)", "response crossbar"),
    (r"^u_response_xbar", "response crossbar"),
    (r"^u_epoch", "epoch check"),
    (r"^u_ingress", "ingress"),
    (r"^u_passthrough", "pass-through"),
    (r"^u_bist_top|^u_bank\d+/bist", "BIST"),
    (r"^u_scrub|^u_migration", "scrub and migration"),
    (r"^u_clock_divider|^u_reset_sync", "clock divider and resets"),
]

BANK_PORTS = [
    (r"^req_", "request inputs"),
    (r"^rsp_", "responses"),
    (r"^scan_", "scan ports"),
    (r"^(ready|bist_|rst_n)", "control and BIST ports"),
]

BANK_UNITS = [
    (r"^u_path\.|^g_way\[\d+\]\.u_path\.", "path-table update loop"),
    (r"^g_way\[\d+\]\.u_way\.", "way read and ECC"),
    (r"^u_lookup\.stage8_", "key compare"),
    (r"^u_bist", "BIST"),
    (r"^u_lookup\.", "lookup pipeline"),
]


def instance(pin):
    """Instance of a register pin, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def first_match(rules, name):
    for pattern, group in rules:
        if re.search(pattern, name):
            return group
    return None


def classify(level, end, start, clocks):
    ports, units = (TOP_PORTS, TOP_UNITS) if level == "fqr_top" else (BANK_PORTS, BANK_UNITS)
    for pin in (end, start):
        if "/" not in pin:
            group = first_match(ports, pin)
            if group:
                return group
    launch = clocks.get(instance(start))
    capture = clocks.get(instance(end))
    if launch and capture and launch != capture:
        return f"{launch} to {capture}"
    if "ctl_clk" in (launch, capture):
        return "internal ctl_clk"
    for pattern, group in units:
        if re.search(pattern, end) or re.search(pattern, start):
            return group
    return "other clk"


def read_run(path):
    """Slack rows and the clock of each register instance."""
    slacks, clocks = [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 3:
            clocks[instance(fields[2])] = fields[1]
        elif fields[0] == "slack":
            if len(fields) < 7:
                sys.exit(f"path_groups: unparsed line in {path}: {line}")
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    return slacks, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["fqr_top", "fqr_bank"])
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("timing", help="sign-off timing folder, holding MODE/CORNER/sta.tsv")
    args = parser.parse_args()

    # In capture test mode clocks the control domain with clk itself, so its
    # registers keep the clock that the functional run gives them.
    root = Path(args.timing)
    modes = ("func", "shift", "capture") if args.level == "fqr_top" else ("func", "shift")
    runs = [(mode, corner) for mode in modes for corner in ("SS", "FF")]
    table = {}
    functional = {}
    for mode, corner in runs:
        path = root / mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"path_groups: no {path}")
        slacks, clocks = read_run(path)
        if not slacks:
            sys.exit(f"path_groups: no slack in {path}")
        if mode == "func":
            functional[corner] = clocks
        elif mode == "capture":
            clocks = functional[corner]
        for side, check, slack, end, start in slacks:
            group = "scan shift" if mode == "shift" and not end.startswith(("cfg", "res", "hdr", "txp")) \
                and "/" in end and "/" in start else classify(args.level, end, start, clocks)
            key = (group, mode, corner, side)
            worst, fails, count = table.get(key, (None, 0, 0))
            worst = slack if worst is None else min(worst, slack)
            table[key] = (worst, fails + (slack < 0), count + 1)

    groups = sorted({key[0] for key in table})
    columns = [(mode, corner, side) for mode, corner in runs for side in ("max", "min")]
    with open(args.output, "w") as out:
        out.write(f"# {args.title or args.level}: worst slack in ps / failing endpoints, "
                  f"written by scripts/path_groups.py\n")
        header = ["group"] + [f"{mode} {corner} {'setup' if side == 'max' else 'hold'}" for mode, corner, side in columns]
        out.write("\t".join(header) + "\n")
        for group in groups:
            row = [group]
            for mode, corner, side in columns:
                entry = table.get((group, mode, corner, side))
                row.append("-" if entry is None else f"{entry[0] * 1000:.1f} / {entry[1]}")
            out.write("\t".join(row) + "\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
