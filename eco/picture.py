import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

cells_file, changes_file, png = sys.argv[1:4]
width_px = 1600

die = None
srams = []
cells = []
for line in open(cells_file):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "die":
        die = db.DBox(*map(float, fields[1:5]))
    elif fields[0] == "sram":
        srams.append((fields[1], db.DBox(*map(float, fields[2:6]))))
    elif fields[0] == "cell":
        cells.append(db.DBox(*map(float, fields[2:6])))
changes = []
for line in open(changes_file):
    change, kind, *box = line.rstrip("\n").split("\t")
    changes.append((change, kind, db.DBox(*map(float, box))))
if die is None or not cells or not changes:
    sys.exit(f"eco picture: {cells_file} or {changes_file} lacks the die, the cells or the changes")

# the region of the changes, with a margin, inside the die
area = db.DBox()
for change, kind, box in changes:
    area += box
area = area.enlarged(40, 40) & die
scale = area.width() / width_px
text_size = 13 * scale

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, filled=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, filled))
    return index


placement = layer(0xdddddd)
for box in cells:
    top.shapes(placement).insert(box)
frame = layer(0x000000, filled=False)
for name, box in srams:
    top.shapes(frame).insert(box)
colours = {("removed", "logic"): (0x1f77b4, "removed cells"), ("added", "logic"): (0xff7f0e, "added logic and buffers"),
           ("added", "flop"): (0xd62728, "added flops"), ("added", "clock"): (0x000000, "added clock gates and buffers")}
entries = []
for key, (colour, label) in colours.items():
    index = layer(colour)
    chosen = [box for change, kind, box in changes if (change, kind) == key]
    for box in chosen:
        top.shapes(index).insert(box.enlarged(1.5 * scale, 1.5 * scale))
    entries.append((index, f"{label} ({len(chosen)})"))

# legend under the region
labels = layer(0x000000, filled=False)
row = 1.6 * text_size
bottom = area.bottom - row
for position, (index, label) in enumerate(entries):
    x = area.left + position * area.width() / len(entries)
    top.shapes(index).insert(db.DBox(x, bottom - 0.4 * text_size, x + 1.5 * text_size, bottom + 0.4 * text_size))
    text = db.DText(label, db.DTrans(db.DVector(x + 2.2 * text_size, bottom - 0.45 * text_size)))
    text.size = text_size
    top.shapes(labels).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, filled in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
shown = db.DBox(area.left - 10 * scale, bottom - row, area.right + 10 * scale, area.top + 10 * scale)
view.save_image_with_options(png, width_px, int(round(shown.height() / scale)), 0, 1, 0, shown, False)

# a text chunk right after the header names the generator
content = open(png, "rb").read()
note = b"Software\0written by eco/picture.py (make eco1-picture)"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xffffffff)
open(png, "wb").write(content[:33] + chunk + content[33:])
