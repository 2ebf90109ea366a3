#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_reference_table.py : flow against sign-off hold on the port paths
# ------------------------------------------------------------------------------
"""Compares the port hold slack of a flow session with sign-off's sessions.

The inputs are files of scripts/port_reference.tcl: one of a flow session with
both corners, and one sign-off session for each corner.
"""

import argparse
import sys


def read(path):
    references = {}
    slacks = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[5]))
            elif fields[0] == "port":
                pairs = fields[2:]
                for corner, slack in zip(pairs[0::2], pairs[1::2]):
                    slacks[(fields[1], corner)] = float(slack)
            else:
                sys.exit(f"PORT REFERENCE TABLE FAIL: {path}: unread line {line.strip()!r}")
    if not references or not slacks:
        sys.exit(f"PORT REFERENCE TABLE FAIL: {path} holds no reference or no port")
    return references, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("flow")
    parser.add_argument("signoff", nargs="+")
    arguments = parser.parse_args()

    flow_references, flow = read(arguments.flow)
    signoff_references = {}
    signoff = {}
    for path in arguments.signoff:
        references, slacks = read(path)
        signoff_references.update(references)
        signoff.update(slacks)

    groups = (("txp_in_", "txp_in_"), ("hdr*_", "hdr"))
    for corner in sorted(flow_references, reverse=True):
        if corner not in signoff_references:
            sys.exit(f"PORT REFERENCE TABLE FAIL: no sign-off session at {corner}")
        pin, arrival, mean = flow_references[corner]
        sign_pin, sign_arrival, sign_mean = signoff_references[corner]
        row = [arguments.label, corner, f"{arrival - mean:+.1f}", f"{mean:.1f}", f"{sign_mean:.1f}"]
        for _, prefix in groups:
            differences = [flow[key] - signoff[key] for key in flow
                           if key[1] == corner and key[0].startswith(prefix)]
            if not differences or any(key not in signoff for key in flow if key[1] == corner):
                sys.exit(f"PORT REFERENCE TABLE FAIL: ports of {prefix} missing at {corner}")
            worst = max(differences, key=abs)
            row += [f"{worst:+.1f}", f"{sum(differences) / len(differences):+.1f}"]
        print("  ".join(row))


if __name__ == "__main__":
    main()
