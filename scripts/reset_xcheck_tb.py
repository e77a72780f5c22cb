#!/usr/bin/env python3
"""Reset X-check testbench and checker"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_ports

PERIOD_NS = 0.9416
RESET_CYCLES = 20
RUN_CYCLES = 20
CONTROL = re.compile(r"(valid|ready|tlast|credit|active)$|^irq$|^drain\d+_tuser$")
RESETS = ("rst_n", "lite_rst_n")
CLOCKS = ("clk", "lite_clk")


def generate(options):
    ports = read_ports(options.netlist)
    names = {name for _, _, name in ports}
    missing = (set(RESETS) | set(CLOCKS) | {"test_mode", "scan_en"}) - names
    if missing:
        raise ValueError(f"{options.netlist} lacks ports {sorted(missing)}")

    # Hold every input low except the clocks and the resets
    declarations, connections, reports = [], [], []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
            reports.append(f"    $display(\"OUT {name} %b\", {name});")
        elif name not in CLOCKS + RESETS:
            declarations.append(f"  logic {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    half = PERIOD_NS / 2
    testbench = [
        "// Reset X-check",
        "`timescale 1ns/100fs",
        "module reset_xcheck_tb;",
        "  logic clk = 1'b0;",
        "  logic lite_clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic lite_rst_n = 1'b0;",
        *declarations,
        "",
        f"  zce_top dut ({', '.join(connections)});",
        "",
        "  // Toggle lite_clk on every other clk rising edge, in the same time step",
        "  initial begin",
        f"    #{half:.4f};",
        "    forever begin",
        "      clk = 1'b1;",
        "      lite_clk = ~lite_clk;",
        f"      #{half:.4f} clk = 1'b0;",
        f"      #{half:.4f};",
        "    end",
        "  end",
        "",
        "  // Reset, release at a falling edge and run on",
        "  initial begin",
        "`ifdef XCHECK_FLOAT_LITE_RESET",
        "    lite_rst_n = 1'bz;",
        "`endif",
        f"    repeat ({RESET_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        "`ifndef XCHECK_FLOAT_LITE_RESET",
        "    lite_rst_n = 1'b1;",
        "`endif",
        "    $display(\"released reset at %.3f ns\", $realtime);",
        f"    repeat ({RUN_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        "    $display(\"checked outputs at %.3f ns\", $realtime);",
        *reports,
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(os.path.join(options.dir, "reset_xcheck_tb.sv"), "w") as handle:
        handle.write("\n".join(testbench))
    controls = sum(1 for direction, _, name in ports if direction == "output" and CONTROL.search(name))
    print(f"Wrote reset_xcheck_tb.sv: {RESET_CYCLES} reset and {RUN_CYCLES} run cycles at {PERIOD_NS} ns, "
          f"{controls} control outputs", flush=True)
    return 0


def check(options):
    ports = read_ports(options.netlist)
    outputs = {name: width for direction, width, name in ports if direction == "output"}
    values = {}
    with open(options.log) as handle:
        for line in handle:
            if line.startswith("OUT "):
                fields = line.split()
                if len(fields) != 3 or fields[1] not in outputs or len(fields[2]) != outputs[fields[1]]:
                    raise ValueError(f"cannot read '{line.strip()}'")
                values[fields[1]] = fields[2]
    missing = sorted(set(outputs) - set(values))
    if missing:
        raise ValueError(f"the simulation reported no value for {', '.join(missing)}")

    # List the unknown bits of each output
    unknown, controls = [], 0
    for name, value in values.items():
        bad = [len(value) - 1 - k for k, digit in enumerate(value) if digit not in "01"]
        if CONTROL.search(name):
            controls += 1
            if bad:
                unknown.append(name)
                print(f"X  {name}: {len(bad)} of {len(value)} bits unknown ({value})", flush=True)
        elif bad:
            print(f"-  {name}: {len(bad)} of {len(value)} bits unknown, data output not checked", flush=True)
    if unknown:
        print(f"{len(unknown)} of {controls} control outputs unknown after reset", flush=True)
        return 1
    print(f"All {controls} control outputs known after reset", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate")
    command.add_argument("--dir", required=True)
    command.add_argument("--netlist", required=True)
    command = commands.add_parser("check")
    command.add_argument("--netlist", required=True)
    command.add_argument("--log", required=True)
    options = parser.parse_args()
    return generate(options) if options.command == "generate" else check(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"reset xcheck: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
