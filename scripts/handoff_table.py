# ------------------------------------------------------------------------------
# handoff_table.py : file table of a level's hand-off folder
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# content and maker of each file, by the name after the level's
FILES = {
    ".gds": ("routed layout with its cells{blocks}, from the final DEF",
             "{gds_maker}"),
    ".lef": ("abstract with pins, obstructions and supply pins, as the level above reads it",
             "{lef_maker}"),
    "_SS.lib": ("timing view at SS, {pvt}, written in a session of its own", "{lib_maker}"),
    "_TT.lib": ("timing view at TT, {pvt}, written in a session of its own", "{lib_maker}"),
    "_FF.lib": ("timing view at FF, {pvt}, written in a session of its own", "{lib_maker}"),
    ".v": ("final netlist without taps and fill",
           "{route_maker}"),
    "_physical.v": ("final netlist with taps, fill and decaps",
                    "make handoff, flow/handoff.tcl"),
    ".spef": ("parasitics of the one extraction corner: the kit has one set of RC rules, so this "
              "file serves SS, TT and FF{spef_blocks}",
              "{route_maker}"),
    "_func_1100.sdc": ("constraints of mode func at 1.1 GHz (909 ps) as signed off, from "
                       "constraints/{level}_func.sdc; the port budgets name the register at the routed tree's "
                       "mean arrival",
                       "make handoff, flow/handoff.tcl"),
    "_func_1200.sdc": ("constraints of mode func at 1.2 GHz (833 ps) as signed off, likewise",
                       "make handoff, flow/handoff.tcl"),
    "_shift_1100.sdc": ("constraints of mode shift with the reset bound of 1.1 GHz, from "
                        "constraints/{level}_shift.sdc, likewise",
                        "make handoff, flow/handoff.tcl"),
    "_shift_1200.sdc": ("constraints of mode shift with the reset bound of 1.2 GHz, likewise",
                        "make handoff, flow/handoff.tcl"),
    "_capture_1100.sdc": ("constraints of mode capture with the reset bound of 1.1 GHz, from "
                          "constraints/{level}_capture.sdc, likewise",
                          "make handoff, flow/handoff.tcl"),
    "_capture_1200.sdc": ("constraints of mode capture with the reset bound of 1.2 GHz, likewise",
                          "make handoff, flow/handoff.tcl"),
    "_spares.tsv": ("spare cells for metal-only changes: instance, master, cluster, lower-left corner in um "
                    "and DEF orientation, from the final DEF",
                    "make handoff, scripts/spare_table.py"),
}

LEVELS = {
    "fqr_bank": {
        "blocks": " and macros",
        "gds_maker": "make gds-bank, flow/stream.py",
        "route_maker": "make route-bank, flow/finish.tcl",
        "lef_maker": "make views-bank, flow/abstract.tcl",
        "lib_maker": "make views-bank, flow/abstract.tcl",
        "spef_blocks": "",
        "modes": ("func", "shift"),
    },
    "fqr_top": {
        "blocks": ", macros and the four fqr_bank merged",
        "gds_maker": "make gds-top, flow/stream.py",
        "route_maker": "make route-top, flow/finish.tcl",
        "lef_maker": "make handoff, flow/views_top.tcl",
        "lib_maker": "make handoff, flow/views_top.tcl, with the fqr_bank views loaded",
        "spef_blocks": "; the fqr_bank instances take fqr_bank.spef",
        "modes": ("func", "shift", "capture"),
    },
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def operating_point(path):
    with open(path) as handle:
        head = handle.read(1 << 12)
    volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    degrees = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not volts or not degrees:
        return "no operating point"
    return "%s V, %g C" % (volts.group(1), float(degrees.group(1)))


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(LEVELS))
parser.add_argument("--folder", required=True)
parser.add_argument("--report", nargs="+", required=True,
                    help="report.json of the level's sign-off run at each speed grade")
parser.add_argument("--signed", nargs="+", required=True,
                    help="layout files of the build that the sign-off run must have read")
arguments = parser.parse_args()
level = arguments.level
facts = dict(LEVELS[level], level=level)


def fail(message):
    print("HANDOFF FAIL: %s, %s" % (level, message))
    sys.exit(1)


# ------------------------------------------------------------------ sign-off runs
reports = []
for name in arguments.report:
    try:
        with open(name) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("no sign-off report: %s" % error)
    if report.get("verdict") != "PASS" or report.get("top") != level:
        fail("sign-off run %s of %s says %s" % (name, report.get("top"), report.get("verdict")))
    for path in arguments.signed:
        signed = report.get("inputs", {}).get(path)
        if signed is None:
            fail("the sign-off run %s read no %s" % (name, path))
        if not os.path.exists(path) or sha256(path) != signed:
            fail("%s is not the file that %s signed off" % (path, name))
    reports.append((name, report))

# ------------------------------------------------------------------ files
rows = []
for suffix, (content, maker) in FILES.items():
    if suffix.endswith(".sdc") and suffix.split("_")[1] not in facts["modes"]:
        continue
    name = level + suffix
    path = os.path.join(arguments.folder, name)
    if not os.path.exists(path):
        fail("no %s" % path)
    content = content.format(pvt=operating_point(path) if suffix.endswith(".lib") else "", **facts)
    rows.append([name, os.path.getsize(path), sha256(path), content, maker.format(**facts)])
extra = sorted(set(os.listdir(arguments.folder)) - {row[0] for row in rows} - {"views.rst"})
if extra:
    fail("files the table doesn't describe: %s" % ", ".join(extra))

commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no")
title = "%s hand-off views" % level
lines = [
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "* Written by ``make handoff`` from commit %s%s."
    % (commit, " with uncommitted changes" if changes else ""),
] + [
    "* Layout databases of sign-off run %s, verdict %s (signoff %s)."
    % (os.path.dirname(name), report["verdict"], report.get("version", "unknown")) for name, report in reports
] + [
    "* The hashes that each run recorded match the build's %s." % ", ".join(arguments.signed),
    "* Every file but this table was read back by ``make handoff-check`` before the table was written.",
    "",
    ".. table:: Files",
    "",
]
lines += ["   " + line for line in table(["File", "Bytes", "SHA-256", "Content", "Made by"], rows)]

with open(os.path.join(arguments.folder, "views.rst"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("handoff %s: %d files in %s, commit %s, sign-off %s"
      % (level, len(rows), arguments.folder, commit[:7], ", ".join(report["verdict"] for _, report in reports)))
