# Picture of a final layout by unit, drawn by KLayout from the outlines that unit_image.tcl writes
import os
import sys

import pya

# The largest units take the first colours. Clock-tree cells and logic that
# reaches only ports are grey.
palette = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2,
           0xbcbd22, 0x393b79, 0x000000, 0xad494a, 0x637939, 0x843c39, 0x5254a3, 0xe7ba52]
greys = {"clock": (0x9e9e9e, "clock tree"), "top": (0xd0d0d0, "ports and top level")}

boxes_path = os.environ["SFA_UNIT_BOXES"]
png_path = os.environ["SFA_UNIT_PNG"]
width_px = 1200

# Outlines in um
scale = None
die = None
cells = {}
macros = []
counts = {}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, name, *values = line.split()
        if kind == "scale":
            scale = float(name)
        elif kind == "unit":
            counts[name] = int(values[0])
        else:
            box = pya.DBox(*(int(value) / scale for value in values))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append((name, box))
            else:
                cells.setdefault(name, []).append(box)
if die is None or not macros:
    sys.exit(f"ERROR: {boxes_path} has no die or no macro")

units = sorted((name for name in counts if name not in greys), key=lambda name: (-counts[name], name))
if len(units) > len(palette):
    sys.exit(f"ERROR: {len(units)} units and only {len(palette)} colours")
legend = [(name, palette[index], name) for index, name in enumerate(units)]
legend += [(name, color, text) for name, (color, text) in greys.items()]

# Picture area: the die with a margin and the legend below it
# Text is drawn in KLayout's bitmap font, whose size is fixed in pixels, so
# the text layout is worked out in pixels.
columns = 4
char_px = 11
row_px = 22
margin = 3.0
rows = (len(legend) + columns - 1) // columns
um_per_px = (die.width() + 2 * margin) / width_px
legend_top = die.bottom - 2 * margin
area = pya.DBox(die.left - margin, legend_top - rows * row_px * um_per_px - margin,
                die.right + margin, die.top + margin)
height_px = round(width_px * area.height() / area.width())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sfa")
styles = {}


def layer(name, color, fill=True, width=0):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), color, fill, width)
    return top.shapes(styles[name][0])


# Cells, grey classes first so that the units draw over them
for name, color, _ in reversed(legend):
    shapes = layer(name, color)
    for box in cells.get(name, []):
        shapes.insert(box)

# Die and macro outlines
layer("die", 0x000000, fill=False, width=1).insert(die)
for _, box in macros:
    layer("macro", 0x000000, fill=False, width=3).insert(box)

# Macro names, one line for each level of the hierarchy
# A name wider than its macro gets a white ground, so that it reads over
# the cells beside the macro.
grounds = layer("ground", 0xffffff)
texts = layer("text", 0x000000)


def label(text, x, y, centered=True):
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.halign = 1 if centered else 0
    shape.valign = 1
    texts.insert(shape)


line_um = row_px * 0.8 * um_per_px
for name, box in macros:
    parts = name.split(".")
    lines = [parts[0]] + ["." + part for part in parts[1:]]
    center = box.center()
    wide = max(len(line) for line in lines) * char_px * um_per_px + 1.0
    high = len(lines) * line_um + 1.0
    if wide > box.width() - 1.0:
        grounds.insert(pya.DBox(center.x - wide / 2, center.y - high / 2, center.x + wide / 2, center.y + high / 2))
    for index, line in enumerate(lines):
        label(line, center.x, center.y + (len(lines) / 2 - index - 0.5) * line_um)

# Legend
column_um = die.width() / columns
swatch = 10 * um_per_px
for index, (name, color, text) in enumerate(legend):
    x = die.left + (index % columns) * column_um
    y = legend_top - (index // columns + 0.5) * row_px * um_per_px
    layer(name, color).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(f"{text} ({counts.get(name, 0):,})", x + swatch + 6 * um_per_px, y, centered=False)

# Drawing order follows the order in which the layers were made
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
view.clear_layers()
for name, (index, color, fill, width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    node.fill_color = color
    node.frame_color = 0x000000 if name == "ground" else color
    node.dither_pattern = 0 if fill else 1
    node.width = 1 if name == "ground" else width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(png_path, width_px, height_px, 0, 1, 0, area, False)
print(f"wrote {png_path}, {width_px} x {height_px}")
