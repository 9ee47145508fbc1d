"""Placement picture from the boxes that dump_boxes.tcl writes, drawn with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x000000, 0xffffff, 1),
    "halo": (0xd8c060, 0xf4ecc8, 0),
    "macro": (0x404040, 0xa8b4c8, 0),
    "cell": (0x2060a0, 0x5088c0, 0),
    "flop": (0x20803c, 0x48a860, 0),
    "buffer": (0xc04020, 0xe07050, 0),
    "pin": (0xa00000, 0xa00000, 0),
}


def main():
    boxes, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE)}
    count = 0
    for line in open(boxes):
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 4000, y0 - 4000, x1 + 4000, y1 + 4000
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
        count += 1
    if count == 0:
        print(f"layout_image: no boxes in {boxes}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for kind in ("die", "halo", "macro", "cell", "flop", "buffer", "pin"):
        frame, fill, hollow = STYLE[kind]
        node = lay.LayerPropertiesNode()
        node.source = f"{list(STYLE).index(kind)}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(image, width, max(1, int(width * box.height() / box.width())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
