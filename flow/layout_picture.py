"""Layout picture of a level's GDS: layout_picture.py GDS PNG [WIDTH]

Run with the Python that carries the klayout module ($PYTHON_EXE).
"""
import os
import sys

import klayout.lay as lay

# GDS layer, datatype, colour and stipple of M1 to M7 and the cell outline
METALS = (
    (19, 0, 0x909090, 2),
    (20, 0, 0x3060d0, 2),
    (30, 0, 0x20a040, 3),
    (40, 0, 0xd03030, 4),
    (50, 0, 0xe08020, 5),
    (60, 0, 0x8040c0, 6),
    (70, 0, 0x10a0b0, 7),
    (100, 0, 0x000000, 1),
)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py GDS PNG [WIDTH]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 2400
    if not os.path.isfile(gds):
        sys.exit(f"layout_picture.py: no GDS at {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, False)
    view.max_hier()
    cell = view.active_cellview().layout().top_cell()
    box = cell.dbbox()
    view.zoom_box(box)

    # Routing layers only, lower metals first, each in a stipple so the ones below show through
    for layer, datatype, colour, stipple in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {cell.name}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
