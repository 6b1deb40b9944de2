#!/usr/bin/env python3
"""Put the constraints' OCV derates into the clock tree paths of the top's timing view."""

# The timer writes min_clock_tree_path and max_clock_tree_path without derates, and a parent that reads the
# view does not derate them either. The block's derates are equal on cells and nets, and they change no
# slew, so every clock path scales by exactly the derate: the late one for the latest sink and the early
# one for the earliest. The view's other arcs are left alone, since the parent derates those itself.

import argparse
import re
import sys


def fail(message):
    print(f"view_tree_paths: {message}", file=sys.stderr)
    sys.exit(1)


def derates(sdc):
    """Early and late derate from the constraints' global cell and net derates, which must agree."""
    found = {}
    pattern = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$")
    for line in open(sdc):
        match = pattern.match(line)
        if match:
            side, value, kind = match.groups()
            if (side, kind) in found:
                fail(f"{sdc} sets the {side} {kind} derate twice")
            found[(side, kind)] = float(value)
    factors = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell_delay"))
        net = found.get((side, "net_delay"))
        if cell is None or net is None:
            fail(f"{sdc} has no global {side} derate for both cells and nets")
        if cell != net:
            fail(f"{sdc}: the {side} derate of cells ({cell}) and nets ({net}) differ, so tree paths do not scale")
        factors[side] = cell
    return factors


def scale_values(body, factor):
    def scaled(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{number:.6g}" for number in numbers) + '")'
    result, count = re.subn(r'values\("([^"]*)"\)', scaled, body)
    return result, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the constraints that the view was written from")
    parser.add_argument("library", help="timing view, rewritten in place")
    arguments = parser.parse_args()

    factors = derates(arguments.sdc)
    try:
        text = open(arguments.library).read()
    except OSError as error:
        fail(f"cannot read {arguments.library}: {error.strerror}")
    if not re.search(r'^\s*comment : "";$', text, re.M):
        fail(f"{arguments.library} has a comment already, so its tree paths may be scaled already")

    counts = {"min": 0, "max": 0}

    def rewrite(match):
        kind = match.group(2)
        body, tables = scale_values(match.group(3), factors["early" if kind == "min" else "late"])
        if tables != 2:
            fail(f"a {kind}_clock_tree_path has {tables} value tables, not 2")
        counts[kind] += 1
        return match.group(1) + body

    text = re.sub(r"(timing_type : (min|max)_clock_tree_path;)(.*?\n      \})", rewrite, text, flags=re.S)
    if counts["min"] < 1 or counts["min"] != counts["max"]:
        fail(f"{arguments.library}: {counts['min']} min and {counts['max']} max clock tree paths")
    note = (f'comment : "clock tree paths carry the OCV derates of the constraints, '
            f'{factors["early"]} early and {factors["late"]} late; a parent must not derate them again";')
    text = re.sub(r'^(\s*)comment : "";$', lambda match: match.group(1) + note, text, count=1, flags=re.M)
    with open(arguments.library, "w") as target:
        target.write(text)
    print(f"view_tree_paths: {counts['min']} clocks, early {factors['early']}, late {factors['late']}")


if __name__ == "__main__":
    main()
