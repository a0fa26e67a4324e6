#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# The SRAM abstract has no layout in the kit. It stays an empty cell, which sign-off reads as a black box.
BLACK_BOXES = {"fakeram_256x128"}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    flavours = ("R", "L", "SL")

    # LAYER MAP AND LEFS
    # The technology file names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere then loses
    # its vias with only a warning. Every LEF is given here by its full path instead.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(platform, "lef")
    options.lefdef_config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
        + [os.path.join(lef_dir, f"{name}.lef") for name in sorted(BLACK_BOXES)]
    )

    # DESIGN
    layout = db.Layout()
    layout.read(args.design, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {args.design}, found {len(tops)}")
    top = tops[0]

    # CELL LAYOUTS
    # Each cell that the DEF places is still empty here. Reading the kit's GDS fills it by name.
    for flavour in flavours:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.prune_cell(index, -1)

    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and layout.cell(index).name not in BLACK_BOXES
    )
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {', '.join(empty[:10])}")

    # OUTPUT
    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(top.called_cells())} cells, "
          f"{len(BLACK_BOXES)} black box")


if __name__ == "__main__":
    main()
