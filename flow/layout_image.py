import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# PICTURE LAYOUT
# Each standard cell becomes a box on the layer of its top-level unit, each macro
# a dark box, and the die outline a frame.
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x393b79, 0x98df8a, 0xb0b0b0]
picture = pya.Layout()
picture.dbu = placed.dbu
cell = picture.create_cell("oeq")
die_layer = picture.layer(1000, 0, "die")
macro_layer = picture.layer(1001, 0, "macros")
label_layer = picture.layer(1002, 0, "labels")
macro_label_layer = picture.layer(1003, 0, "macro labels")

units = {}
areas = {}
macros = []
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.property(1) or ""
    master = instance.cell.name
    if master.startswith("fake"):
        cell.shapes(macro_layer).insert(box)
        macros.append((name.split(".")[0], box))
        continue
    if master.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")) or box.empty():
        continue
    unit = name.split(".")[0] if "." in name else "(top)"
    areas[unit] = areas.get(unit, 0) + box.area()
    units.setdefault(unit, []).append(box)

ranked = sorted(areas, key=areas.get, reverse=True)
shown = ranked[: len(palette) - 1]
unit_layers = {}
for index, unit in enumerate(shown + ["other"]):
    unit_layers[unit] = picture.layer(1100 + index, 0, unit)
for unit, boxes in units.items():
    target = unit_layers[unit if unit in shown else "other"]
    for box in boxes:
        cell.shapes(target).insert(box)

with open(def_file) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read(4000)).group(1))
            corners = [pya.Point(round(int(x) / scale / picture.dbu), round(int(y) / scale / picture.dbu))
                       for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            if len(corners) == 2:
                corners = [corners[0], pya.Point(corners[1].x, corners[0].y), corners[1], pya.Point(corners[0].x, corners[1].y)]
            die = pya.Polygon(corners)
            cell.shapes(die_layer).insert(die)
            break

# LEGEND
# Names are drawn as polygons in the vector font so that they scale with the
# picture; the screen font stays a few pixels high whatever the image size.
generator = pya.TextGenerator.default_generator()
font_height = generator.dheight() / picture.dbu
empty = pya.Region(die.bbox()) - pya.Region(die)
if empty.is_empty():
    legend = pya.Box(die.bbox().right, die.bbox().bottom, die.bbox().right + die.bbox().height() // 2, die.bbox().top)
else:
    legend = max(empty.each(), key=lambda piece: piece.area()).bbox()
legend = legend.enlarged(-legend.height() // 25, -legend.height() // 25)

entries = shown + ["other"]
pitch = legend.height() / len(entries)
longest = max(generator.text(entry, picture.dbu).bbox().width() for entry in entries)
magnification = min(0.65 * pitch / font_height, 0.8 * legend.width() / (longest + 2 * font_height))
swatch = round(font_height * magnification)
left = legend.left + (legend.width() - round(longest * magnification) - 2 * swatch) // 2
for row, entry in enumerate(entries):
    bottom = round(legend.top - (row + 1) * pitch + (pitch - swatch) / 2)
    cell.shapes(unit_layers[entry]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    label = generator.text(entry, picture.dbu, magnification)
    label.move(left + 2 * swatch, bottom)
    cell.shapes(label_layer).insert(label)

# MACRO LABELS
# Each name runs along its macro at the legend size, smaller only where the macro is too short.
for name, box in macros:
    label = generator.text(name, picture.dbu).bbox()
    length, breadth = max(box.width(), box.height()), min(box.width(), box.height())
    fit = min(0.9 * length / label.width(), 0.6 * breadth / label.height())
    label = generator.text(name, picture.dbu, min(magnification, fit))
    if box.height() > box.width():
        label.transform(pya.Trans(pya.Trans.R90))
    label.move(box.center() - label.bbox().center())
    cell.shapes(macro_label_layer).insert(label)

# RENDER
picture_file = os.path.splitext(image_file)[0] + "_picture.gds"
picture.write(picture_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.max_hier()

colors = {unit_layers[unit]: (palette[position], 0) for position, unit in enumerate(shown + ["other"])}
colors[macro_layer] = (0x404040, 0)
colors[die_layer] = (0x000000, 1)
colors[label_layer] = (0x000000, 0)
colors[macro_label_layer] = (0xffffff, 0)
numbers = {picture.get_info(index).layer: style for index, style in colors.items()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in numbers:
        color, pattern = numbers[properties.source_layer]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image_with_options(image_file, int(width), int(height), 0, 2, 0, pya.DBox(), False)
