import pya

# ROUTED LAYOUT
# Only the routing layers are drawn, each in a color of its own, so that the picture shows
# the macros' outlines through their wiring and the channels between them.
layers = [
    ("Metal1", 8, "#1f77b4"),
    ("Metal2", 10, "#ff7f0e"),
    ("Metal3", 30, "#2ca02c"),
    ("Metal4", 50, "#d62728"),
    ("Metal5", 67, "#9467bd"),
    ("TopMetal1", 126, "#8c564b"),
    ("TopMetal2", 134, "#e377c2"),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for name, number, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

# The height follows the layout's own aspect.
box = view.cellview(0).cell.dbbox()
height = round(int(width) * box.height() / box.width())
view.save_image(picture, int(width), height)
print(f"wrote {picture}, {width} x {height}")
