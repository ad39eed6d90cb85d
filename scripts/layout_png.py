# Layout picture from a shape dump
import os
import re
import klayout.db as db
import klayout.lay as lay

# Colour groups, first match wins
groups = [
    ("u_capture", "#1f77b4"), ("u_select", "#ff7f0e"), ("u_recv", "#2ca02c"),
    ("u_send", "#d62728"), ("u_srf", "#9467bd"), ("u_ctrl", "#8c564b"),
    ("u_tile", "#1f77b4"), ("u_sequencer", "#ff7f0e"), ("u_spill", "#2ca02c"),
    ("u_bist", "#d62728"), ("u_regs|u_axi", "#9467bd"), ("u_reset", "#8c564b"),
    ("clkbuf|clkload|cts", "#e377c2"), ("input|output|port", "#17becf"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name, number):
    if name not in layers:
        layers[name] = layout.layer(number, 0, name)
    return layers[name]


dbu_per_um = None
with open(os.environ["SHAPES"]) as shapes:
    for line in shapes:
        fields = line.split()
        if fields[0] == "die":
            box = db.Box(*[int(value) for value in fields[1:5]])
            top.shapes(layer("die", 1)).insert(box)
        elif fields[0] == "inst":
            name, kind = fields[1], fields[2]
            box = db.Box(*[int(value) for value in fields[3:7]])
            target = "other"
            if kind == "BLOCK":
                target = "macro"
            else:
                for index, (pattern, _) in enumerate(groups):
                    if re.search(pattern, name):
                        target = "group%d" % index
                        break
            if kind.startswith("CORE_WELLTAP") or "TAP" in name.upper() and kind != "BLOCK":
                continue
            top.shapes(layer(target, 10 + len(layers))).insert(box)
        elif fields[0] == "stripe":
            box = db.Box(*[int(value) for value in fields[2:6]])
            top.shapes(layer("stripe_" + fields[1], 200 + len(layers))).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
colours = {"die": "#000000", "macro": "#606060", "other": "#b0b0b0"}
for index, (_, colour) in enumerate(groups):
    colours["group%d" % index] = colour
for name, index in layers.items():
    info = layout.get_info(index)
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    colour = colours.get(name, "#f0c080" if name.startswith("stripe") else "#b0b0b0")
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if name not in ("die",) else 1
    props.transparent = name.startswith("stripe")
    if name.startswith("stripe"):
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
width = int(os.environ.get("WIDTH", "1200"))
box = top.dbbox()
height = max(100, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(os.environ["PNG"], width, height)
print("layout_png: wrote", os.environ["PNG"], width, "x", height)
