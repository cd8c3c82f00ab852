# Floorplan picture of the top from its merged GDS: placed cells, SRAMs and partitions
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Fill cells would cover the rows evenly, so they are left out of the picture
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_fill"):
        cell.clear()

# Outlines of the SRAMs and partitions on layers of the picture's own
memories = layout.layer(1000, 0)
blocks = layout.layer(1001, 0)
labels = layout.layer(1002, 0)
names = {"RM_IHPSG13_1P_256x32_c2_bm_bist": "rewrite queue", "RM_IHPSG13_2P_256x16_c2_bm_bist": "bitmap"}
text_size = int(top.bbox().height() / 40)


# A label is kept inside the die, with about 0.9 of the text size for each character
def label(text, point):
    half = int(0.45 * text_size * len(text))
    x = min(max(point.x, top.bbox().left + half), top.bbox().right - half)
    shape = db.Text(text, db.Trans(db.Point(x, point.y)), text_size, -1)
    shape.halign = db.Text.HAlignCenter
    shape.valign = db.Text.VAlignCenter
    top.shapes(labels).insert(shape)


partitions = []
strip_bottom = top.bbox().bottom
iterator = top.begin_instances_rec()
while not iterator.at_end():
    cell = layout.cell(iterator.inst_cell().cell_index())
    box = cell.bbox().transformed(iterator.trans() * iterator.inst_trans())
    if cell.name.startswith("RM_IHPSG13"):
        top.shapes(memories).insert(box)
        if cell.name in names:
            label(names[cell.name], box.center())
    elif cell.name == "cqp_part":
        top.shapes(blocks).insert(box)
        partitions.append(box)
        strip_bottom = max(strip_bottom, box.top)
    iterator.next()
for number, box in enumerate(sorted(partitions, key=lambda box: box.left)):
    label(f"partition {number}", db.Point(box.center().x, box.top - 2 * text_size))
strip_middle = db.Point(top.bbox().center().x, (strip_bottom + top.bbox().top) // 2)
label("north strip", strip_middle)

# Cells by their active area, SRAMs filled, partitions framed
view.clear_layers()
for source, fill, frame, pattern, width in (
        ("1/0@1", 0x8c8c8c, 0x8c8c8c, 0, 1),
        ("1000/0@1", 0xe39b3c, 0xb36b0c, 0, 1),
        ("1001/0@1", 0x1d3f8c, 0x1d3f8c, 1, 2),
        ("1002/0@1", 0x000000, 0x000000, 0, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = top.dbbox()
view.zoom_box(box)
view.save_image(args.out, args.width, int(args.width * box.height() / box.width()))
print(f"picture: {args.out}")
