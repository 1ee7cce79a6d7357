#!/usr/bin/env python3
"""Layout picture of a placed or routed block, from its DEF."""
import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# fill colours by kind of instance
COLOURS = {
    "die": 0x202020,
    "logic": 0xb8c4d0,
    "register": 0x40a040,
    "clock": 0xd03030,
    "sram": 0xd09020,
    "partition": 0x3060c0,
}


def kind_of(master):
    if any(word in master for word in ("TAPCELL", "FILLER", "DECAP")):
        return None
    if master == "rtm_channel":
        return "partition"
    if master.startswith("fakeregfile"):
        return "sram"
    if master.startswith(("ICG", "CKINV", "BUFx")) and "CK" in master or master.startswith("ICG"):
        return "clock"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # read the kit's technology and cell LEFs, then the macros'
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow}/platforms/asap7/lef"
    lefs = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
    lefs += sorted(glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{lef_dir}/fakeregfile_128x64.lef", f"{lef_dir}/fakeregfile_64x64.lef"]
    lefs += args.lef
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"layout_picture: missing LEF {lef}")
    print(f"layout_picture: {len(lefs)} LEF files, DEF {args.def_file}")

    # take each macro's size from its LEF
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))

    # read the die and the placed components from the DEF
    die = None
    units = 1000.0
    placed = []
    with open(args.def_file) as stream:
        text = stream.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if w.lstrip("-").isdigit()]
            die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif words[0] == "-" and len(words) >= 3 and ("PLACED" in words or "FIXED" in words):
            master = words[2]
            status = "PLACED" if "PLACED" in words else "FIXED"
            at = words.index(status)
            x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
            orient = words[at + 5]
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed.append((master, db.DBox(x, y, x + width, y + height)))
    if die is None or not placed:
        sys.exit("layout_picture: no die area or no placed component in the DEF")

    # draw one box per instance on a layer per kind
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("picture")
    layers = {kind: picture.layer(index, 0) for index, kind in enumerate(COLOURS)}
    canvas.shapes(layers["die"]).insert(die)
    counts = {}
    for master, box in placed:
        kind = kind_of(master)
        if kind is None:
            continue
        counts[kind] = counts.get(kind, 0) + 1
        canvas.shapes(layers[kind]).insert(box)
    print("layout_picture: " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)))

    # render with a fixed colour per kind
    scratch = os.path.splitext(args.png_file)[0] + ".gds"
    picture.write(scratch)
    view = lay.LayoutView()
    view.load_layout(scratch, True)
    os.remove(scratch)
    view.clear_layers()
    # the first entry of the layer list is drawn on top
    for index, kind in reversed(list(enumerate(COLOURS))):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.begin_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    box = die
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})")


if __name__ == "__main__":
    main()
