# Layout picture
#
# Run as: klayout -zz -r flow/picture.py -rd def_file=DEF -rd lef_files="LEF ..."
#   -rd sram_prefix=NAME -rd png=PNG

import pya

# Read the placed design
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
# Take cell geometry from the LEF even where it names a foreign GDS cell.
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Redraw each component as a box, macros apart from standard cells
# The reader also makes an instance of every via in the supply grid, which the
# kit's cell names tell apart.
drawing = pya.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell("placed")
die_layer = drawing.layer(1, 0, "die")
cell_layer = drawing.layer(2, 0, "cells")
macro_layer = drawing.layer(3, 0, "macros")
pin_layer = drawing.layer(4, 0, "pins")
canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(sram_prefix):
        canvas.shapes(macro_layer).insert(instance.bbox())
    elif "_ASAP7_75t_" in name:
        canvas.shapes(cell_layer).insert(instance.bbox())
for name in ("M4.PIN", "M5.PIN"):
    source = placed.find_layer(pya.LayerInfo(name))
    if source is not None:
        canvas.shapes(pin_layer).insert(top.shapes(source))

# Colour the layers
view = pya.LayoutView()
view.show_layout(drawing, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
colours = {die_layer: (0xff404040, 0xffffffff, 1),
           macro_layer: (0xff8a5a00, 0xfff2c14e, 0),
           cell_layer: (0xff2b4c7e, 0xff8fb0dc, 0),
           pin_layer: (0xffc0392b, 0xffc0392b, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    layer = drawing.find_layer(pya.LayerInfo(properties.source_layer, properties.source_datatype))
    if layer in colours:
        properties.frame_color, properties.fill_color, properties.dither_pattern = colours[layer]
        view.set_layer_properties(layers, properties)
    layers.next()

# Save at the aspect ratio of the die
box = canvas.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.005, box.width() * 0.005))
width = 3000
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print("Picture written to %s (%d x %d)" % (png, width, height))
