import re
import pya

# PLACED DESIGN
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS"
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
placed = pya.Layout()
placed.read(design, options)
top = placed.top_cell()

# Macro sizes come from the LEF text, since the reader leaves the cells empty.
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
            sizes[name] = pya.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# PICTURE LAYOUT
# Instances become plain boxes, so that the picture shows cells, macros,
# fences, pins and the TopMetal2 straps and nothing else.
picture_layout = pya.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("PICTURE")
layers = {name: picture_layout.layer(index, 0, name) for index, name in enumerate(
    ["STRAPS", "OUTLINE", "CELLS", "MACROS", "REGIONS", "PINS"])}

counts = {"CELLS": 0, "MACROS": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_"):
        kind = "CELLS"
    elif name.startswith("RM_IHPSG13_") or name == "hsb_head":
        kind = "MACROS"
    else:
        continue
    canvas.shapes(layers[kind]).insert(instance.trans * sizes[name])
    counts[kind] += 1
print(counts)

for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name in ("OUTLINE", "REGIONS"):
        target = layers[name]
    elif name == "TopMetal2":
        target = layers["STRAPS"]
    elif name.endswith(".PIN"):
        target = layers["PINS"]
    else:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            canvas.shapes(target).insert(shape)

# STYLES
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
styles = {
    "STRAPS": (0xe4e4e4, 0xe4e4e4, 0, 0),
    "OUTLINE": (0x000000, 0x000000, 1, 2),
    "CELLS": (0x2f6f3f, 0x2f6f3f, 0, 0),
    "MACROS": (0x8c5a00, 0xf2c879, 0, 1),
    "REGIONS": (0x1f4fb4, 0x1f4fb4, 1, 1),
    "PINS": (0xd62728, 0xd62728, 0, 2),
}
for name, (frame, fill, dither, width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture_layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 780)
