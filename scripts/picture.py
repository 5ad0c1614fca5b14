# ============================================================================
# picture.py : PNG of the placed floorplan, drawn by KLayout
# ============================================================================
import pya

# Colours by kind of rectangle
styles = {
    "die":     (0x202020, 0x000000, 1, True),
    "core":    (0x303030, 0x808080, 1, True),
    "soft":    (0x303860, 0x5060a0, 1, False),
    "hard":    (0x603030, 0xa05050, 1, False),
    "pad":     (0x707070, 0xb0b0b0, 1, False),
    "cell":    (0x3a8a3a, 0x3a8a3a, 0, False),
    "sram":    (0x2050c0, 0x80a0ff, 2, False),
    "sram_mx": (0x6030b0, 0xb090ff, 2, False),
    "tdc":     (0xc08020, 0xffd080, 2, False),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placed")
layers = {}
for index, kind in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)

with open(outline) as source:
    for line in source:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        box = pya.DBox(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, (fill, frame, width, transparent) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if transparent else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 900)
