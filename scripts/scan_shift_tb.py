#!/usr/bin/env python3
"""Scan shift testbench and checker"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_ports

CHAINS = 16
EXTRA_CYCLES = 64
PERIOD_NS = 10
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "lite_rst_n"}
CLOCKS = {"clk", "lite_clk"}


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            index, flops, inversions = (int(field) for field in line.split())
            chains[index] = (flops, inversions)
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(chains)}")
    return chains


def generate(options):
    chains = read_chains(os.path.join(options.dir, "chains.txt"))
    cycles = max(flops for flops, _ in chains.values()) + EXTRA_CYCLES

    # Draw one pseudo-random bit stream per chain
    streams = [random.Random(1000 + index) for index in range(CHAINS)]
    words = [sum(streams[index].getrandbits(1) << index for index in range(CHAINS)) for _ in range(cycles)]
    pattern_path = os.path.abspath(os.path.join(options.dir, "pattern.hex"))
    with open(pattern_path, "w") as handle:
        handle.write("".join(f"{word:04x}\n" for word in words))

    # Tie every input low except the clocks, the scan inputs and the held controls
    ports = read_ports(options.netlist)
    names = {name for _, _, name in ports}
    missing = (HELD_HIGH | CLOCKS | {"scan_in", "scan_out"}) - names
    if missing:
        raise ValueError(f"{options.netlist} lacks ports {sorted(missing)}")
    declarations, connections = [], []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        elif name in HELD_HIGH:
            declarations.append(f"  logic {name} = 1'b1;")
        elif name != "scan_in":
            declarations.append(f"  logic {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    half = PERIOD_NS // 2
    trace_path = os.path.abspath(os.path.join(options.dir, "shift_trace.txt"))
    testbench = [
        "// Scan shift through every chain",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        f"  logic [{CHAINS - 1}:0] scan_in = '0;",
        f"  logic [{CHAINS - 1}:0] pattern [0:CYCLES-1];",
        *declarations,
        "  integer trace;",
        "",
        f"  zce_top dut ({', '.join(connections)});",
        "",
        f"  always #{half} clk = ~clk;",
        f"  always #{half} lite_clk = ~lite_clk;",
        "",
        "  // Drive after each falling edge and sample before each rising edge",
        "  initial begin",
        f"    $readmemh(\"{pattern_path}\", pattern);",
        f"    trace = $fopen(\"{trace_path}\", \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #1 scan_in = pattern[cycle];",
        f"      #{half - 2} $fwrite(trace, \"%0d %h %h\\n\", cycle, scan_in, scan_out);",
        f"      #{PERIOD_NS - half + 1};",
        "    end",
        "    $fclose(trace);",
        "    $display(\"shifted %0d cycles\", CYCLES);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(os.path.join(options.dir, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(testbench))
    print(f"Wrote scan_shift_tb.sv and pattern.hex: {cycles} cycles at {PERIOD_NS} ns", flush=True)
    return 0


def bit(text, index):
    """One bit of a hex word, None where the simulator printed x or z."""
    digit = text.rjust(CHAINS // 4, "0")[-1 - index // 4]
    return None if digit.lower() in "xz" else (int(digit, 16) >> (index % 4)) & 1


def check(options):
    chains = read_chains(os.path.join(options.dir, "chains.txt"))
    with open(os.path.join(options.dir, "pattern.hex")) as handle:
        words = [line.strip() for line in handle if line.strip()]
    observed = []
    with open(os.path.join(options.dir, "shift_trace.txt")) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != number:
                raise ValueError(f"shift_trace.txt line {number + 1} reads '{line.strip()}'")
            observed.append(fields[2])
    if len(observed) != len(words):
        raise ValueError(f"shift_trace.txt holds {len(observed)} of {len(words)} cycles")

    # Compare each chain output with its input, delayed by the chain and inverted per stage
    failures = 0
    for index in range(CHAINS):
        flops, inversions = chains[index]
        sent = [bit(word, index) for word in words]
        seen = [bit(word, index) for word in observed]
        expected = [sent[cycle - flops] ^ (inversions & 1) for cycle in range(flops, len(words))]
        wrong = [cycle for cycle, want in zip(range(flops, len(words)), expected) if seen[cycle] != want]
        checked = len(expected)
        if not wrong:
            print(f"chain {index:2d}: {flops} flops, {inversions} inversions, {checked} bits out as sent", flush=True)
            continue
        failures += 1

        # Look for the delay at which the input does come out
        lags = [lag for lag in range(len(words) - EXTRA_CYCLES // 2) for parity in (0, 1)
                if all(seen[cycle] == sent[cycle - lag] ^ parity for cycle in range(lag, len(words)))]
        found = f"the input appears after {lags[0]} cycles" if lags else "the input does not appear at any delay"
        print(f"chain {index:2d}: {flops} flops, {len(wrong)} of {checked} bits wrong from cycle {wrong[0]}; {found}",
              flush=True)
    return failures


def break_chains(options):
    """Swap the scan inputs of one flop in each of two chains."""
    positions = {}
    with open(options.order) as handle:
        for line in handle:
            index, position, name = line.split(None, 2)
            positions[(int(index), int(position))] = name.strip().replace("\\", "")
    victims = [positions[(2, 5)], positions[(9, 40)]]
    with open(options.netlist) as handle:
        text = handle.read()
    nets = []
    for name in victims:
        pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^()]*?)(\)\s*[,)])", re.S)
        match = pattern.search(text)
        if not match:
            raise ValueError(f"{name} has no SI connection in {options.netlist}")
        nets.append((match, pattern))
    first, second = nets[0][0].group(2), nets[1][0].group(2)
    text = nets[0][1].sub(lambda m: m.group(1) + second + m.group(3), text, count=1)
    text = nets[1][1].sub(lambda m: m.group(1) + first + m.group(3), text, count=1)
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"Swapped SI of {victims[0]} (chain 2) and {victims[1]} (chain 9) into {options.output}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate")
    command.add_argument("--dir", required=True)
    command.add_argument("--netlist", required=True)
    command = commands.add_parser("check")
    command.add_argument("--dir", required=True)
    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "generate":
        return generate(options)
    if options.command == "break":
        return break_chains(options)
    failures = check(options)
    print(f"{failures} of {CHAINS} chains failed" if failures else f"All {CHAINS} chains shift", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"scan shift: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
