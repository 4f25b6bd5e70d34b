# Picture of an ECO's final layout, drawn by KLayout from the outlines that eco_image.tcl writes
import os
import sys

import pya

boxes_path = os.environ["SFA_ECO_IMAGE_BOXES"]
png_path = os.environ["SFA_ECO_IMAGE_PNG"]
width_px = 1200

# Outlines in um
scale = None
die = None
cells = {"cell": [], "added": [], "resized": []}
resized_names = []
macros = []
with open(boxes_path) as boxes:
    for line in boxes:
        kind, name, *values = line.split()
        if kind == "scale":
            scale = float(name)
            continue
        box = pya.DBox(*(int(value) / scale for value in values))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((name, box))
        else:
            cells[kind].append(box)
            if kind == "resized":
                resized_names.append(name)
if die is None or not macros:
    sys.exit(f"ERROR: {boxes_path} has no die or no macro")
if not cells["added"] and not cells["resized"]:
    sys.exit(f"ERROR: {boxes_path} has no added or resized cell")

legend = [("added", 0xd62728, "added"), ("resized", 0x1f77b4, "resized"), ("cell", 0xd0d0d0, "unchanged")]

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


def layer(name, color, fill=True, width=0, frame=None):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), color, fill, width, color if frame is None else frame)
    return top.shapes(styles[name][0])


# Unchanged cells
shapes = layer("cell", 0xd0d0d0)
for box in cells["cell"]:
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

# ECO cells
# A buffer is under 1 um wide, a few pixels at this scale, so each ECO cell
# is drawn as a marker of at least 9 pixels around its centre, 13 for a
# resized cell, framed in black so that markers in a cluster stay apart.
# Markers draw over the macro names, so that no name hides a cell, and
# resized cells draw over added ones.
for name, color, _ in legend[:2]:
    marker = (13 if name == "resized" else 9) * um_per_px
    shapes = layer(name, color, width=1, frame=0x000000)
    for box in cells[name]:
        center = box.center()
        half_width = max(box.width(), marker) / 2
        half_height = max(box.height(), marker) / 2
        shapes.insert(pya.DBox(center.x - half_width, center.y - half_height,
                               center.x + half_width, center.y + half_height))

# Legend
# The resized cells are named when the names fit in the legend's column.
# On the die a name would hide the cells beside its marker.
names = ": " + ", ".join(resized_names)
column_um = die.width() / columns
swatch = 10 * um_per_px
for index, (name, color, text) in enumerate(legend):
    x = die.left + (index % columns) * column_um
    y = legend_top - (index // columns + 0.5) * row_px * um_per_px
    layer(name, color).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    caption = f"{text} ({len(cells[name]):,})"
    if name == "resized" and len(caption + names) * char_px * um_per_px < column_um - swatch:
        caption += names
    label(caption, x + swatch + 6 * um_per_px, y, centered=False)

# Drawing order follows the order in which the layers were made
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
view.clear_layers()
for name, (index, color, fill, width, frame) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    node.fill_color = color
    node.frame_color = 0x000000 if name == "ground" else frame
    node.dither_pattern = 0 if fill else 1
    node.width = 1 if name == "ground" else width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(png_path, width_px, height_px, 0, 1, 0, area, False)
print(f"wrote {png_path}, {width_px} x {height_px}")
