import argparse

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("data")
parser.add_argument("overview")
parser.add_argument("detail")
parser.add_argument("--detail-macro", default="u_tile_4")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--bin", type=float, default=2.16)
arguments = parser.parse_args()

# database records
design = None
units = 1000
die = None
macros = []
fences = {}
wires = []
ports = []
cells = []
with open(arguments.data) as data:
    for line in data:
        fields = line.split()
        if fields[0] == "design":
            design = fields[1:3]
        elif fields[0] == "units":
            units = int(fields[1])
        elif fields[0] == "die":
            die = db.Box(*map(int, fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], db.Box(*map(int, fields[3:7]))))
        elif fields[0] == "fence":
            fence = fences.setdefault(fields[1], {"type": fields[2], "cells": int(fields[3]), "boxes": []})
            fence["boxes"].append(db.Box(*map(int, fields[4:8])))
        elif fields[0] == "wire":
            wires.append((fields[1], db.Box(*map(int, fields[3:7]))))
        elif fields[0] == "port":
            ports.append((fields[1], db.Box(*map(int, fields[2:6]))))
        elif fields[0] == "cell":
            cells.append((fields[1], fields[2], fields[3], fields[4], db.Box(*map(int, fields[5:9]))))
        else:
            raise SystemExit(f"{arguments.data}: unknown record {fields[0]}")
if design is None or die is None or not macros or not cells:
    raise SystemExit(f"{arguments.data}: design, die, macros or cells missing")
caption = [f"{design[0]} from {design[1]}", "drawn by scripts/layout_picture.py"]
trunk = [cell for cell in cells if cell[3] == "trunk"]
if not trunk or not wires:
    raise SystemExit(f"{arguments.data}: no clock trunk")
macro_boxes = {name: box for name, master, box in macros}
if arguments.detail_macro not in macro_boxes:
    raise SystemExit(f"{arguments.data}: no macro {arguments.detail_macro}")
tile_master = next(master for name, master, box in macros if name == arguments.detail_macro)
sram_masters = sorted({master for name, master, box in macros if master != tile_master})


def um(value):
    return int(round(value * units))


# density of the top's own cells
# A bin counts the area of the cells whose centre falls in it, against the part of the bin that
# no macro covers, so that bins along the macro edges do not look sparse.
step = um(arguments.bin)
columns = (die.width() + step - 1) // step
rows = (die.height() + step - 1) // step
cell_area = numpy.zeros((rows, columns))
for name, master, group, kind, box in cells:
    centre = box.center()
    cell_area[(centre.y - die.bottom) // step, (centre.x - die.left) // step] += box.area()
free_area = numpy.full((rows, columns), float(step * step))
for name, master, box in macros:
    for row in range((box.bottom - die.bottom) // step, min(rows, (box.top - die.bottom - 1) // step + 1)):
        for column in range((box.left - die.left) // step, min(columns, (box.right - die.left - 1) // step + 1)):
            bin_box = db.Box(die.left + column * step, die.bottom + row * step,
                             die.left + (column + 1) * step, die.bottom + (row + 1) * step)
            free_area[row, column] -= (bin_box & box).area()
density = numpy.divide(cell_area, free_area, out=numpy.zeros_like(cell_area), where=free_area > 0.25 * step * step)
density_limits = [0.0, 0.2, 0.4, 0.6, 0.8, float("inf")]

# colours
density_colours = [0xc7e9b4, 0x7fcdbb, 0x41b6c4, 0x2c7fb8, 0x253494]
tile_colours = (0xe2e2e2, 0x5a5a5a)
sram_colours = [(0xfddbb4, 0x9a5a16), (0xf6b26b, 0x9a5a16)]
fence_colour = 0xc51b7d
trunk_colour = 0xe31a1c
cell_colours = (0xbcd3e6, 0x4f6f8a)
fenced_colours = (0xf1b6da, 0xa0155f)

# KLayout draws texts in a bitmap font of fixed size in pixels. Size 2 is 11 pixels a character.
font_size = 2
character = 11


class Picture:
    def __init__(self, window, width):
        self.window = window
        self.width = width
        self.pixel = window.width() / width
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.plates = None
        self.labels = None

    # Layers are drawn in the order they are made, the last on top.
    def layer(self, fill, frame, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def pixels(self, count):
        return int(round(count * self.pixel))

    def swatch(self, shapes, x, y, size=16):
        half = self.pixels(size) // 2
        shapes.insert(db.Box(x, y - half, x + 2 * half, y + half))
        return x + 2 * half + self.pixels(8)

    # A plate clears the cells and wires behind a label.
    def text(self, string, x, y, align="left", plate=False):
        if self.labels is None:
            self.labels = self.layer(None, 0x000000)
        label = db.Text(string, db.Trans(db.Vector(x, y)))
        label.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
        label.valign = db.Text.VAlignCenter
        self.labels.insert(label)
        if plate:
            self.plates.insert(self.extent(string, x, y, align))
        return x + self.text_width(string)

    def text_width(self, string):
        return self.pixels(character * max(len(line) for line in string.split("\n")))

    def extent(self, string, x, y, align="left"):
        width = self.text_width(string)
        left = x - {"left": 0, "centre": width // 2, "right": width}[align] - self.pixels(3)
        half = self.pixels(9 * len(string.split("\n")))
        return db.Box(left, y - half, left + width + self.pixels(6), y + half)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("default-font-size", str(font_size))
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = frame if fill is None else fill
            properties.dither_pattern = 1 if fill is None else 0
            properties.frame_color = frame
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(self.window.height() / self.pixel))
        target = db.DBox(self.window.left / units, self.window.bottom / units,
                         self.window.right / units, self.window.top / units)
        view.save_image_with_options(path, self.width, height, 0, 3, 0, target, False)


def draw_macros(picture):
    tile_shapes = picture.layer(*tile_colours, 2)
    sram_shapes = {master: picture.layer(*sram_colours[index % len(sram_colours)], 2)
                   for index, master in enumerate(sram_masters)}
    for name, master, box in macros:
        if master == tile_master:
            tile_shapes.insert(box)
        else:
            sram_shapes[master].insert(box)
    return tile_shapes, sram_shapes


def draw_fences(picture):
    picture.plates = picture.layer(0xffffff, 0xffffff, 0)
    shapes = picture.layer(None, fence_colour, 3)
    for name, fence in fences.items():
        for box in fence["boxes"]:
            shapes.insert(box)
    return shapes


def draw_trunk(picture, marker):
    wire_shapes = picture.layer(trunk_colour, trunk_colour, 3)
    for net, box in wires:
        wire_shapes.insert(box)
    repeater_shapes = picture.layer(trunk_colour, 0x000000, 1)
    for name, master, group, kind, box in trunk:
        centre = box.center()
        half = max(picture.pixels(marker) // 2, box.width() // 2)
        repeater_shapes.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    return wire_shapes, repeater_shapes


# overview
margin = um(8)
legend_height = um(48)
window = db.Box(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
overview = Picture(window, arguments.width)
overview.layer(None, 0x000000, 1).insert(die)
density_shapes = []
for index, colour in enumerate(density_colours):
    shapes = overview.layer(colour, colour, 0)
    density_shapes.append(shapes)
    region = db.Region()
    chosen = (density > density_limits[index]) & (density <= density_limits[index + 1])
    for row, column in zip(*(axis.tolist() for axis in numpy.nonzero(chosen))):
        region.insert(db.Box(die.left + column * step, die.bottom + row * step,
                             die.left + (column + 1) * step, die.bottom + (row + 1) * step))
    shapes.insert(region.merged())
tile_shapes, sram_shapes = draw_macros(overview)
fence_shapes = draw_fences(overview)
wire_shapes, repeater_shapes = draw_trunk(overview, 9)

# macro labels
# The SRAMs are narrower than their names, so those are set below the die, in a second row where
# two would touch.
sram_label_rows = [die.bottom - margin // 2 - overview.pixels(2), die.bottom - margin // 2 - overview.pixels(18)]
row_ends = [window.left, window.left]
for name, master, box in sorted(macros, key=lambda macro: macro[2].left):
    centre = box.center()
    if master == tile_master:
        overview.text(f"{name}\n{master}", centre.x, centre.y, "centre")
        continue
    label = name.split("/")[0]
    half = overview.text_width(label) // 2
    row = 0 if row_ends[0] < centre.x - half else 1
    overview.text(label, centre.x, sram_label_rows[row], "centre")
    row_ends[row] = centre.x + half + overview.pixels(character)
for name, fence in fences.items():
    box = fence["boxes"][0]
    overview.text(name, box.right + overview.pixels(6), box.top - overview.pixels(10), plate=True)
for name, box in ports:
    overview.text(name, box.right + overview.pixels(8), box.center().y + overview.pixels(12))
detail_box = macro_boxes[arguments.detail_macro]
detail_window = db.Box(detail_box.left - um(26), die.bottom, detail_box.right + um(26), detail_box.bottom + um(14))
overview.layer(None, 0x000000, 1).insert(detail_window)
overview.text("detail", detail_window.left + overview.pixels(4), detail_window.top - overview.pixels(10))

# legend
x = die.left
y = die.bottom - margin - overview.pixels(34)
x = overview.text(f"standard cells of the top ({len(cells):,}), area share per {arguments.bin:g} um bin:", x, y)
for index, shapes in enumerate(density_shapes):
    x = overview.swatch(shapes, x + overview.pixels(14), y)
    low = int(density_limits[index] * 100)
    high = density_limits[index + 1]
    x = overview.text(f"{low}-{int(high * 100)}%" if high != float("inf") else f"over {low}%", x, y)

x = die.left
y -= overview.pixels(30)
tiles = sum(1 for name, master, box in macros if master == tile_master)
x = overview.text(f"tile {tile_master} ({tiles})", overview.swatch(tile_shapes, x, y), y)
for master, shapes in sram_shapes.items():
    count = sum(1 for name, other, box in macros if other == master)
    x = overview.text(f"SRAM {master} ({count})", overview.swatch(shapes, x + overview.pixels(24), y), y)
for name, fence in fences.items():
    x = overview.text(f"fence {name} ({fence['type'].lower()}, {fence['cells']:,} cells)",
                      overview.swatch(fence_shapes, x + overview.pixels(24), y), y)

x = die.left
y -= overview.pixels(30)
wire_shapes.insert(db.Box(x, y - overview.pixels(1), x + overview.pixels(36), y + overview.pixels(1)))
repeater_shapes.insert(db.Box(x + overview.pixels(13), y - overview.pixels(5), x + overview.pixels(23), y + overview.pixels(5)))
trunk_nets = len({net for net, box in wires})
overview.text(f"clock trunk from the port to the tile clock pins: {len(trunk)} repeaters (markers enlarged), "
              f"routed wires of {trunk_nets} nets", x + overview.pixels(46), y)
scale = um(50)
overview.layer(0x000000, 0x000000, 1).insert(db.Box(die.right - scale, y - overview.pixels(2), die.right, y + overview.pixels(2)))
overview.text("50 um", die.right - scale - overview.pixels(10), y, "right")
y -= overview.pixels(30)
overview.text(", ".join(caption), die.left, y)
overview.save(arguments.overview)

# detail
detail_legend = um(16.5)
detail = Picture(db.Box(detail_window.left, detail_window.bottom - detail_legend, detail_window.right, detail_window.top),
                 int(arguments.width * 0.55))
detail.layer(None, 0x000000, 1).insert(detail_window)
logic_shapes = detail.layer(*cell_colours, 1)
fenced_shapes = detail.layer(*fenced_colours, 1)
for name, master, group, kind, box in cells:
    if kind == "trunk" or not box.inside(detail_window):
        continue
    (fenced_shapes if group != "-" else logic_shapes).insert(box)
draw_macros(detail)
draw_fences(detail)
wire_shapes, repeater_shapes = draw_trunk(detail, 12)
for name, master, box in macros:
    clipped = box & detail_window
    label = f"{name}\n{master}" if master == tile_master else f"{name.split('/')[0]}\n{master.split('_')[-1]}"
    if clipped.width() > detail.text_width(label) + detail.pixels(character):
        detail.text(label, clipped.center().x, clipped.center().y, "centre")
for name, fence in fences.items():
    box = fence["boxes"][0]
    if box.overlaps(detail_window):
        detail.text(name, box.center().x, box.top + detail.pixels(14), "centre", plate=True)
# A repeater is named below its marker, or above it where a trunk wire runs below.
for name, master, group, kind, box in trunk:
    if box.overlaps(detail_window):
        half = detail.text_width(name) // 2 + detail.pixels(4)
        x = min(max(box.center().x, detail_window.left + half), detail_window.right - half)
        for y in (box.bottom - detail.pixels(22), box.top + detail.pixels(22)):
            if not any(detail.extent(name, x, y, "centre").overlaps(wire) for net, wire in wires):
                break
        detail.text(name, x, y, "centre", plate=True)

# detail legend
x = detail_window.left + detail.pixels(4)
y = detail_window.bottom - detail.pixels(24)
x = detail.text("standard cell of the top", detail.swatch(logic_shapes, x, y), y)
if fences:
    detail.text(f"in fence {', '.join(fences)}", detail.swatch(fenced_shapes, x + detail.pixels(20), y), y)
y -= detail.pixels(28)
x = detail_window.left + detail.pixels(4)
wire_shapes.insert(db.Box(x, y - detail.pixels(1), x + detail.pixels(36), y + detail.pixels(1)))
repeater_shapes.insert(db.Box(x + detail.pixels(12), y - detail.pixels(6), x + detail.pixels(24), y + detail.pixels(6)))
detail.text("clock trunk repeater and wires", x + detail.pixels(46), y)
scale = um(10)
detail.layer(0x000000, 0x000000, 1).insert(db.Box(detail_window.right - detail.pixels(8) - scale, y - detail.pixels(2),
                                                  detail_window.right - detail.pixels(8), y + detail.pixels(2)))
detail.text("10 um", detail_window.right - detail.pixels(18) - scale, y, "right")
for line in caption:
    y -= detail.pixels(24)
    detail.text(line, detail_window.left + detail.pixels(4), y)
detail.save(arguments.detail)
