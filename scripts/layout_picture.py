#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Picture of a GDS with the kit's layer colours, every level of cells drawn.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=700, help="width and height in pixels")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"ERROR missing GDS {arguments.gds}")
        return 1
    colours = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(colours):
        print(f"ERROR missing layer properties {colours}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    view.load_layer_props(colours)
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.png, arguments.size, arguments.size)
    if not os.path.isfile(arguments.png):
        print(f"ERROR no picture written to {arguments.png}")
        return 1
    print(f"layout_picture: {arguments.gds} drawn to {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
