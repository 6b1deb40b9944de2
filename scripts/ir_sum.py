#!/usr/bin/env python3
"""Adds the static IR drop of the slice and the top on each rail, from their sign-off reports."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def percent(item):
    """The drop of one item, from its own figures if it has any, else from its text."""
    for key, value in (item.get("figures") or {}).items():
        if key.endswith("_pct") and isinstance(value, (int, float)):
            return float(value)
    match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
    return float(match.group(1)) if match else None


def level_drops(path, level):
    report = Path(path)
    if not report.is_file():
        raise CheckError(f"{level}: no sign-off report at {path}")
    data = json.loads(report.read_text())
    if "ir" in data.get("not_run", []):
        raise CheckError(f"{level}: the sign-off run at {path} left the ir check out")
    check = data.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{level}: {path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{level}: the ir check says {check.get('status')}")

    # The check's own figure is the worst rail. It stands for a rail that no item names, which can only
    # overstate that rail's drop.
    worst = (check.get("figures") or {}).get("ir_drop_pct")
    drops = {}
    for rail in RAILS:
        values = []
        for item in check.get("items", []):
            if rail in re.split(r"[^A-Za-z0-9_]+", item.get("name", "")):
                value = percent(item)
                if value is None:
                    raise CheckError(f"{level}: ir item {item.get('name')} unparsed: {item.get('text', '')[:80]}")
                values.append(value)
        if values:
            drops[rail] = (max(values), "item")
        elif isinstance(worst, (int, float)):
            drops[rail] = (float(worst), "worst rail")
        else:
            raise CheckError(f"{level}: no ir item names {rail}, and the check gives no ir_drop_pct")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        levels = {"rate_slice": level_drops(arguments.slice_report, "rate_slice"),
                  "rate_est": level_drops(arguments.top_report, "rate_est")}
        for level, drops in levels.items():
            for rail, (value, source) in drops.items():
                figure(f"{level}_{rail}_drop_pct", f"{value:.3f}")
                if source != "item":
                    print(f"NOTE {level} names no {rail} item, so its worst rail stands for it")
        for rail in RAILS:
            total = sum(drops[rail][0] for drops in levels.values())
            figure(f"sum_{rail}_drop_pct", f"{total:.3f}")
            if total > LIMIT_PCT:
                failures.append(f"{rail} drops {total:.3f}% over both levels, over {LIMIT_PCT}%")
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
