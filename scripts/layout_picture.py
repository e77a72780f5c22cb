#!/usr/bin/env python3
"""Routed layout picture"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
GROUP_LABELS = {"fakeram_256x64": "zone tables", "fakeram7_128x64": "extent queue"}
BANK_PATTERN = re.compile(r"gen_bank\[(\d+)\]")

# The metals take two close tints, lower and upper, because a tint per layer
# turns dense routing into colour noise that triples the size of the PNG.
LOWER_TINT = 0xdde3ea
UPPER_TINT = 0xc9d3de
METAL_TINTS = (("M1", LOWER_TINT), ("M2", LOWER_TINT), ("M3", LOWER_TINT), ("M4", LOWER_TINT),
               ("M5", UPPER_TINT), ("M6", UPPER_TINT), ("M7", UPPER_TINT))
BANK_COLOUR = 0x1f5fa8
GROUP_COLOUR = 0xd9772b
LABEL_COLOUR = 0xffffff
TAG_COLOUR = 0x303030
DIE_COLOUR = 0x404040

BANK_TEXT_HEIGHT = 6.0
GROUP_TEXT_HEIGHT = 5.0
MARGIN = 3.0
OVERLAY_LAYERS = {"bank": 1001, "group": 1002, "label": 1003, "tag": 1004, "die": 1005}


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_def(path):
    units = None
    design = None
    points = []
    components = []
    statement = ""
    inside = False

    # Scan the header and the components
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.lstrip().startswith("END COMPONENTS"):
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    components.append(statement)
                    statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "COMPONENTS":
                inside = True
    if units is None or design is None or not points:
        fail(f"{path} lacks DESIGN, UNITS or DIEAREA")
    if not inside:
        fail(f"{path} has no COMPONENTS section")

    # Keep the placed macros
    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    macros = []
    for text in components:
        match = placement.match(text.strip())
        if match and match.group(2) in MACRO_MASTERS:
            name, master, x, y, orient = match.groups()
            macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    die = db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    print(f"Read {path}: design {design}, die {die.width():.2f} x {die.height():.2f} um, "
          f"{len(components)} components, {len(macros)} macros", flush=True)
    return design, die, macros


def macro_sizes(masters):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for master in sorted(masters):
        path = os.path.join(lef_dir, f"{master}.lef")
        if not os.path.isfile(path):
            fail(f"no LEF for {master} at {path}")
        with open(path) as handle:
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.MULTILINE)
        if not match:
            fail(f"{path} has no SIZE")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
        print(f"Read {master} size {sizes[master][0]} x {sizes[master][1]} um from {path}", flush=True)
    return sizes


def metal_layers():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    layers = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = (node.findtext("name") or "").split()
        source = node.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match and len(name) >= 2 and name[-1] == "drawing":
            layers[name[-2]] = (int(match.group(1)), int(match.group(2)))
    missing = [name for name, _ in METAL_TINTS if name not in layers]
    if missing:
        fail(f"{path} names no drawing layer for {' '.join(missing)}")
    print(f"Read metal layers from {path}: "
          + " ".join(f"{name} {layers[name][0]}/{layers[name][1]}" for name, _ in METAL_TINTS), flush=True)
    return layers


def macro_box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def check_instances(layout, top, boxes, sizes):
    expected = sorted((master, round(box.left, 3), round(box.bottom, 3)) for master, box in boxes)
    found = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master in sizes:
            width, height = sizes[master]
            box = instance.dcplx_trans * db.DBox(0, 0, width, height)
            found.append((master, round(box.left, 3), round(box.bottom, 3)))
    unmatched = len(set(found) ^ set(expected))
    if sorted(found) != expected:
        fail(f"the GDS holds {len(found)} macro instances and the DEF {len(expected)}, "
             f"and {unmatched} places differ")
    print(f"Matched {len(found)} macro instances of the GDS to the DEF", flush=True)


def add_text(top, layer, text, centre, height, dbu):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / (generator.height() * generator.dbu()))
    box = region.bbox()
    shift = db.Vector(round(centre.x / dbu) - box.center().x, round(centre.y / dbu) - box.center().y)
    top.shapes(layer).insert(region.moved(shift))


def layer_style(source, colour, dither, width=1, frame=None):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    return properties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()
    start = time.time()

    # Check the inputs
    for path in (options.gds, options.def_file):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if options.width < 100:
        fail(f"a width of {options.width} pixels is too small")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    # Read macros and layers
    design, die, macros = read_def(options.def_file)
    if not macros:
        fail(f"{options.def_file} places none of {' '.join(MACRO_MASTERS)}")
    sizes = macro_sizes({master for _, master, _, _, _ in macros})
    layers = metal_layers()

    # Load the GDS
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(design)
    if top is None:
        fail(f"{options.gds} has no cell {design}")
    dbu = layout.dbu
    print(f"Read {options.gds}: {top.child_instances()} instances in {design}", flush=True)

    # Sort the macros into banks and groups
    banks = []
    groups = {}
    for name, master, x, y, orient in macros:
        box = macro_box(master, x, y, orient, sizes)
        match = BANK_PATTERN.search(name)
        if match:
            banks.append((int(match.group(1)), master, box))
        else:
            groups.setdefault(master, []).append(box)
    if not banks:
        fail(f"{options.def_file} has no macro named gen_bank[N]")
    check_instances(layout, top, [(master, box) for _, master, box in banks]
                    + [(master, box) for master, boxes in groups.items() for box in boxes], sizes)
    print(f"Found {len(banks)} bank macros and "
          + ", ".join(f"{len(boxes)} {master}" for master, boxes in sorted(groups.items())), flush=True)

    # Draw the overlay on layers of its own
    overlay = {name: layout.layer(db.LayerInfo(number, 0)) for name, number in OVERLAY_LAYERS.items()}
    for number, _, box in banks:
        top.shapes(overlay["bank"]).insert(box)
        add_text(top, overlay["label"], f"B{number}", box.center(), BANK_TEXT_HEIGHT, dbu)
    for master, boxes in groups.items():
        extent = db.DBox()
        for box in boxes:
            top.shapes(overlay["group"]).insert(box)
            extent += box
        label = GROUP_LABELS.get(master, master)
        centre = db.DPoint(extent.center().x, extent.bottom - 1.5 - GROUP_TEXT_HEIGHT / 2)
        add_text(top, overlay["tag"], label, centre, GROUP_TEXT_HEIGHT, dbu)
    top.shapes(overlay["die"]).insert(die)

    # Set up the view
    view = lay.LayoutView()
    view.set_config("drawing-workers", "2")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # List the layers bottom first, since KLayout paints the end of the list on top
    styles = []
    for name, tint in METAL_TINTS:
        layer, datatype = layers[name]
        styles.append(layer_style(f"{layer}/{datatype}@1", tint, 0, 0))
    source = {name: f"{number}/0@1" for name, number in OVERLAY_LAYERS.items()}
    styles += [layer_style(source["bank"], BANK_COLOUR, 0, 2, 0x0b2f5c),
               layer_style(source["group"], GROUP_COLOUR, 0, 2, 0x7a3d0c),
               layer_style(source["die"], DIE_COLOUR, 1, 2),
               layer_style(source["tag"], TAG_COLOUR, 0),
               layer_style(source["label"], LABEL_COLOUR, 0)]
    for style in styles:
        view.insert_layer(view.end_layers(), style)
    view.max_hier()

    # Save the picture
    folder = os.path.dirname(os.path.abspath(options.out))
    os.makedirs(folder, exist_ok=True)
    target = die.enlarged(MARGIN, MARGIN)
    height = round(options.width * target.height() / target.width())
    print(f"Drawing {options.width} x {height} pixels", flush=True)
    view.save_image_with_options(options.out, options.width, height, 0, 2, 0, target, False)
    print(f"Wrote {options.out}, {os.path.getsize(options.out) // 1024} KB, in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
