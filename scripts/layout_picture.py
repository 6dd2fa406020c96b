#!/usr/bin/env python3
"""Layout picture"""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Render a DEF or GDS of pbs to a PNG picture.")
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", help="comma-separated layer names to draw, such as OUTLINE,M8,M9; default all")
    parser.add_argument("--mark", help="file of boxes in um (x0 y0 x1 y1 a line) to draw in red on top, such as the spare clusters")
    arguments = parser.parse_args()

    # Read the technology and cell views for a DEF
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    options = db.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.macro_resolution_mode = 1
    print(f"reading {arguments.layout}")

    # Draw every layer, cells at the top level only
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.layout, options, True)
    view.max_hier()
    view.add_missing_layers()

    # Hide the layers that were not asked for
    if arguments.layers:
        keep = arguments.layers.split(",")
        layout = view.active_cellview().layout()
        found = set()
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
            properties.visible = name in keep
            found.add(name)
            iterator.next()
        missing = [name for name in keep if name not in found]
        if missing:
            raise SystemExit(f"no layer named {', '.join(missing)} in {arguments.layout}")

    # Draw the marked boxes on a layer of their own, above the rest
    cell = view.active_cellview().cell
    if arguments.mark:
        layout = view.active_cellview().layout()
        marks = layout.layer(db.LayerInfo(1000, 0, "MARK"))
        count = 0
        for line in open(arguments.mark):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise SystemExit(f"{arguments.mark}: cannot read the line '{line.strip()}'")
            cell.shapes(marks).insert(db.DBox(*[float(field) for field in fields]))
            count += 1
        if not count:
            raise SystemExit(f"{arguments.mark} holds no box")
        properties = lay.LayerPropertiesNode()
        properties.source_layer = 1000
        properties.source_datatype = 0
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        print(f"marked {count} boxes")

    # Write the picture at the outline's aspect ratio
    box = cell.dbbox()
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.picture, arguments.width, height)
    print(f"wrote {arguments.picture} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
