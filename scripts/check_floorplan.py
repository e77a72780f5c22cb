#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys

TARGET_UTILIZATION = 0.52
TARGET_ASPECT = 1.6
SCAN_CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
BANK_CHANNEL_UM = 4.0
ROW_SPARE_UM = 1.0
MIN_HALO_UM = 2.0
NORTH_EDGE_UM = 0.5
PIN_CLEARANCE_UM = 5.0

SOUTH_GROUPS = (
    [f"rtn{k}_{name}" for k in range(4) for name in ("valid", "slot", "index", "error", "data", "credit")]
    + ["app_tvalid", "app_tdata", "app_tlast", "app_tready"]
    + ["desc_tvalid", "desc_tdata", "desc_tlast", "desc_tready"]
    + ["rdreq_valid", "rdreq_data", "rdreq_active", "rdreq_ready"]
    + [f"drain{k}_{name}" for k in range(2) for name in ("tvalid", "tdata", "tlast", "tuser", "tready")]
)
WEST_GROUPS = [
    "clk", "lite_clk", "rst_n", "lite_rst_n", "test_mode", "scan_en", "scan_in", "scan_out", "irq",
    "s_axil_awvalid", "s_axil_awready", "s_axil_awaddr", "s_axil_wvalid", "s_axil_wready",
    "s_axil_wdata", "s_axil_wstrb", "s_axil_bvalid", "s_axil_bready", "s_axil_bresp",
    "s_axil_arvalid", "s_axil_arready", "s_axil_araddr", "s_axil_rvalid", "s_axil_rready",
    "s_axil_rdata", "s_axil_rresp",
]
BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB)")


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1

    def run(self, name, function, *args):
        try:
            passed, detail = function(*args)
        except Exception as error:
            passed, detail = False, f"could not be checked ({type(error).__name__}: {error})"
        self.report(name, passed, detail)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def port_order(block, groups):
    bits = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        bits.setdefault(base, []).append((index, bterm))
    order = []
    for group in groups:
        if group not in bits:
            raise KeyError(f"port {group} is missing")
        order.extend(bterm for _, bterm in sorted(bits[group], key=lambda bit: bit[0]))
    return order


def pin_box(block, bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        raise RuntimeError(f"{bterm.getName()} has {len(boxes)} pin shapes")
    return boxes[0].getTechLayer().getName(), box_um(block, boxes[0])


def check_settings(settings):
    wanted = {
        "start_utilization": str(TARGET_UTILIZATION),
        "core_aspect": str(TARGET_ASPECT),
        "scan_chains": str(SCAN_CHAINS),
        "signal_layers": f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        "bank_channel": str(BANK_CHANNEL_UM),
    }
    wrong = [f"{key} is {settings.get(key)}, wants {value}" for key, value in wanted.items()
             if settings.get(key) != value]
    halo = float(settings["macro_halo"])
    if halo < MIN_HALO_UM:
        wrong.append(f"macro_halo is {halo}")
    return not wrong, "; ".join(wrong) or "utilization, aspect, halo, layers and chain count as targeted"


def check_utilization(floorplan):
    core = box_um(floorplan, floorplan.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if is_tap(master):
            continue
        used += microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
    utilization = used / core_area
    passed = abs(utilization - TARGET_UTILIZATION) <= 0.01
    return passed, f"{100 * utilization:.2f}% at the floorplan (cells and macros over {core_area:.0f} um2)"


def check_aspect(block):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    passed = width > height and abs(aspect - TARGET_ASPECT) <= 0.02 * TARGET_ASPECT
    return passed, f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1 with the long edge south"


def macro_sets(block):
    banks, others = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        if master.getName() == "fakeram_256x128":
            match = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
            if not match:
                raise RuntimeError(f"no bank index in {name}")
            banks[int(match.group(1))] = inst
        else:
            others[name] = inst
    if sorted(banks) != list(range(16)) or len(others) != 4:
        raise RuntimeError(f"found banks {sorted(banks)} and {len(others)} other macros")
    return banks, others


def check_keepouts(block, halo, legal):
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = [(m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo) for m in macros]
    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    unguarded = [zone for zone in zones
                 if not any(b[0] <= zone[0] + 1e-3 and b[1] <= zone[1] + 1e-3
                            and b[2] >= zone[2] - 1e-3 and b[3] >= zone[3] - 1e-3 for b in hard)]
    if unguarded:
        return False, f"{len(unguarded)} of {len(macros)} macro keep-outs have no hard placement blockage over them"
    if not legal:
        # Global placement may still overlap the blockages, which legalization then clears
        return True, (f"hard placement blockages cover the {halo} um keep-outs of {len(macros)} macros; "
                      "cells are held to them after legalization, not on this globally placed database")
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = box_um(block, inst.getBBox())
        if any(overlaps(cell, zone) for zone in zones):
            intruders.append(inst.getName())
    detail = f"{len(intruders)} cells inside the {halo} um keep-outs of {len(macros)} macros"
    if intruders:
        detail += f" (first {intruders[0]})"
    return not intruders, detail


def check_banks(block):
    banks, _ = macro_sets(block)
    core = box_um(block, block.getCoreArea())
    boxes = {index: box_um(block, inst.getBBox()) for index, inst in banks.items()}
    problems = []
    for index, inst in banks.items():
        wanted = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != wanted:
            problems.append(f"bank {index} is {inst.getOrient()}, wants {wanted}")
    channels = []
    for pair in range(8):
        even, odd = boxes[2 * pair], boxes[2 * pair + 1]
        channel = odd[0] - even[2]
        channels.append(channel)
        if channel < BANK_CHANNEL_UM - 0.01 or abs(odd[1] - even[1]) > 0.01:
            problems.append(f"pair {pair} has a channel of {channel:.2f} um")
    if max(channels) - min(channels) > 0.01:
        problems.append(f"channels differ, {min(channels):.2f} to {max(channels):.2f} um")
    row = [index for index, box in boxes.items() if core[3] - box[3] <= NORTH_EDGE_UM]
    below = sorted(set(range(16)) - set(row))
    pair_width = 2 * (boxes[0][2] - boxes[0][0]) + BANK_CHANNEL_UM
    spare = core[2] - max(box[2] for box in boxes.values())
    if not below and spare > ROW_SPARE_UM:
        problems.append(f"the row leaves {spare:.2f} um east of bank 15")
    if below and (below != [0, 1] or core[2] - core[0] >= 8 * pair_width):
        problems.append(f"banks {below} are off the north edge")
    if below and boxes[0][0] > boxes[2][0]:
        problems.append("pair 0 is not at the west end")
    row_x = [boxes[index][0] for index in sorted(row)]
    if row_x != sorted(row_x) or len(set(row_x)) != len(row_x):
        problems.append("banks in the row are out of index order")
    detail = "; ".join(problems) or (
        f"{len(row)} banks along the north edge in index order, pairs MY/R0 around "
        f"{min(channels):.2f} um channels, {spare:.2f} um left east" + (", pair 0 below the west end" if below else ""))
    return not problems, detail


def check_group(block):
    _, others = macro_sets(block)
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks_bottom = min(box_um(block, inst.getBBox())[1] for inst in macro_sets(block)[0].values())
    problems = []
    for name, inst in others.items():
        box = box_um(block, inst.getBBox())
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            problems.append(f"{name} is {orient}")
            continue
        if orient == "R0":
            front = (box[0] - PIN_CLEARANCE_UM, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + PIN_CLEARANCE_UM, box[3])
        if any(overlaps(front, other) for other in macros if other != box):
            problems.append(f"the pins of {name} face another macro")
        if box[3] > banks_bottom:
            problems.append(f"{name} is not below the bank row")
    detail = "; ".join(problems) or "zone tables and extent queue below the banks, pin edges facing logic"
    return not problems, detail


def check_pins(block, groups, side):
    die = box_um(block, block.getDieArea())
    order = port_order(block, groups)
    problems = []
    previous = None
    for bterm in order:
        layer, box = pin_box(block, bterm)
        if layer not in ("M4", "M5"):
            problems.append(f"{bterm.getName()} is on {layer}")
        if side == "south":
            on_edge, position = abs(box[1] - die[1]) < 0.001, (box[0] + box[2]) / 2
        else:
            on_edge, position = abs(box[0] - die[0]) < 0.001, (box[1] + box[3]) / 2
        if not on_edge:
            problems.append(f"{bterm.getName()} is off the {side} edge")
        if previous is not None and position <= previous:
            problems.append(f"{bterm.getName()} is out of order")
        previous = position
    detail = "; ".join(problems[:3]) or f"{len(order)} pins in order on the {side} edge"
    return not problems, detail


def check_port_count(block):
    total = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    planned = len(port_order(block, SOUTH_GROUPS)) + len(port_order(block, WEST_GROUPS))
    return total == planned == 1330, f"{planned} planned pins for {total} ports"


def check_layers(block, settings):
    low, high = settings["signal_layers"].split("-")
    allowed = {f"M{n}" for n in range(int(low[1:]), int(high[1:]) + 1)}
    stray = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes():
            if not shape.isVia() and shape.getTechLayer().getName() not in allowed:
                stray.add(shape.getTechLayer().getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layer, _ = pin_box(block, bterm)
        if layer not in allowed:
            stray.add(layer)
    passed = settings["signal_layers"] == "-".join(SIGNAL_LAYERS) and not stray
    return passed, f"signals on {settings['signal_layers']}" + (f", found {sorted(stray)}" if stray else "")


def next_stage(net):
    """Scan inputs and scan_out ports reached from a net, through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif BUFFER_PATTERN.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def trace_chains(block):
    chains = []
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"scan_in[{index}] is not connected")
        net, chain = bterm.getNet(), []
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                raise RuntimeError(f"chain {index} forks or stops after {len(chain)} flops")
            stage = stages[0]
            if isinstance(stage, odb.dbBTerm):
                if stage.getName() != f"scan_out[{index}]":
                    raise RuntimeError(f"chain {index} ends on {stage.getName()}")
                break
            if len(chain) > 1000000:
                raise RuntimeError(f"chain {index} loops")
            chain.append(stage)
            net = stage.findITerm("QN").getNet()
            if net is None:
                raise RuntimeError(f"{stage.getName()} has no scan output")
        chains.append(chain)
    return chains


def check_scan(block):
    chains = trace_chains(block)
    problems = []
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = [inst.getName() for chain in chains for inst in chain]
    if len(stitched) != len(set(stitched)) or set(stitched) != {inst.getName() for inst in flops}:
        problems.append(f"{len(set(stitched))} of {len(flops)} scan flops are stitched once")
    lite = [k for k, chain in enumerate(chains) if any(inst.getName().startswith("u_regs.") for inst in chain)]
    if len(lite) != 1 or not all(inst.getName().startswith("u_regs.") for inst in chains[lite[0]]):
        problems.append(f"lite_clk flops sit in chains {lite}")
    core_lengths = [len(chain) for k, chain in enumerate(chains) if k not in lite]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains run from {min(core_lengths)} to {max(core_lengths)} flops")
    for index, chain in enumerate(chains):
        if not chain:
            problems.append(f"chain {index} is empty")
        elif "sync" in chain[-1].getName() or chain[-1].getMaster().getName().startswith("DFFASR"):
            problems.append(f"chain {index} ends on synchronizer {chain[-1].getName()}")
    enable = block.findBTerm("scan_en").getNet()
    loose = [inst.getName() for inst in flops if not reaches(inst.findITerm("SE").getNet(), enable)]
    if loose:
        problems.append(f"{len(loose)} scan enables are not driven from scan_en")
    lengths = ", ".join(str(len(chain)) for chain in chains)
    detail = "; ".join(problems) or f"{len(chains)} chains of {lengths} flops, lite_clk flops alone in chain {lite[0]}"
    return not problems, detail


def reaches(net, source):
    """True when net is source or hangs from it through buffers."""
    seen = set()
    while net is not None and net.getId() not in seen:
        if net.getId() == source.getId():
            return True
        seen.add(net.getId())
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER_PATTERN.match(drivers[0].getMaster().getName()):
            return False
        inputs = [iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
        net = inputs[0] if inputs else None
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/zce/2_floorplan.odb")
    parser.add_argument("--placed", default="build/zce/5_place.odb")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    options = parser.parse_args()

    checker = Checker()
    print(f"Checking {options.placed} against the floorplan and scan targets", flush=True)
    try:
        settings = read_settings(options.settings)
        floorplan = read_block(options.floorplan)
        placed = read_block(options.placed)
    except Exception as error:
        checker.report("read", False, f"{type(error).__name__}: {error}")
        return 1

    checker.run("settings", check_settings, settings)
    checker.run("utilization", check_utilization, floorplan)
    checker.run("aspect", check_aspect, placed)
    checker.run("keep-outs", check_keepouts, placed, float(settings.get("macro_halo", "nan")),
                not options.global_placement)
    checker.run("staging banks", check_banks, placed)
    checker.run("zone and extent macros", check_group, placed)
    checker.run("port count", check_port_count, placed)
    checker.run("south pins", check_pins, placed, SOUTH_GROUPS, "south")
    checker.run("west pins", check_pins, placed, WEST_GROUPS, "west")
    checker.run("routing layers", check_layers, placed, settings)
    checker.run("scan chains", check_scan, placed)

    print(f"{checker.failures} check(s) failed" if checker.failures else "All checks passed", flush=True)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, which carries the odb module
        arguments = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            os.execvp("openroad", arguments)
        except OSError as error:
            print(f"FAIL  read: openroad could not be started ({error})", flush=True)
            sys.exit(1)
    sys.exit(main())
