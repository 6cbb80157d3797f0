# Checks that a routed partition keeps its own vertical-layer wiring (Metal2, Metal4 and the vias that touch them) out
# of its west and east margins, where the top runs its corridors' vertical wires, and draws a window of the layout.
# Metal3 and Metal5, which the partition may use there and which its abstract obstructs to the die's edges, and every
# shape in the south margin (which the abstract keeps obstructed: the supply grid reaches 0.145 um into it at the
# banks) are listed but not judged. Run with KLayout:
#   klayout -zz -r scripts/check_margins.py -rd gds=GDS -rd cell=bbr_band -rd die="0 0 1120.8 2457" \
#     -rd core="4.8 3.78 1116 2453.22" [-rd png=PICTURE -rd window="X1 Y1 X2 Y2"]
# Prints MARGINS PASS, or MARGINS FAIL with the shapes found, and exits 1 on a failure or a missing input.
import sys
import pya

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0),
          "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}
# Metal1 is drawn but not judged: the cells' rails and the partition's rail grid end at the core
LISTED = ["Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
JUDGED = ["Via1", "Metal2", "Via2", "Via3", "Metal4", "Via4"]


def fail(message):
    print(f"MARGINS FAIL: {message}")
    sys.exit(1)


try:
    gds_path = gds
    cell_name = cell
    die_box = [float(value) for value in die.split()]
    core_box = [float(value) for value in core.split()]
except NameError as missing:
    fail(f"missing argument ({missing})")
if len(die_box) != 4 or len(core_box) != 4:
    fail("die and core take four numbers each")

layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
top = layout.cell(cell_name)
if top is None:
    fail(f"no cell {cell_name} in {gds_path}")

dbu = layout.dbu
x0, y0, x1, y1 = die_box
cx0, cy0, cx1, cy1 = core_box
margins = {
    "west": pya.DBox(x0, y0, cx0, y1),
    "east": pya.DBox(cx1, y0, x1, y1),
    "south": pya.DBox(cx0, y0, cx1, cy0),
}
found = 0
for name in LISTED:
    number, datatype = LAYERS[name]
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"{name}: no shapes in the layout")
        continue
    region = pya.Region(top.begin_shapes_rec(index))
    for side, box in margins.items():
        inside = region & pya.Region(box.to_itype(dbu))
        count = inside.count()
        if count:
            first = inside.bbox().to_dtype(dbu)
            judged = side != "south" and name in JUDGED
            print(f"{name} {side}: {count} shapes, within {first}" + ("" if judged else " (listed, not judged)"))
            if judged:
                found += count
    print(f"{name}: checked")

png_path = globals().get("png")
if png_path:
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    colors = {"Metal1": 0x4060c0, "Metal2": 0xc03030, "Metal3": 0x30a030, "Metal4": 0xc08020, "Metal5": 0x8030c0}
    for name, color in colors.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{LAYERS[name][0]}/{LAYERS[name][1]}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)
    outline = layout.layer(1000, 0)
    top.shapes(outline).insert(pya.DBox(x0, y0, x1, y1))
    top.shapes(outline).insert(pya.DBox(cx0, cy0, cx1, cy1))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = [float(value) for value in globals().get("window", f"{x0 - 2} {y0 - 2} {x0 + 40} {y0 + 40}").split()]
    if len(window) != 4:
        fail("window takes four numbers")
    view.zoom_box(pya.DBox(*window))
    view.save_image(png_path, 600, 600)
    print(f"picture of the window {window}: {png_path}")

if found:
    fail(f"{found} shapes of the partition's own vertical-layer wiring in its west and east margins")
print("MARGINS PASS")
