#!/usr/bin/env python3
"""Turns the synthesized trailing-zero logic of each lane into cell lists for the slice ECO.

Each lane's netlist (one module, cells with named pins) becomes a Tcl dictionary: lane number to a
list of cells, each {name master {pin connection ...}}. A connection is port:NAME[BIT] for a port of
the logic, which the ECO joins to the routed slice, or net:NAME for a net of its own. Flops keep the
register names of the patched RTL under their lane, so that the ECO netlist can be compared with it.
"""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"delta: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_name(name):
    """Escaped brackets, as the routed slice names its registers, and escaped again for the Tcl list."""
    return name.replace("[", "\\\\[").replace("]", "\\\\]")


def lane_cells(path, lane):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["trim_delta"]:
        fail(f"{path}: expected the one module trim_delta, found {modules}")
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path}: an assign statement has no cell to place")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        ports[name] = (direction, int(high) if high else None)
    wires = {name for _, _, name in WIRE.findall(text)}
    body = text[text.index(");") + 2:]
    cells = []
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        name = name.lstrip("\\")
        connections = []
        for pin, signal in PIN.findall(pins):
            if not signal:
                continue
            if re.fullmatch(r"1'b[01]", signal):
                fail(f"{path}: {name}/{pin} is tied to {signal}")
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", signal)
            if not match:
                fail(f"{path}: connection {signal} of {name}/{pin} not read")
            base, bit = match.groups()
            if base in ports:
                connections += [pin, f"port:{signal}"]
            elif base in wires:
                connections += [pin, f"net:trim{lane}{signal.replace('[', '_').replace(']', '')}"]
            else:
                fail(f"{path}: {signal} on {name}/{pin} is neither a port nor a wire")
        if name.startswith("u_trim."):
            full = f"u_lane{lane}.{name}"
        else:
            full = f"u_lane{lane}.u_trim.eco{name.strip('_')}"
        cells.append((tcl_name(full), master, connections))
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs=4, help="lane 0 to 3 netlists")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    lines = ["# Written by flow/trim/delta.py from the synthesized trailing-zero logic; do not edit", "set trim_delta {"]
    for lane, path in enumerate(options.netlists):
        cells = lane_cells(path, lane)
        flops = sum(1 for _, master, _ in cells if master.startswith("DFF"))
        print(f"lane {lane}: {len(cells)} cells, {flops} flops")
        lines.append(f"    {lane} {{")
        for name, master, connections in cells:
            lines.append(f"        {{{name} {master} {{{' '.join(connections)}}}}}")
        lines.append("    }")
    lines.append("}")
    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
