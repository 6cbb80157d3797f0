import pya

# layout view of the placement, drawn from the boxes that picture.tcl lists
colors = {"die": 0x404040, "keepout": 0xb0b0b0, "macro": 0x90b0e0, "cell": 0x60a060, "flop": 0xd08020, "clock": 0x8030c0, "pin": 0xd02020}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (int(value) for value in numbers)
        shape = pya.Box(x1, y1, x2, y2)
        if kind == "pin":
            shape = shape.enlarged(4000, 4000)
        top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 2 if kind == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
width = int(width)
view.save_image(png, width, int(width * box.height() / box.width()))
