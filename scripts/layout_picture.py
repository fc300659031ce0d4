import sys

import pya

UNITS = ["u_miss", "u_walker", "u_ptport", "u_alloc", "u_rmap", "u_evict", "u_mover", "u_order", "u_regs", "u_ahb"]
COLOURS = [0xd62728, 0x1f77b4, 0x17becf, 0x2ca02c, 0xff7f0e, 0x8c564b, 0x9467bd, 0xe377c2, 0xbcbd22, 0x7f7f7f]


def main():
    path = instances  # noqa: F821 (set by -rd)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dcc")
    layers = {}
    for name in ["die", "macro", "logic", "tap", "keepout"] + UNITS:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))

    scale = None
    count = 0
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "DIE":
                top.shapes(layers["die"]).insert(pya.Box(*map(int, fields[1:5])))
                continue
            name, kind = fields[0], fields[1]
            box = pya.Box(*map(int, fields[2:6]))
            if name == "BLOCKAGE":
                layer = "keepout"
            elif kind == "MACRO":
                layer = "macro"
            elif kind == "CORE_WELLTAP":
                layer = "tap"
            else:
                layer = next((unit for unit in UNITS if name.startswith(unit + ".")), "logic")
            top.shapes(layers[layer]).insert(box)
            count += 1
    if count == 0:
        sys.exit("no instances read from " + path)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"die": (0xffffff, 0x000000, 1), "macro": (0x404040, 0x000000, 0), "logic": (0xd0d0d0, 0xd0d0d0, 0),
              "tap": (0xe8e8e8, 0xe8e8e8, 0), "keepout": (0xffffff, 0x000000, 5)}
    for unit, colour in zip(UNITS, COLOURS):
        styles[unit] = (colour, colour, 0)
    order = ["die", "logic", "tap", "keepout"] + UNITS + ["macro"]
    for name in order:
        fill, frame, dither = styles[name]
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layers[name] + 0}/0@1"
        properties.source_layer_index = layers[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(image, 420, 580)  # noqa: F821 (set by -rd)


main()
