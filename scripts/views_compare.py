#!/usr/bin/env python3
"""Compare rate_est's timing view with flat timing: the worst path of every port and the clock tree paths at clk."""

import argparse
import csv
import re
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
    found = {}
    for row in rows:
        if row["step"] != step:
            continue
        port = row["startpoint"] if row["direction"] == "in" else row["endpoint"]
        key = (row["check"], row["group"], port)
        if key in found:
            fail(f"{path} holds {row['check']} of {port} twice")
        found[key] = row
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
    try:
        text = open(library).read()
    except OSError as error:
        fail(f"cannot read {library}: {error.strerror}")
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
            if len(values) != len(templates[table.group(1)]):
                fail(f"{library}: {kind}_clock_tree_path cell_{edge} has {len(values)} values for "
                     f"{len(templates[table.group(1)])} slews")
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
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--flat", required=True, help="flat.tsv of the flat step")
    parser.add_argument("--view", required=True, help="view.tsv of the view step")
    parser.add_argument("--flat-log", required=True)
    parser.add_argument("--view-log", required=True)
    parser.add_argument("--clock-log", required=True, help="log of the clock step, flat without the port's driving cell")
    parser.add_argument("--library", required=True, help="the top's timing view of this corner")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="most that a port path beyond flat timing's credit, or a tree path against flat "
                             "timing under the derates, may differ, in ps")
    arguments = parser.parse_args()

    flat = read_table(arguments.flat, "flat")
    view = read_table(arguments.view, "view")
    if set(flat) != set(view):
        only_flat = sorted(f"{check} {port}" for check, _, port in set(flat) - set(view))
        only_view = sorted(f"{check} {port}" for check, _, port in set(view) - set(flat))
        fail(f"timed ports differ: flat alone {only_flat[:5]}, view alone {only_view[:5]}")
    for table in (flat, view):
        for row in table.values():
            if (row["corner"], row["mode"]) != (arguments.corner, arguments.mode):
                fail(f"a row of {row['step']} is of {row['corner']} {row['mode']}, "
                     f"not {arguments.corner} {arguments.mode}")

    # The view counts a port's budget from the clk port, flat timing from its reference register, so
    # the view's slack is moved by the latency that flat timing reads there. Flat timing also takes
    # reconvergence credit on the trunk that the port's register shares with the reference register,
    # which a view cannot carry, so only what lies beyond that credit is judged, port by port. Each
    # group's line gives the port that lies furthest from flat timing.
    failures = []
    groups = {}
    for (check, group, port), row in flat.items():
        other = view[(check, group, port)]
        launch = float(row["launch_latency_ps"])
        capture = float(row["capture_latency_ps"])
        shift = {("in", "setup"): -launch, ("in", "hold"): launch,
                 ("out", "setup"): capture, ("out", "hold"): -capture}[(row["direction"], check)]
        flat_slack = float(row["slack_ps"])
        view_slack = float(other["slack_ps"]) + shift
        credit = abs(float(row["crpr_ps"]))
        beyond = view_slack - flat_slack + credit
        groups.setdefault((check, group), []).append((abs(beyond), port, flat_slack, view_slack, credit, beyond))
    print("corner\tmode\tcheck\tgroup\tports\tport\tflat_ps\tview_ps\tview_minus_flat_ps\tflat_crpr_ps\tbeyond_crpr_ps"
          "\tgroup_flat_worst_ps")
    for (check, group), ports in sorted(groups.items(), key=lambda item: (item[0][0] != "setup", item[0][1])):
        _, port, flat_slack, view_slack, credit, beyond = max(ports)
        worst = min(entry[2] for entry in ports)
        print(f"{arguments.corner}\t{arguments.mode}\t{check}\t{group}\t{len(ports)}\t{port}\t{flat_slack:.1f}\t"
              f"{view_slack:.1f}\t{view_slack - flat_slack:+.1f}\t{credit:.1f}\t{beyond:+.1f}\t{worst:.1f}")
        over = [entry for entry in ports if entry[0] > arguments.tolerance]
        if over:
            failures.append(f"{check} {group}: the view lies {beyond:+.1f} ps from flat timing at {port} beyond its "
                            f"{credit:.1f} ps of credit, over {arguments.tolerance:.1f} at {len(over)} of "
                            f"{len(ports)} ports")

    # Clock insertion from the clk pin: the view's tree paths at the slew that flat timing gives the
    # port, against the clock step's earliest and latest sink under the derates, which the view carries.
    slew = figure(arguments.flat_log, "clk_slew_ps")
    figure(arguments.view_log, "clk_slew_ps")
    if abs(figure(arguments.clock_log, "clk_slew_ps") - slew) > 0.1:
        fail(f"{arguments.clock_log} timed clk at another slew than the flat step's {slew:.1f} ps")
    paths = tree_paths(arguments.library)
    view_max = lookup(*paths[("max", "rise")], slew)
    view_min = lookup(*paths[("min", "rise")], slew)
    bare_max = figure(arguments.clock_log, "flat_insertion_no_derate_max_ps")
    bare_min = figure(arguments.clock_log, "flat_insertion_no_derate_min_ps")
    derated_max = figure(arguments.clock_log, "flat_insertion_max_ps")
    derated_min = figure(arguments.clock_log, "flat_insertion_min_ps")
    sinks = figure(arguments.clock_log, "flat_sinks")
    if sinks < 1 or sinks != figure(arguments.flat_log, "flat_sinks"):
        fail(f"{arguments.clock_log} counts {sinks:.0f} clock sinks, the flat step "
             f"{figure(arguments.flat_log, 'flat_sinks'):.0f}")
    driven_max = figure(arguments.flat_log, "flat_arrival_max_ps")
    driven_min = figure(arguments.flat_log, "flat_arrival_min_ps")
    print(f"FIGURE clk_slew_ps {slew:.1f}")
    print(f"FIGURE flat_sinks {sinks:.0f}")
    print(f"FIGURE view_min_tree_rise_ps {view_min:.1f}")
    print(f"FIGURE flat_insertion_min_no_derate_ps {bare_min:.1f}")
    print(f"FIGURE flat_insertion_min_ps {derated_min:.1f}")
    print(f"FIGURE view_max_tree_rise_ps {view_max:.1f}")
    print(f"FIGURE flat_insertion_max_no_derate_ps {bare_max:.1f}")
    print(f"FIGURE flat_insertion_max_ps {derated_max:.1f}")
    print(f"FIGURE flat_arrival_min_ps {driven_min:.1f}")
    print(f"FIGURE flat_arrival_max_ps {driven_max:.1f}")
    print(f"FIGURE view_minus_flat_min_ps {view_min - derated_min:+.1f}")
    print(f"FIGURE view_minus_flat_max_ps {view_max - derated_max:+.1f}")
    for kind, written, timed in (("min", view_min, derated_min), ("max", view_max, derated_max)):
        if abs(written - timed) > arguments.tolerance:
            failures.append(f"{kind}_clock_tree_path {written:.1f} ps lies {written - timed:+.1f} ps from flat timing "
                            f"under the derates, over {arguments.tolerance:.1f}")
    for message in failures:
        print(f"FAIL {message}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
