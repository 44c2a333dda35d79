"""Draw a merged GDS with every partition's wiring as a PNG, with KLayout."""

import argparse

import klayout.lay as lay

# upper metals of the kit's GDS and their colours; the lower ones hide the rest at this scale
METALS = {"40/0": 0xc08020, "50/0": 0x8040c0, "60/0": 0x20a0a0, "70/0": 0xd04040}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=960)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(arguments.gds, True)
    view.max_hier()

    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        source = properties.source.split("@")[0]
        properties.visible = source in METALS
        if properties.visible:
            properties.fill_color = METALS[source]
            properties.frame_color = METALS[source]
            properties.dither_pattern = 2
        view.set_layer_properties(layer, properties)
        layer.next()

    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    view.save_image(arguments.png, arguments.width, int(arguments.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
