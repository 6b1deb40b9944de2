"""Worst setup endpoints of a timing report, grouped by design unit."""

import collections
import re
import sys

ENDPOINT = re.compile(r"^(\S+)/(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def unit_of(path):
    levels = path.replace("\\", "").split(".")
    units = [level for level in levels[:-1] if level.startswith("u_") or level.startswith("g_")]
    return ".".join(units[:2]) if units else "(slice)"


def main(path, limit):
    worst = {}
    counts = collections.Counter()
    for line in open(path):
        match = ENDPOINT.match(line.strip())
        if not match:
            continue
        instance, _, _, _, _, slack, _ = match.groups()
        slack = float(slack)
        unit = unit_of(instance)
        if slack < limit:
            counts[unit] += 1
        if unit not in worst or slack < worst[unit][0]:
            worst[unit] = (slack, instance)
    print(f"{'unit':32} {'worst ps':>9} {'under':>6}  endpoint")
    for unit, (slack, instance) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:32} {slack:9.1f} {counts[unit]:6}  {instance}")


if __name__ == "__main__":
    main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 0.0)
