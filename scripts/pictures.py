import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

data_file, units_png, clock_png = sys.argv[1:4]
width_px = 1600

# twenty colours that stay apart on white, in the order the units are met from west to east
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x6b6ecf, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94,
           0xf7b6d2, 0x9edae5, 0xdbdb8d, 0x843c39]

design = ""
die = None
srams = []
cells = []
clock_cells = []
gates = []
ports = []
with open(data_file) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "design":
            design = fields[1]
        elif fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "sram":
            srams.append((fields[1], db.DBox(*map(float, fields[2:6]))))
        elif fields[0] == "cell":
            cells.append((fields[1], db.DBox(*map(float, fields[2:6]))))
        elif fields[0] == "clock":
            clock_cells.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7])),
                                db.DPoint(*map(float, fields[7:9]))))
        elif fields[0] == "gate":
            gates.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7])),
                          db.DPoint(*map(float, fields[7:9]))))
        elif fields[0] == "port":
            ports.append((fields[1], db.DPoint(*map(float, fields[2:4]))))

if die is None or not cells or not gates:
    sys.exit(f"pictures: {data_file} lacks the die, the cells or the clock gates")

scale = die.width() / (width_px - 40)
text_size = 13 * scale


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.origins = []

    def layer(self, fill, frame=None, filled=True, line_width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, filled, line_width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, start, end, width=1):
        self.top.shapes(layer).insert(db.DPath([start, end], width * scale))

    def text(self, layer, string, x, y, size=text_size, centred=False):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        if centred:
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, bottom):
        # klayout marks the origin of every text with a dot, which is covered where the background is white
        cover = self.layer(0xffffff)
        for point in self.origins:
            self.box(cover, db.DBox(point.x - 1.5 * scale, point.y - 1.5 * scale, point.x + 1.5 * scale, point.y + 1.5 * scale))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, filled, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if filled else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        margin = 20 * scale
        area = db.DBox(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
        height_px = int(round(area.height() / scale))
        view.save_image_with_options(path, width_px, height_px, 0, 1, 0, area, False)
        add_generator_note(path)


# a text chunk right after the header names the generator
def add_generator_note(path):
    with open(path, "rb") as image:
        content = image.read()
    header_end = 8 + 25
    note = b"Software\0written by scripts/pictures.py (make pictures)"
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xffffffff)
    with open(path, "wb") as image:
        image.write(content[:header_end] + chunk + content[header_end:])


def outline_srams(picture):
    frame = picture.layer(0xffffff, 0x000000, filled=False, line_width=2)
    labels = picture.layer(0x000000, filled=False)
    for name, box in srams:
        picture.box(frame, box)
        picture.text(labels, name, box.center().x, box.center().y, 1.5 * text_size, centred=True)


def legend(picture, title, entries, top, columns):
    labels = picture.layer(0x000000, filled=False)
    column = die.width() / columns
    row = 1.6 * text_size
    picture.text(labels, title, die.left, top - row)
    picture.origins.append(db.DPoint(die.left, top - row))
    top -= 1.3 * row
    for position, (layer, label, kind) in enumerate(entries):
        x = die.left + (position % columns) * column
        y = top - (position // columns + 1) * row
        if kind == "line":
            picture.line(layer, db.DPoint(x, y), db.DPoint(x + 1.5 * text_size, y))
        else:
            picture.box(layer, db.DBox(x, y - 0.4 * text_size, x + 1.5 * text_size, y + 0.4 * text_size))
        picture.text(labels, label, x + 2.2 * text_size, y - 0.45 * text_size)
        picture.origins.append(db.DPoint(x + 2.2 * text_size, y - 0.45 * text_size))
    return top - ((len(entries) - 1) // columns + 1) * row - 0.6 * row


# placement by unit
units = {}
for unit, box in cells:
    units.setdefault(unit, []).append(box)
order = sorted(units, key=lambda unit: (unit == "no unit", sum(box.center().x for box in units[unit]) / len(units[unit])))

picture = Picture()
picture.box(picture.layer(0xffffff, 0x999999, filled=False), die)
entries = []
for number, unit in enumerate(order):
    layer = picture.layer(palette[number % len(palette)] if unit != "no unit" else 0x000000)
    for box in units[unit]:
        picture.box(layer, box)
    entries.append((layer, f"{unit} ({len(units[unit])})", "box"))
clock_layer = picture.layer(0x303030)
for kind, level, box, driver in clock_cells:
    picture.box(clock_layer, box)
for role, name, box, parent in gates:
    picture.box(clock_layer, box)
entries.append((clock_layer, f"clock network ({len(clock_cells) + len(gates)})", "box"))
outline_srams(picture)
title = f"Placement of {design} by unit, with the number of cells of each"
bottom = legend(picture, title, entries, die.bottom - 0.5 * text_size, 4)
picture.save(units_png, bottom)

# clock tree and gates on a grey placement
levels = {"root": (0xd62728, "buffers ahead of every gate"),
          "unit": (0xff7f0e, "buffers below a unit gate"),
          "fine": (0x1f77b4, "buffers below a fine gate")}
picture = Picture()
picture.box(picture.layer(0xffffff, 0x999999, filled=False), die)
placement = picture.layer(0xe4e4e4)
for unit, box in cells:
    picture.box(placement, box)
outline_srams(picture)

entries = []
wires = {level: picture.layer(colour) for level, (colour, label) in levels.items()}
buffers = [cell for cell in clock_cells if cell[0] in ("clock buffer", "delay buffer")]
for kind, level, box, driver in buffers:
    picture.line(wires[level], driver, box.center())
gate_wires = picture.layer(0x000000)
for role, name, box, parent in gates:
    picture.line(gate_wires, parent, box.center(), 2)
for level, (colour, label) in levels.items():
    layer = picture.layer(colour)
    chosen = [box for kind, cell_level, box, driver in buffers if cell_level == level]
    for box in chosen:
        picture.box(layer, box)
    entries.append((layer, f"{label} ({len(chosen)})", "box"))

roles = {"unit": (0xe377c2, 6, "unit gates"), "fine": (0x2ca02c, 3.5, "fine gates")}
names = []
for role, (colour, size, label) in roles.items():
    layer = picture.layer(colour, 0x000000)
    chosen = [gate for gate in gates if gate[0] == role]
    for _, name, box, parent in chosen:
        centre = box.center()
        picture.box(layer, db.DBox(centre.x - size * scale, centre.y - size * scale,
                                   centre.x + size * scale, centre.y + size * scale))
        if role == "unit":
            names.append((name.split(".")[0], centre.x + 8 * scale, centre.y + 6 * scale))
    entries.append((layer, f"{label} ({len(chosen)})", "box"))
for name, point in ports:
    names.append((name, point.x + 8 * scale, point.y - 0.4 * text_size))

# names on a white ground, so that the wires below leave them readable
ground = picture.layer(0xffffff)
labels = picture.layer(0x000000, filled=False)
for name, x, y in names:
    picture.box(ground, db.DBox(x - 2 * scale, y - 0.25 * text_size, x + 0.95 * text_size * len(name), y + 1.1 * text_size))
    picture.text(labels, name, x, y)
entries.append((gate_wires, "gate to the gate or port above", "line"))
entries.append((wires["fine"], "buffer to its driver", "line"))
title = f"Clock network of {design}: clock and delay buffers by the gate above them, and the clock gates"
bottom = legend(picture, title, entries, die.bottom - 0.5 * text_size, 3)
picture.save(clock_png, bottom)
