# ============================================================================
# layout_picture.py : placement picture coloured by unit
# ============================================================================
# Run as: klayout -zz -rd boxes=FILE -rd png=FILE -r scripts/layout_picture.py
import pya

COLOURS = {
    "die":           0x000000,
    "macro":         0x404040,
    "u_idx_in":      0x1f77b4,
    "u_addr_gen":    0x17becf,
    "u_line_table":  0xd62728,
    "u_read_picker": 0xff7f0e,
    "u_hit_store":   0x8c564b,
    "u_return_path": 0x2ca02c,
    "u_defer_store": 0xbcbd22,
    "u_line_buffer": 0x7f7f7f,
    "u_line_out":    0x9467bd,
    "u_ctl_regs":    0xe377c2,
    "other":         0xc8c8c8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gather_engine")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}

with open(boxes) as rows:
    for row in rows:
        kind, name, x0, y0, x1, y1 = row.rstrip("\n").split("\t")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                       pya.DPoint(box.left, box.top), box.p1], 0.4))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

for kind, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind != "macro" else 5
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
