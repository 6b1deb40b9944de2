#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist in the simulator and measures each chain."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MACRO_MODELS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46")
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
VERIFY_CYCLES = 64
HALF_PERIOD_NS = 5


class CheckError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def module_text(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} defines no module {module}")
    return match.group(1)


def module_ports(path, module):
    """Ports of a module in file order, as (direction, name, width), from ANSI or plain headers."""
    body = module_text(path, module)
    ports = []
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                             r"((?:\\\S+|[A-Za-z_]\w*)(?:\s*,\s*(?:\\\S+|[A-Za-z_]\w*)(?=\s*[,;)]))*)")
    for match in declaration.finditer(body):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        if high is not None and int(low) != 0:
            raise CheckError(f"{module}: port bus [{high}:{low}] does not end at 0")
        for name in re.split(r"\s*,\s*", names.strip()):
            if name in ("input", "output", "inout"):
                continue
            ports.append((direction, name, width))
    if not ports:
        raise CheckError(f"no ports read from {module} in {path}")
    return ports


def count_masters(path, pattern):
    regex = re.compile(rf"^\s*({pattern})\s+\S+\s*\(", re.M)
    return len(regex.findall(Path(path).read_text()))


def masters_used(paths):
    used = set()
    regex = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)
    for path in paths:
        used.update(regex.findall(Path(path).read_text()))
    return used


def kit_models():
    folder = Path(os.environ.get("FLOW_HOME", "")) / KIT_MODELS
    files = [folder / name for name in KIT_MODEL_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"cell models not found: {missing[0]} (is FLOW_HOME set?)")
    return files


def threshold_aliases(used, model_files, target):
    """The kit models RVT only, so each LVT and SLVT cell in use becomes a wrapper around its RVT twin."""
    headers = {}
    for path in model_files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, order, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            headers[name] = [(directions.get(port.strip()), port.strip()) for port in (order or "").split(",") if port.strip()]
    lines = []
    for cell in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin == cell:
            if cell not in headers:
                raise CheckError(f"no model for {cell}")
            continue
        if twin not in headers:
            raise CheckError(f"no model for {cell} or its twin {twin}")
        ports = headers[twin]
        if any(direction is None for direction, _ in ports):
            raise CheckError(f"cannot read the ports of {twin}")
        lines.append(f"module {cell} ({', '.join(f'{direction} {port}' for direction, port in ports)});")
        lines.append(f"    {twin} twin ({', '.join(f'.{port}({port})' for _, port in ports)});")
        lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return target


def macro_models(root):
    files = [Path(root) / "rtl" / "macros" / f"{name}.sv" for name in MACRO_MODELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"macro model not found: {missing[0]}")
    return files


def port_connections(ports, values):
    """Named connections for a testbench instance; values maps a port to an expression, inputs default to 0."""
    lines = []
    for direction, name, width in ports:
        if name in values:
            expression = values[name]
        elif direction == "input":
            expression = f"{width}'d0"
        else:
            expression = ""
        lines.append(f"        .{name}({expression})")
    return ",\n".join(lines)


def run_simulator(command, files, top, folder, timeout, log_name):
    listing = (Path(folder) / f"{top}.f").resolve()
    listing.write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    words = [word.replace("{files}", str(listing)).replace("{top}", top) for word in shlex.split(command)]
    log = (Path(folder) / log_name).resolve()
    try:
        with open(log, "w") as output:
            result = subprocess.run(words, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"simulator not found: {words[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"simulation exited with {result.returncode}, see {log}\n{tail}")
    return log


HARNESS = """`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = {chains};
    localparam int LIMIT = {limit};
    localparam int VERIFY = {verify};

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire [CHAINS-1:0] scan_out;

    always #{half} clock = ~clock;

    {top} dut (
{connections}
    );

    // xorshift pattern, one stream per chain
    logic [31:0] state [CHAINS];
    int known [CHAINS];
    int trace;
    bit done;

    initial begin
        trace = $fopen("{trace}", "w");
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
            known[chain] = 0;
        end
        for (int cycle = 0; cycle < LIMIT; cycle++) begin
            @(negedge clock);
            done = 1'b1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!$isunknown(scan_out[chain])) known[chain]++;
                if (known[chain] < VERIFY) done = 1'b0;
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
            end
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = state[chain][7];
            $fwrite(trace, "%0d %b %b\\n", cycle, scan_in, scan_out);
            if (done) break;
        end
        $fclose(trace);
        $finish;
    end

endmodule
"""


def read_trace(path, chains):
    applied = [[] for _ in range(chains)]
    seen = [[] for _ in range(chains)]
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines:
        raise CheckError(f"the simulation wrote no trace to {path}")
    for number, line in enumerate(lines):
        match = re.fullmatch(rf"(\d+) ([01]{{{chains}}}) ([01xXzZ]{{{chains}}})", line.strip())
        if not match or int(match.group(1)) != number:
            raise CheckError(f"trace line {number + 1} unparsed: {line[:80]}")
        for chain in range(chains):
            applied[chain].append(int(match.group(2)[chains - 1 - chain]))
            seen[chain].append(match.group(3)[chains - 1 - chain].lower())
    return applied, seen


def measure(applied, seen):
    """Length, polarity and mismatch count of one chain: the first known output comes after as many shifts as
    the chain is long, and from then on the output repeats the input of that many cycles before."""
    first = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
    if first is None:
        return None, None, 0, 0
    checked = seen[first:]
    polarity = int(checked[0]) ^ applied[0]
    mismatches = sum(1 for offset, value in enumerate(checked) if value not in "01"
                     or int(value) != applied[offset] ^ polarity)
    return first, polarity, mismatches, len(checked)


def read_chain_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"no chain lengths in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("rate_slice", "rate_est"), required=True)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--slice-netlist", help="stitched slice netlist, for the top")
    parser.add_argument("--slice-chains", help="the slice's chain report, lengths to expect")
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    failures = []
    try:
        build = Path(arguments.build)
        build.mkdir(parents=True, exist_ok=True)
        root = Path(__file__).resolve().parent.parent
        netlists = [Path(arguments.netlist)]
        if arguments.level == "rate_est":
            if not arguments.slice_netlist:
                raise CheckError("the top needs --slice-netlist")
            netlists.append(Path(arguments.slice_netlist))
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"netlist not found: {path}")

        # ports and the size of the chains
        ports = module_ports(netlists[0], arguments.level)
        names = {name: width for _, name, width in ports}
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in names:
                raise CheckError(f"{arguments.level} has no port {port}")
        chains = names["scan_in"]
        if names["scan_out"] != chains:
            raise CheckError(f"{chains} scan inputs but {names['scan_out']} scan outputs")
        own_flops = count_masters(netlists[0], r"SDFH\w+")
        slice_flops = count_masters(netlists[1], r"SDFH\w+") if len(netlists) > 1 else 0
        slice_copies = count_masters(netlists[0], "rate_slice") if len(netlists) > 1 else 0
        figure("level", arguments.level)
        figure("netlist", netlists[0])
        figure("chains", chains)
        figure("scan_flops_own", own_flops)
        if slice_copies:
            figure("slice_copies", slice_copies)
            figure("scan_flops_per_slice", slice_flops)

        # harness and files
        values = {name: "clock" for name in CLOCKS if name in names}
        values.update({name: "1'b1" for name in RESETS if name in names})
        values.update({"scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"})
        limit = own_flops + slice_copies * slice_flops + VERIFY_CYCLES + 8
        trace = (build / "trace.txt").resolve()
        trace.unlink(missing_ok=True)
        harness = build / "scan_shift_tb.sv"
        harness.write_text(HARNESS.format(chains=chains, limit=limit, verify=VERIFY_CYCLES, half=HALF_PERIOD_NS,
                                          top=arguments.level, connections=port_connections(ports, values),
                                          trace=trace))
        models = kit_models()
        aliases = threshold_aliases(masters_used(netlists), models, build / "threshold_cells.v")
        files = models + [aliases] + macro_models(root) + netlists + [harness]
        run_simulator(arguments.simulator, files, "scan_shift_tb", build, arguments.timeout, "simulation.log")

        # each chain's length and polarity
        applied, seen = read_trace(trace, chains)
        lengths = {}
        for chain in range(chains):
            length, polarity, mismatches, checked = measure(applied[chain], seen[chain])
            if length is None:
                failures.append(f"chain {chain}: scan_out stays unknown for {len(seen[chain])} shifts")
                figure(f"chain_{chain}_length", "none")
                continue
            lengths[chain] = length
            figure(f"chain_{chain}_length", length)
            figure(f"chain_{chain}_polarity", "inverted" if polarity else "same")
            if polarity:
                failures.append(f"chain {chain}: scan_out shows scan_in inverted")
            if mismatches or checked < VERIFY_CYCLES:
                failures.append(f"chain {chain}: {mismatches} of {checked} shifted bits differ from the pattern")

        # lengths against the flops and the slice's own chains
        if len(lengths) == chains:
            own_chains = chains if arguments.level == "rate_slice" else chains - 8 * slice_copies
            if own_chains < 0:
                raise CheckError(f"{chains} chains for {slice_copies} slices of 8")
            own_total = sum(lengths[chain] for chain in range(own_chains))
            figure("chained_flops_own", own_total)
            figure("chain_length_min", min(lengths.values()))
            figure("chain_length_max", max(lengths.values()))
            if own_total != own_flops:
                failures.append(f"the level's own chains hold {own_total} flops of {own_flops}")
            expected = read_chain_report(arguments.slice_chains) if arguments.slice_chains else {}
            if arguments.level == "rate_slice":
                for chain, length in expected.items():
                    if lengths.get(chain) != length:
                        failures.append(f"chain {chain}: {lengths.get(chain)} flops, the chain report has {length}")
            for copy in range(slice_copies):
                through = [lengths[own_chains + 8 * copy + chain] for chain in range(8)]
                if sum(through) != slice_flops:
                    failures.append(f"slice {copy}: its chains hold {sum(through)} flops of {slice_flops}")
                for chain, length in expected.items():
                    if through[chain] != length:
                        failures.append(f"chain {own_chains + 8 * copy + chain}: {through[chain]} flops, "
                                        f"slice chain {chain} has {length}")
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
