#!/usr/bin/env python3
"""Compare rate_est's timing view with flat timing: clock insertion at clk and the worst path of each port group."""

import argparse
import csv
import re
import statistics
import sys


def fail(message):
    print(f"FAIL {message}")
    print("CHECK FAIL")
    sys.exit(1)


def read_table(path, step):
    try:
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {(row["check"], row["group"]): row for row in rows if row["step"] == step}
    if not found:
        fail(f"{path} holds no {step} rows")
    return found


def figure(log, name):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    if not re.search(r"^CHECK PASS$", text, re.M):
        fail(f"{log} has no CHECK PASS")
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        fail(f"{log} gives no {name}")
    return float(match.group(1))


def tree_paths(library):
    """{(min|max, rise|fall): (index, values)} of the clock tree paths at clk."""
    text = open(library).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    pin = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        fail(f"{library} has no pin clk")
    paths = {}
    for kind in ("min", "max"):
        arc = re.search(rf"timing_type : {kind}_clock_tree_path;(.*?)\n      \}}", pin.group(1), re.S)
        if not arc:
            fail(f"{library} has no {kind}_clock_tree_path at clk")
        for edge in ("rise", "fall"):
            table = re.search(rf'cell_{edge}\((\w+)\)\s*\{{\s*values\("([^"]*)"\)', arc.group(1))
            if not table or table.group(1) not in templates:
                fail(f"{library}: {kind}_clock_tree_path has no cell_{edge} table")
            values = [float(value) for value in table.group(2).split(",")]
            paths[(kind, edge)] = (templates[table.group(1)], values)
    return paths


def lookup(index, values, slew):
    if slew <= index[0]:
        return values[0]
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return below + (above - below) * (slew - low) / (high - low)
    return values[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, help="flat.tsv of the flat step")
    parser.add_argument("--view", required=True, help="view.tsv of the view step")
    parser.add_argument("--flat-log", required=True)
    parser.add_argument("--view-log", required=True)
    parser.add_argument("--library", required=True, help="the top's timing view of this corner")
    parser.add_argument("--arrivals", required=True, help="clock_arrivals.tsv of flat timing at this corner")
    arguments = parser.parse_args()

    flat = read_table(arguments.flat, "flat")
    view = read_table(arguments.view, "view")
    if set(flat) != set(view):
        fail(f"port groups differ: flat {sorted(flat)}, view {sorted(view)}")

    # The view counts a port's budget from the clk port, flat timing from its reference register, so
    # the view's slack is moved by the latency that flat timing reads there.
    print(f"corner\tcheck\tgroup\tport\tflat_ps\tview_ps\tview_minus_flat_ps\tflat_crpr_ps")
    for (check, group), row in sorted(flat.items(), key=lambda item: (item[0][0] != "setup", item[0][1])):
        other = view[(check, group)]
        launch = float(row["launch_latency_ps"])
        capture = float(row["capture_latency_ps"])
        shift = {("in", "setup"): -launch, ("in", "hold"): launch,
                 ("out", "setup"): capture, ("out", "hold"): -capture}[(row["direction"], check)]
        flat_slack = float(row["slack_ps"])
        view_slack = float(other["slack_ps"]) + shift
        port = row["startpoint"] if row["direction"] == "in" else row["endpoint"]
        print(f"{arguments.corner}\t{check}\t{group}\t{port}\t{flat_slack:.1f}\t{view_slack:.1f}\t"
              f"{view_slack - flat_slack:+.1f}\t{abs(float(row['crpr_ps'])):.1f}")

    # clock insertion: the view's tree paths at the slew that flat timing gives the clk port
    slew = figure(arguments.flat_log, "clk_slew_ps")
    figure(arguments.view_log, "clk_slew_ps")
    paths = tree_paths(arguments.library)
    late, early = [], []
    with open(arguments.arrivals) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            late.append(float(row["late_ps"]))
            early.append(float(row["early_ps"]))
    if not late:
        fail(f"{arguments.arrivals} holds no clock sinks")
    print(f"FIGURE clk_slew_ps {slew:.1f}")
    for kind in ("min", "max"):
        print(f"FIGURE view_{kind}_tree_rise_ps {lookup(*paths[(kind, 'rise')], slew):.1f}")
    print(f"FIGURE flat_sinks {len(late)}")
    print(f"FIGURE flat_early_min_ps {min(early):.1f}")
    print(f"FIGURE flat_early_mean_ps {statistics.mean(early):.1f}")
    print(f"FIGURE flat_late_mean_ps {statistics.mean(late):.1f}")
    print(f"FIGURE flat_late_max_ps {max(late):.1f}")
    print("CHECK PASS")


if __name__ == "__main__":
    main()
