"""The slice's timing view as the top's layout flow reads it, held to the slice budget."""

import argparse
import re

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shift_values(line, change):
    head, quoted, tail = line.partition('"')
    body, _, rest = tail.rpartition('"') if '"' in tail else (tail, "", "")
    if not quoted:
        return line
    body = NUMBER.sub(lambda match: f"{change(float(match.group())):.2f}", body)
    return f'{head}"{body}"{rest}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--insertion", type=float, nargs=3, required=True, metavar=("LEAST", "MEAN", "MOST"),
                        help="the budget's clock insertion at this corner, ps")
    parser.add_argument("--output-after", type=float, required=True,
                        help="earliest output change after the slice's mean clock, ps")
    parser.add_argument("--ideal-clock", action="store_true",
                        help="the view is of the placed slice, with no clock tree")
    parser.add_argument("--clock-pin-load", type=float, default=2.0,
                        help="load of the clk pin in place of the ideal clock's, fF")
    args = parser.parse_args()
    least, mean, most = args.insertion

    lines = open(args.source).read().split("\n")

    # A view of the placed slice has no clock tree: no insertion in its arcs, and the load of every
    # register on its clk pin.
    ideal = args.ideal_clock
    delay = mean if ideal else 0.0
    earliest = least + args.output_after

    out = []
    pin = None
    kind = None
    early = False
    table = None
    for line in lines:
        stripped = line.strip()
        found = re.match(r'pin\("?([^")]+)"?\)', stripped)
        if found:
            pin = found.group(1)
        if stripped.startswith("timing()"):
            kind, early, table = None, False, None
        found = re.match(r"timing_type : (\w+);", stripped)
        if found:
            kind = found.group(1)
        if stripped.startswith("sdf_cond"):
            early = True
        found = re.match(r"(\w+)\(\w*\) \{", stripped)
        if found:
            table = found.group(1)

        if pin == "clk" and ideal and re.match(r"(rise_|fall_)?capacitance( |_range)", stripped):
            indent = line[: len(line) - len(line.lstrip())]
            name = stripped.split()[0].split("(")[0]
            if name.endswith("_range"):
                line = f"{indent}{name} ({args.clock_pin_load:.4f}, {args.clock_pin_load:.4f});"
            else:
                line = f"{indent}{name} : {args.clock_pin_load:.4f};"
        elif "values(" in stripped or (stripped.startswith('"') and table):
            if kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
                if early:
                    line = shift_values(line, lambda value: min(value + delay, earliest))
                else:
                    line = shift_values(line, lambda value: value + delay)
            elif kind == "setup_rising" and table in ("rise_constraint", "fall_constraint"):
                line = shift_values(line, lambda value: value - delay)
            elif kind == "hold_rising" and table in ("rise_constraint", "fall_constraint"):
                line = shift_values(line, lambda value: max(value + delay, mean))
            elif kind == "min_clock_tree_path" and ideal:
                line = shift_values(line, lambda value: least)
            elif kind == "max_clock_tree_path" and ideal:
                line = shift_values(line, lambda value: most)
        out.append(line)

    with open(args.target, "w") as target:
        target.write("\n".join(out))


if __name__ == "__main__":
    main()
