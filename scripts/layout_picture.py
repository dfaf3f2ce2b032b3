"""Small PNG of the finished layout for the README and the run records.

    $PYTHON_EXE scripts/layout_picture.py GDS LYP OUT.png [--width 600] [--top M7]
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lyp")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--top", choices=[f"M{level}" for level in range(2, 8)], default="M7",
                        help="highest metal drawn; M7 and M6 hold wide supply straps in the core")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()

    # Only M2 to the top metal (M7 unless --top says less) are drawn, solid
    # and in colours of our own, because the kit's stipples fade to white at
    # this size and M1 and the cell outlines turn into a grey mesh.
    colours = {"M2": 0x40c0ff, "M3": 0x40ff80, "M4": 0xffe040,
               "M5": 0xff8040, "M6": 0xff4080, "M7": 0xc060ff}
    pattern = re.compile(rf"\b(M[2-{args.top[1]}]) drawing")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        match = pattern.search(node.name)
        node.visible = bool(match)
        if match:
            colour = colours[match.group(1)]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.transparent = False
        layers.next()

    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
