# Layout pictures
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1], sys.argv[2]
mode = sys.argv[3] if len(sys.argv) > 3 else "place"

# Colour of each kind, its fill (solid, outline or hatched) and its legend label, in drawing order
# The placed picture colours the cells by function, the final one by class, with a legend.
if mode == "place":
    styles = {
        "core": (0xf4f4f4, 0, None),
        "logic": (0x9ab6d6, 0, None),
        "buffer": (0x5f8fc7, 0, None),
        "port": (0xe08a3c, 0, None),
        "flop": (0xe08a3c, 0, None),
        "gate": (0xc0392b, 0, None),
        "clock": (0x5f8fc7, 0, None),
        "tap": (0xbbbbbb, 0, None),
        "macro": (0x6c6c8c, 0, None),
        "pin": (0x1a9c3a, 0, None),
        "bus_pin": (0x1a9c3a, 0, None),
        "die": (0x000000, 1, None),
    }
    height = 720
elif mode == "final":
    cells = (0xa9c4e0, 0, "standard cells")
    styles = {
        "core": (0xf4f4f4, 0, None),
        "logic": cells,
        "buffer": cells,
        "flop": cells,
        "gate": cells,
        "tap": cells,
        "band": (0xf2d16b, 2, "bus band"),
        "port": (0xe07b00, 0, "bus port registers"),
        "macro": (0x4a4a6a, 0, "SRAM macros"),
        "trunk": (0xc0001a, 0, "clock trunk and branches"),
        "clock": (0xc0001a, 0, None),
        "pin": (0x1a9c3a, 0, "pins"),
        "bus_pin": (0x1a9c3a, 0, None),
        "die": (0x000000, 1, None),
    }
    height = 900
else:
    sys.exit(f"unknown mode {mode}")

# Read the shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ostuni_lr")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles)}
bus_pins = []
with open(shapes) as lines:
    for line in lines:
        kind, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        if kind == "die":
            die = db.Box(x0, y0, x1, y1)
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 300))
        elif kind == "trunk":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1)], 700))
        else:
            box = db.Box(x0, y0, x1, y1)
            if kind == "bus_pin":
                bus_pins.append((y0, y1))
            if kind in ("pin", "bus_pin") and mode == "final":
                box = box.enlarged(800, 800)
            top.shapes(layers[kind]).insert(box)

# Mark the band between the lowest and the highest bus pin
if mode == "final" and bus_pins:
    low = min(y0 for y0, y1 in bus_pins)
    high = max(y1 for y0, y1 in bus_pins)
    top.shapes(layers["band"]).insert(db.Box(die.left, low, die.right, high))

# Add the legend east of the die
# Each entry is a swatch and a text on the swatch's layer, and the texts are drawn in the layer colour.
if mode == "final":
    swatch = 6000
    x = die.right + 6000
    y = die.top - 3 * swatch
    shown = set()
    for kind, (colour, outline, label) in styles.items():
        if label is None or label in shown:
            continue
        shown.add(label)
        top.shapes(layers[kind]).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(label, db.Trans(x + swatch + 3000, y + swatch // 2))
        text.valign = db.Text.VAlignCenter
        top.shapes(layers[kind]).insert(text)
        y -= 2 * swatch

# Draw it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (colour, outline, label) in enumerate(styles.values()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = {0: 0, 1: 1, 2: 5}[outline]
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if mode == "final":
    box = die.enlarged(3000, 3000)
    box.right += 75000
    view.zoom_box(db.DBox(box.left * 0.001, box.bottom * 0.001, box.right * 0.001, box.top * 0.001))
else:
    view.zoom_fit()
    box = top.bbox()
width = int(height * box.width() / box.height())
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
