#!/usr/bin/env python3
"""Drain latency probes and verdict"""

import argparse
import re
import sys

BANKS = 16
DRAINS = 2
LIMIT = 8
TOP = "latency_bench.bench.dut"
INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+\\(\S+)\s*\(")

# Drain registers that the bench samples, with their widths
PROBES = [("issued", "tag_valid", 1), ("bank", "issue_bank", 4), ("slot", "issue_slot", 4),
          ("index", "issue_index", 8)]


def probe_list():
    return [(port, name, register, width) for port in range(DRAINS) for name, register, width in PROBES]


def rtl_probes():
    lines = []
    for port, name, register, width in probe_list():
        if register == "tag_valid":
            lines.append(f"  assign {name}[{port}] = {TOP}.gen_drain[{port}].u_drain.tag_valid[1];")
        else:
            lines.append(f"  assign {name}[{width * port} +: {width}] = {TOP}.gen_drain[{port}].u_drain.{register};")
    return lines


def netlist_flops(netlist):
    """Master of each escaped instance whose name starts with gen_drain."""
    flops = {}
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE_PATTERN.match(line)
            if match and match.group(2).startswith("gen_drain["):
                flops[match.group(2)] = match.group(1)
    return flops


def find_flop(flops, port, register, bit):
    # Synthesis keeps the register name and appends the flop type after a $,
    # and the unpacked tag_valid[1:5] becomes tag_valid[0][1] to [0][5]
    base = re.escape(f"gen_drain[{port}].u_drain.{register}")
    if register == "tag_valid":
        pattern = re.compile(base + r"(\[0\])?\[1\](\$\S*)?$")
    else:
        pattern = re.compile(base + re.escape(f"[{bit}]") + r"(\$\S*)?$")
    found = [name for name in flops if pattern.match(name)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} flops match drain {port} {register}[{bit}]: {found[:4]}")
    name = found[0]
    master = flops[name]
    if re.match(r"^(DFFHQN|SDFH)\w+_ASAP7_75t_\w+$", master):
        return f"~{TOP}.\\{name} .QN"
    if re.match(r"^DFFHQx\w+_ASAP7_75t_\w+$", master):
        return f"{TOP}.\\{name} .Q"
    raise ValueError(f"{name} is a {master}, which is not a rising-edge flop")


def netlist_probes(netlist):
    flops = netlist_flops(netlist)
    lines = []
    for port, name, register, width in probe_list():
        for bit in range(width):
            lines.append(f"  assign {name}[{width * port + bit}] = {find_flop(flops, port, register, bit)};")
    return lines


def write_probes(options):
    if options.netlist:
        lines = netlist_probes(options.netlist)
        source = options.netlist
    else:
        lines = rtl_probes()
        source = "the RTL"
    module = [
        f"// Drain probes of {source}",
        "module latency_probes (",
        "  output logic [1:0]  issued,",
        "  output logic [7:0]  bank,",
        "  output logic [7:0]  slot,",
        "  output logic [15:0] index",
        ");",
        *lines,
        "endmodule",
        "",
    ]
    with open(options.output, "w") as handle:
        handle.write("\n".join(module))
    print(f"Wrote {len(lines)} probes of {source} to {options.output}", flush=True)
    return 0


def ranges(numbers):
    """Bank numbers as 0-4, 6, 8-15."""
    parts = []
    for number in sorted(numbers):
        if parts and number == parts[-1][1] + 1:
            parts[-1][1] = number
        else:
            parts.append([number, number])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in parts)


def judge(options):
    label = options.label
    banks = {}
    totals = None
    bench_failures = []
    errors = []
    last = ""
    with open(options.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"^latency_monitor bank (\d+) reads (\d+) timed (\d+) wrong (\d+) low (-?\d+) high (-?\d+)$",
                             line)
            if match:
                bank, reads, timed, wrong, low, high = (int(field) for field in match.groups())
                banks[bank] = {"reads": reads, "timed": timed, "wrong": wrong, "low": low, "high": high}
            match = re.match(r"^latency_monitor unpaired (\d+) unreturned (\d+) test_cycles (\d+) cycles (\d+)$", line)
            if match:
                totals = dict(zip(("unpaired", "unreturned", "test_cycles", "cycles"),
                                  (int(field) for field in match.groups())))
            if line.startswith("BENCH FAIL"):
                bench_failures.append(line)
            if line.startswith("%Error") or "Assertion failed" in line:
                errors.append(line)
            if line.startswith("FIGURE"):
                print(f"    {line}")
            if line and not line.startswith("- ") and not line.startswith("latency_monitor"):
                last = line

    failures = []
    figures = {}
    for bank in range(BANKS):
        entry = banks.get(bank)
        if entry is None:
            print(f"bank {bank} latency none ({label})")
            failures.append(f"bank {bank} has no report from the monitor")
            continue
        if entry["timed"] == 0:
            print(f"bank {bank} latency none ({label})")
            if entry["reads"] == 0:
                failures.append(f"bank {bank} was never measured, because no read of it reached a drain port")
            elif entry["wrong"] == entry["reads"]:
                failures.append(f"bank {bank} was never measured, because all {entry['reads']} of its beats "
                                f"reached a drain port with wrong data")
            else:
                failures.append(f"bank {bank} was never measured, because it was not read while a block drained alone")
            continue
        low, high = entry["low"], entry["high"]
        figures[bank] = high
        shown = f"{low}" if low == high else f"{low} to {high}"
        print(f"bank {bank} latency {shown} ({label}, {entry['timed']} reads)")
        if entry["wrong"] > 0:
            failures.append(f"bank {bank} returned {entry['wrong']} of {entry['reads']} beats with wrong data")
        if low != high:
            failures.append(f"bank {bank} latency varies from {low} to {high} cycles")
        if high > LIMIT:
            failures.append(f"bank {bank} latency {high} is over {LIMIT} cycles")

    # Compare the banks
    values = sorted(set(figures.values()))
    if len(values) > 1:
        groups = []
        for value in values:
            members = [b for b in figures if figures[b] == value]
            groups.append(f"{value} in bank{'s' if len(members) > 1 else ''} {ranges(members)}")
        failures.append(f"the banks differ, with latency {' and '.join(groups)}")

    if totals is None:
        failures.append("the monitor printed no totals, so the run did not finish")
    else:
        if totals["unpaired"]:
            failures.append(f"{totals['unpaired']} data beats at the drain ports followed no read")
        if totals["unreturned"]:
            failures.append(f"{totals['unreturned']} reads never reached a drain port")
        if totals["test_cycles"]:
            failures.append(f"test_mode, scan_en or scan_in was not held at 0 in {totals['test_cycles']} cycles")
    if errors:
        failures.append(f"the simulator reported {len(errors)} errors, first: {errors[0]}")
    if bench_failures or last != "BENCH PASS":
        first = bench_failures[0] if bench_failures else f"it ended with '{last}'"
        failures.append(f"the bench latency run did not pass, {first}")

    for failure in failures:
        print(f"FAIL {failure} ({label})", flush=True)
    if not failures:
        print(f"latency {values[0]} cycles in all {BANKS} banks ({label}, "
              f"{totals['cycles']} cycles simulated)", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("probes")
    command.add_argument("--netlist")
    command.add_argument("--output", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--log", required=True)
    command.add_argument("--label", required=True)
    options = parser.parse_args()
    if options.command == "probes":
        return write_probes(options)
    return judge(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL drain latency: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
