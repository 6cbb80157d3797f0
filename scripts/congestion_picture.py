# Draws the global router's overflowing edges (a congestion report of the flow) over the top's floorplan outline:
# the die, the partitions and the cell-free band above them. Run with KLayout:
#   klayout -zz -r scripts/congestion_picture.py -rd report=CONGESTION.rpt -rd png=PICTURE \
#     -rd die="0 0 4638.2 3092.13" -rd bands="X1 Y1 X2 Y2;..." [-rd window="X1 Y1 X2 Y2"] [-rd band_depth=30.24]
# Prints the count of overflowing edges read; a report line that does not parse stops it.
import re
import sys
import pya


def fail(message):
    print(f"CONGESTION PICTURE FAIL: {message}")
    sys.exit(1)


try:
    report_path = report
    png_path = png
    die_box = [float(value) for value in die.split()]
    band_boxes = [[float(value) for value in item.split()] for item in bands.split(";") if item.strip()]
except NameError as missing:
    fail(f"missing argument ({missing})")
depth = float(globals().get("band_depth", "30.24"))

markers = []
with open(report_path) as listing:
    for line in listing:
        if "bbox" not in line:
            continue
        found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", line)
        if not found:
            fail(f"unparsed line: {line.strip()}")
        markers.append([float(value) for value in found.groups()])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
partition = layout.layer(2, 0)
free = layout.layer(3, 0)
edge = layout.layer(4, 0)
top.shapes(outline).insert(pya.DBox(*die_box))
for box in band_boxes:
    top.shapes(partition).insert(pya.DBox(*box))
if band_boxes:
    band_top = max(box[3] for box in band_boxes)
    top.shapes(free).insert(pya.DBox(die_box[0], band_top, die_box[2], band_top + depth))
for box in markers:
    # an edge is a few microns wide: drawn larger so that it shows at the die's scale
    top.shapes(edge).insert(pya.DBox(*box).enlarged(8, 8))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for source, color, dither in (("1/0", 0x404040, 1), ("2/0", 0x90b0e0, 0), ("3/0", 0xe0e0a0, 0), ("4/0", 0xd02020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if "window" in globals():
    box = pya.DBox(*[float(value) for value in window.split()])
else:
    box = top.dbbox().enlarged(50, 50)
view.zoom_box(box)
view.save_image(png_path, 1200, max(200, int(1200 * box.height() / box.width())))
print(f"{len(markers)} overflowing edges drawn from {report_path}: {png_path}")
