# ============================================================================
# picture_routed.py : PNG of the routed chip from its GDS
# ============================================================================
import pya

# Run-time values from klayout -rd: gds, out, size (pixels)

# Layers drawn, bottom first: number, datatype, colour, dither pattern
# (0 solid, 1 hollow, higher numbers stippled)
layers = [
    (189, 4,  0x303030, 0),   # cell outlines
    (8,   0,  0x3a6ea5, 2),   # Metal1
    (10,  0,  0x4f9a4f, 2),   # Metal2
    (30,  0,  0xb08a2e, 2),   # Metal3
    (50,  0,  0x8c4fa8, 2),   # Metal4
    (67,  0,  0xa84f4f, 2),   # Metal5
    (126, 0,  0x909090, 3),   # TopMetal1
    (134, 0,  0xd0d0d0, 3),   # TopMetal2
    (39,  0,  0xff8040, 0),   # seal ring
]

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for number, datatype, colour, dither in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(size)
view.save_image(out, pixels, pixels)
