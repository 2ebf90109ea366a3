# ------------------------------------------------------------------------------
# check_views.py : clock-to-output of a level's slow and fast views
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def group(text, start):
    """Text of the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced group at character %d" % start)


def clock_to_output(path):
    """Delay of each clock-to-output arc at its smallest slew and load."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        pin = match.group(1)
        body = group(text, match.end() - 1)
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing = group(body, found.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing).group(1)
            side = "early" if "sdf_cond" in timing else "late"
            rise = re.search(r"cell_rise\s*\(\w*\)\s*\{\s*values\s*\(\s*\"([-0-9.e]+)", timing)
            if rise:
                arcs[(pin, related, kind.group(1), side)] = float(rise.group(1))
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("slow")
parser.add_argument("fast")
arguments = parser.parse_args()

slow = clock_to_output(arguments.slow)
fast = clock_to_output(arguments.fast)
errors = []
if not slow:
    errors.append("no clock-to-output arc in %s" % arguments.slow)
if set(slow) != set(fast):
    errors.append("the views have different arcs: %d slow, %d fast" % (len(slow), len(fast)))
same = sorted(arc for arc in set(slow) & set(fast) if fast[arc] >= slow[arc])
if same:
    errors.append("%d arcs are no faster at FF than at SS, first %s %s" % (len(same), same[0][1], same[0][0]))

if slow and fast:
    ratios = [fast[arc] / slow[arc] for arc in set(slow) & set(fast) if slow[arc] > 0]
    late = [arc for arc in slow if arc[3] == "late"]
    worst = max(late or slow, key=lambda arc: slow[arc])
    print("views %s: %d clock-to-output arcs, FF/SS %.2f to %.2f; slowest %s -> %s %.1f ps at SS, %.1f ps at FF"
          % (arguments.level, len(slow), min(ratios), max(ratios), worst[1], worst[0],
             slow[worst], fast.get(worst, float("nan"))))

for error in errors:
    print("VIEWS FAIL: %s, %s" % (arguments.level, error))
if errors:
    sys.exit(1)
print("VIEWS PASS: %s, every clock-to-output arc faster at FF than at SS" % arguments.level)
