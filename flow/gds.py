# ZCE stream-out

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
              "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}


def write_tech(template, lefs, path):
    with open(template) as handle:
        text = handle.read()
    entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda _: entries, text, count=1)
    base = os.path.dirname(os.path.abspath(template))
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{base}</base-path>", text)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow_empty", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Write the KLayout tech with absolute LEF paths
    tech = os.path.splitext(args.out)[0] + ".lyt"
    write_tech(args.tech, args.lef, tech)

    # Merge the DEF with the cell GDS
    print(f"Streaming {args.def_file} to {args.out}", flush=True)
    errors = merge_gds(db, tech, "", args.def_file, args.top, " ".join(args.gds),
                       "", args.out, args.allow_empty)
    if errors:
        sys.exit(f"{errors} errors while merging the GDS")

    # Check that the vias came through
    layout = db.Layout()
    layout.read(args.out)
    top = layout.cell(args.top)
    missing = []
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            missing.append(name)
    if missing:
        sys.exit(f"{args.out} has no shapes on {' '.join(missing)}")
    print(f"Wrote {args.out} with vias on {' '.join(VIA_LAYERS)}", flush=True)

    # Draw the layout
    view = lay.LayoutView()
    view.load_layout(args.out, True)
    layer_properties = os.path.join(os.path.dirname(os.path.abspath(args.tech)), "asap7.lyp")
    view.load_layer_props(layer_properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    width = 1000
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(args.png, width, height)
    print(f"Wrote {args.png} ({width} x {height})", flush=True)


if __name__ == "__main__":
    main()
