# ============================================================================
# layout_image.py : placement picture of a DEF
# ============================================================================

# Run in KLayout: klayout -b -rd source=IN.def -rd png=OUT.png -r flow/layout_image.py
# Cells are drawn as filled boxes by kind, so density and the bands show.
# Filler and decap cells are left out.
# Optional: -rd pixels=WIDTH (1500 by default).

import os
import re

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

sizes = {}
for name in os.listdir(platform):
    if name.endswith(".lef"):
        text = open(os.path.join(platform, name)).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

kinds = [
    ("register file", 0x303030, r"^fakeregfile"),
    ("scan flop",     0x2f5fb0, r"^SDFH"),
    ("plain flop",    0xc03030, r"^(DFF|DHL|DLL|ICG)"),
    ("tap",           0xa0a0a0, r"^TAPCELL"),
    ("buffer",        0x40a040, r"^(BUF|HB|INV|CKINV)"),
    ("logic",         0x9db8e0, r""),
]

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("dmc")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
outline = layout.layer(100, 0)
blockage = layout.layer(101, 0)

x0, y0, x1, y1 = die
top.shapes(outline).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)], units // 4))

# Clock controllers get a ring and a name, register files a name, so both
# can be found at the picture's size.
marker = layout.layer(102, 0)
label = layout.layer(103, 0)
controllers = {}

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for instance, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if re.match(r"(FILLER|DECAP)", master):
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = next(name for name, _, pattern in kinds if re.search(pattern, master))
    x, y = int(x), int(y)
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + int(width * units), y + int(height * units)))
    controller = re.match(r"(u_[nm]clk_occ)\.u_(icg|mux)$", instance.replace("\\", ""))
    if controller:
        controllers.setdefault(controller.group(1), []).append((x, y))
    if kind == "register file":
        name = instance.replace("\\", "").split(".")[0]
        top.shapes(label).insert(pya.Text(name, pya.Trans(x + units, y + int(height * units) // 2)))

for name, points in controllers.items():
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    radius = 4 * units
    top.shapes(marker).insert(pya.Box(x - radius, y - radius, x + radius, y + radius))
    top.shapes(label).insert(pya.Text(name, pya.Trans(x + radius + units, y)))

# Pins as small squares on the die edge
pins = text[text.index("\nPINS"):text.index("END PINS")] if "\nPINS" in text else ""
pin_layer = layout.layer(104, 0)
for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
    x, y = int(x), int(y)
    top.shapes(pin_layer).insert(pya.Box(x - units // 2, y - units // 2, x + units // 2, y + units // 2))

if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for box in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
        top.shapes(blockage).insert(pya.Box(*[int(value) for value in box]))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)

for name, color, _ in kinds:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layout.get_info(layers[name]).layer)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

for layer, color, pattern in ((outline, 0x000000, 0), (blockage, 0xe08000, 1), (marker, 0xd000d0, 1),
                              (pin_layer, 0xe05000, 0), (label, 0x000000, 0)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
pixels = int(globals().get("pixels", 1500))
view.save_image(png, pixels, int(pixels * (y1 - y0) / (x1 - x0)))
