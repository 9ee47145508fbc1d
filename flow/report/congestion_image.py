"""Congestion map from the tiles that congestion_image.tcl writes, drawn with KLayout."""
import math
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

# Ten steps of 10%, light to dark
SCALE = (0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
         0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013)
BLOCKED = 0xc8c8c8
MACRO = 0x0030c0
INK = 0x000000


def read_tiles(data):
    header = {"layers": [], "macros": [], "tiles": []}
    for line in open(data):
        kind, *fields = line.split()
        if kind in ("database", "guide"):
            header[kind] = fields[0]
        elif kind == "die":
            header["die"] = [float(value) for value in fields]
        elif kind == "layer":
            header["layers"].append((fields[0], fields[1]))
        elif kind == "macro":
            header["macros"].append([float(value) for value in fields[1:]])
        elif kind == "tile":
            box = [float(value) for value in fields[:4]]
            usage = {}
            for index in range(4, len(fields), 3):
                usage[fields[index]] = (int(fields[index + 1]), int(fields[index + 2]))
            header["tiles"].append((box, usage))
    return header


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    data, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    tiles = read_tiles(data)
    if not tiles["tiles"]:
        print(f"congestion_image: no tiles in {data}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    styles = [(colour, colour, 0) for colour in SCALE]
    styles += [(BLOCKED, BLOCKED, 0), (MACRO, MACRO, 1), (INK, INK, 1), (INK, INK, 0)]
    layers = [layout.layer(number, 0) for number in range(len(styles))]
    blocked_layer, macro_layer, outline_layer, text_layer = layers[len(SCALE):]
    generator = db.TextGenerator.default_generator()

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(words, x, y, height):
        region = generator.text(words, layout.dbu, height / generator.dheight())
        top.shapes(text_layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    # Panels per direction
    die_x0, die_y0, die_x1, die_y1 = tiles["die"]
    die_height = die_y1 - die_y0
    label = 0.05 * die_height
    gap = 2.5 * label
    directions = ("horizontal", "vertical")
    for panel, direction in enumerate(directions):
        names = [name for name, way in tiles["layers"] if way == direction]
        shift = (len(directions) - 1 - panel) * (die_height + gap)
        ratios = []
        for (x0, y0, x1, y1), usage in tiles["tiles"]:
            demand = sum(usage[name][0] for name in names)
            capacity = sum(usage[name][1] for name in names)
            if capacity == 0:
                box(blocked_layer, x0, y0 + shift, x1, y1 + shift)
                continue
            ratio = demand / capacity
            ratios.append(ratio)
            step = min(len(SCALE) - 1, int(ratio * len(SCALE)))
            box(layers[step], x0, y0 + shift, x1, y1 + shift)
        for x0, y0, x1, y1 in tiles["macros"]:
            box(macro_layer, x0, y0 + shift, x1, y1 + shift)
        box(outline_layer, die_x0, die_y0 + shift, die_x1, die_y1 + shift)
        peak = max(ratios)
        high = percentile(ratios, 0.99)
        text(f"{direction} ({' + '.join(names)}): peak {peak:.0%}, 99th percentile {high:.0%}",
             die_x0, die_y1 + shift + 0.5 * label, label)
        print(f"congestion_image: {direction} {'+'.join(names)} tiles {len(ratios)} "
              f"peak {peak:.3f} p99 {high:.3f}")

    # Per-layer figures for the log
    for name, direction in tiles["layers"]:
        ratios = [usage[name][0] / usage[name][1] for _, usage in tiles["tiles"] if usage[name][1] > 0]
        print(f"congestion_image: {name} tiles {len(ratios)} peak {max(ratios):.3f} "
              f"p99 {percentile(ratios, 0.99):.3f}")

    # Title
    title_y = die_y1 + (len(directions) - 1) * (die_height + gap) + 2 * label
    text(f"{pathlib.Path(tiles['database']).name}: global-route demand over capacity per tile",
         die_x0, title_y + 1.3 * label, 1.2 * label)
    text(f"guides {pathlib.Path(tiles['guide']).name}, capacity after layer adjustments, "
         f"tile {tiles['tiles'][0][0][2] - tiles['tiles'][0][0][0]:.1f} um",
         die_x0, title_y, label)

    # Colour scale
    key_width = (die_x1 - die_x0) / 16
    key_y = die_y0 - 2.2 * label
    for step in range(len(SCALE)):
        x = die_x0 + step * key_width
        box(layers[step], x, key_y, x + key_width, key_y + label)
        text(f"{10 * step}%", x, key_y - 1.3 * label, 0.8 * label)
    text("100%", die_x0 + len(SCALE) * key_width, key_y - 1.3 * label, 0.8 * label)
    x = die_x0 + (len(SCALE) + 1) * key_width
    box(blocked_layer, x, key_y, x + key_width, key_y + label)
    text("no tracks", x, key_y - 1.3 * label, 0.8 * label)
    x += 2.5 * key_width
    box(macro_layer, x, key_y, x + key_width, key_y + label)
    text("macro", x, key_y - 1.3 * label, 0.8 * label)
    text("drawn by flow/report/congestion_image.py", die_x0, key_y - 3 * label, 0.8 * label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (frame, fill, hollow) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if number == len(SCALE) + 1 else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    view.save_image(image, width, max(1, int(width * bounds.height() / bounds.width())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
