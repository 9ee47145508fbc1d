"""Picture of a GDS with the kit's layer colours, drawn with KLayout."""
import sys

import klayout.lay as lay


def main():
    gds, layers, image, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    view.save_image(image, width, max(1, int(width * box.height() / box.width())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
