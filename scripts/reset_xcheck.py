#!/usr/bin/env python3
"""Applies both resets to the top in a four-state simulation and checks that no control output stays unknown."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (CheckError, figure, kit_models, macro_models, masters_used, module_ports,  # noqa: E402
                        port_connections, run_simulator, threshold_aliases)

TOP_OUTPUTS = ("lvl_ready", "rate_valid", "apb_pready", "apb_pslverr")
SLICE_OUTPUTS = ("lvl_ready", "blk_valid", "idle")
SLICES = ("u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se")
INPUTS = {"rate_ready": "1'b1", "scan_en": "1'b0"}

# 1.188 GHz and 100 MHz, in ps
CLK_HALF_PS = 421
PCLK_HALF_PS = 5000

# Both resets are held for ten pclk cycles. Outputs are judged from the fifth on, which leaves the
# synchronisers and the registered reset tree some 60 clk cycles to reach every register, and then for
# 200 clk cycles after release.
ASSERT_PS = 100_000
JUDGE_FROM_PS = 50_000
AFTER_PS = 200 * 2 * CLK_HALF_PS

HARNESS = """`timescale 1ps / 1ps

module reset_xcheck_tb;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
{wires}

    always #{clk_half} clk = ~clk;
    always #{pclk_half} pclk = ~pclk;

    rate_est dut (
{connections}
    );

    int trace;

    initial begin
        trace = $fopen("{trace}", "w");
        #{assert_ps};
        @(negedge pclk) presetn = 1'b1;
        @(negedge clk) rst_n = 1'b1;
        #{after_ps};
        $fclose(trace);
        $finish;
    end

    always @(negedge clk) begin
        $fwrite(trace, "%0t %b %b {formats}\\n", $time, rst_n, presetn, {signals});
    end

endmodule
"""


def design_files(design, root):
    files = json.loads(Path(design).read_text())["files"]
    paths = [Path(root) / name for name in files]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError(f"RTL file not found: {missing[0]}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--netlist", help="top netlist, with the slices as instances")
    parser.add_argument("--slice-netlist", help="slice netlist")
    parser.add_argument("--design", default="designs/rate_est.json")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the RTL file FILE")
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    failures = []
    try:
        build = Path(arguments.build)
        build.mkdir(parents=True, exist_ok=True)
        root = Path(__file__).resolve().parent.parent
        figure("view", arguments.view)

        # sources
        if arguments.view == "rtl":
            sources = design_files(arguments.design, root)
            for swap in arguments.swap:
                original, _, other = swap.partition("=")
                if (root / original) not in sources or not Path(other).is_file():
                    raise CheckError(f"cannot swap {original} for {other}")
                sources[sources.index(root / original)] = Path(other)
                figure("swapped", f"{original}={other}")
            top_source = next((path for path in sources if path.name == "rate_est.sv"), None)
            if top_source is None:
                raise CheckError(f"{arguments.design} lists no rate_est.sv")
            models = sorted((root / "rtl" / "macros").glob("*.sv"))
            files = models + sources
        else:
            if not arguments.netlist or not arguments.slice_netlist:
                raise CheckError("a netlist run needs --netlist and --slice-netlist")
            netlists = [Path(arguments.netlist), Path(arguments.slice_netlist)]
            for path in netlists:
                if not path.is_file():
                    raise CheckError(f"netlist not found: {path}")
            top_source = netlists[0]
            figure("netlist", netlists[0])
            figure("slice_netlist", netlists[1])
            cells = kit_models()
            aliases = threshold_aliases(masters_used(netlists), cells, build / "threshold_cells.v")
            files = cells + [aliases] + macro_models(root) + netlists

        # what is watched, in trace order
        ports = module_ports(top_source, "rate_est")
        widths = {name: width for _, name, width in ports}
        watched = []
        for name in TOP_OUTPUTS:
            if name not in widths:
                raise CheckError(f"rate_est has no port {name}")
            watched.append((name, f"dut.{name}", widths[name]))
        slice_widths = {"lvl_ready": 4, "blk_valid": 4, "idle": 1}
        for instance in SLICES:
            for name in SLICE_OUTPUTS:
                watched.append((f"{instance}.{name}", f"dut.{instance}.{name}", slice_widths[name]))

        # harness
        values = {"clk": "clk", "pclk": "pclk", "rst_n": "rst_n", "presetn": "presetn"}
        values.update({name: value for name, value in INPUTS.items() if name in widths})
        wires = []
        for direction, name, width in ports:
            if direction == "output":
                wires.append(f"    wire [{width - 1}:0] {name};")
                values[name] = name
        trace = (build / "trace.txt").resolve()
        trace.unlink(missing_ok=True)
        harness = build / "reset_xcheck_tb.sv"
        harness.write_text(HARNESS.format(
            wires="\n".join(wires), clk_half=CLK_HALF_PS, pclk_half=PCLK_HALF_PS,
            connections=port_connections(ports, values), trace=trace, assert_ps=ASSERT_PS, after_ps=AFTER_PS,
            formats=" ".join("%b" for _ in watched), signals=", ".join(path for _, path, _ in watched)))
        run_simulator(arguments.simulator, files + [harness], "reset_xcheck_tb", build, arguments.timeout,
                      "simulation.log")

        # trace: time, both resets, then each watched output
        lines = trace.read_text().splitlines() if trace.is_file() else []
        if not lines:
            raise CheckError(f"the simulation wrote no trace to {trace}")
        pattern = re.compile(r"(\d+) ([01]) ([01]) " + " ".join(rf"([01xXzZ]{{{width}}})" for _, _, width in watched))
        known_from = {name: None for name, _, _ in watched}
        unknown = {name: 0 for name, _, _ in watched}
        judged = 0
        released = False
        for number, line in enumerate(lines):
            match = pattern.fullmatch(line.strip())
            if not match:
                raise CheckError(f"trace line {number + 1} unparsed: {line[:80]}")
            time = int(match.group(1))
            released |= match.group(2) == "1" and match.group(3) == "1"
            values_now = match.groups()[3:]
            for (name, _, _), value in zip(watched, values_now):
                is_known = re.fullmatch(r"[01]+", value) is not None
                if is_known and known_from[name] is None:
                    known_from[name] = time
                if not is_known:
                    known_from[name] = None
                    if time >= JUDGE_FROM_PS:
                        unknown[name] += 1
            if time >= JUDGE_FROM_PS:
                judged += 1
        if not released:
            raise CheckError("the trace ends before both resets were released")
        if judged < 100:
            raise CheckError(f"only {judged} samples after {JUDGE_FROM_PS} ps")

        figure("samples_judged", judged)
        for name, _, _ in watched:
            first = known_from[name]
            figure(f"{name}_known_from_ps", first if first is not None else "never")
            figure(f"{name}_unknown_samples", unknown[name])
            if unknown[name]:
                failures.append(f"{name} is unknown in {unknown[name]} of {judged} samples after reset")
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
