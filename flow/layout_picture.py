# Layout picture

import re

import pya

width_px = 1000

print(f"layout_picture: reading {gds}")  # noqa: F821 - set by klayout -rd
view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
layout = view.cellview(0).layout()
top = layout.top_cell()
microns = 1.0 / layout.dbu

# Read the macros and regions from the DEF
# The fakeram macros have no layout in the platform, and regions are not
# streamed, so both are drawn from the DEF as boxes of their own.
with open(def_file) as handle:  # noqa: F821
    text = handle.read()
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = microns / def_units

macro_sizes = {}
for name in set(re.findall(r"^\s*-\s+\S+\s+(fakeram\w*)", text, re.M)):
    with open(f"{lef_dir}/{name}.lef") as lef:  # noqa: F821
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    macro_sizes[name] = (float(size.group(1)) * microns, float(size.group(2)) * microns)

macro_layer = layout.layer(1000, 0)
pattern = r"^\s*-\s+(\S+)\s+(fakeram\w*)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
for inst, name, x, y, orient in re.findall(pattern, text, re.M):
    width, height = macro_sizes[name]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) * scale
    bottom = int(y) * scale
    top.shapes(macro_layer).insert(pya.Box(int(left), int(bottom), int(left + width), int(bottom + height)))
    print(f"layout_picture: macro {inst} {orient}")

region_layer = layout.layer(1001, 0)
section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
if section:
    for name, boxes in re.findall(r"-\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section.group(1)):
        corners = [int(value) * scale for value in re.findall(r"-?\d+", boxes)]
        for index in range(0, len(corners), 4):
            top.shapes(region_layer).insert(pya.Box(*[int(value) for value in corners[index:index + 4]]))
        print(f"layout_picture: region {name}")

# Style the layers
# M2 is left out, because its rails and short wires cover the whole core at
# this scale. Later entries are drawn on top.
styles = [
    ("1000/0", 0xa0a0a0, "macros", 0),
    ("30/0", 0x40c040, "M3", 0),
    ("40/0", 0xe0d000, "M4", 0),
    ("50/0", 0xff8000, "M5", 0),
    ("60/0", 0xc040c0, "M6", 0),
    ("70/0", 0x00c0e0, "M7", 0),
    ("1001/0", 0xff2020, "pass-through regions", 5),
]
view.clear_layers()
for source, color, label, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.name = label
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 3 if label == "pass-through regions" else 1
    properties.transparent = label.startswith("M")
    view.insert_layer(view.end_layers(), properties)

# Write the picture
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(out, width_px, height_px)  # noqa: F821
print(f"layout_picture: wrote {out}, {width_px} x {height_px} px")  # noqa: F821
