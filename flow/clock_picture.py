# Clock net picture
#
# Run as: klayout -zz -r flow/clock_picture.py -rd shapes=SHAPES -rd png=PNG

import pya

# Give each class of shape a layer of its own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
classes = {
    "die": ("die outline", 0x808080),
    "leaf": ("leaf nets", 0x4a90d9),
    "trunk_upper": ("trunk on M6 and M7", 0xd0021b),
    "trunk_lower": ("trunk below M6", 0xf5a623),
}
layers = {name: layout.layer(index, 0, label) for index, (name, (label, _)) in enumerate(classes.items(), 1)}

# Read the shapes
counts = dict.fromkeys(classes, 0)
with open(shapes) as stream:
    for line in stream:
        kind, layer, x1, y1, x2, y2 = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "trunk":
            kind = "trunk_upper" if layer in ("M6", "M7") else "trunk_lower"
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([box.p1, pya.Point(box.right, box.bottom), box.p2,
                                                      pya.Point(box.left, box.top), box.p1], 200))
        else:
            top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
print("Clock picture shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

# Draw each class in one solid colour, leaves under the trunk
# The viewer reads the layout from a stream beside the picture.
stream_file = png.rsplit(".", 1)[0] + ".gds"
layout.write(stream_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(stream_file, True)
view.max_hier()
order = list(classes)
for layer in view.each_layer():
    name = order[layer.source_layer - 1]
    layer.name = classes[name][0]
    layer.fill_color = classes[name][1]
    layer.frame_color = classes[name][1]
    layer.dither_pattern = 0
view.zoom_fit()

# Keep the strip's aspect ratio at 3000 pixels wide
box = view.active_cellview().cell.bbox()
height = max(200, int(3000 * box.height() / box.width()))
view.save_image(png, 3000, height)
print(f"Picture written to {png} (3000 x {height})")
