# Layout pictures for the README, drawn with KLayout
#
# A stage's layout from its DEF, without the upper grid layers:
#   klayout -zz -r flow/common/picture.py -rd design=DEF -rd lefs=LEFS -rd png=PNG -rd width=W -rd height=H
# The top's plan from the shape list that picture.tcl writes:
#   klayout -zz -r flow/common/picture.py -rd shapes=LIST -rd png=PNG -rd width=W
import re
import pya


def draw_layout():
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    view = pya.LayoutView()
    view.load_layout(design, options, True)
    view.max_hier()

    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if re.match(r"^(M[5-9]|V[4-8])", properties.source):
            properties.visible = False
        layer.next()

    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.save_image(png, int(width), int(height))


def mix(color, share):
    """Color between white (share 0) and color (share 1), as 0xRRGGBB."""
    value = 0
    for shift in (16, 8, 0):
        channel = (color >> shift) & 0xFF
        value |= round(255 - share * (255 - channel)) << shift
    return value


def darken(color):
    """Color at 55% of its brightness, as 0xRRGGBB."""
    return sum(round(((color >> shift) & 0xFF) * 0.55) << shift for shift in (16, 8, 0))


def blend(under, above, share):
    """ARGB pixel with share of above over under."""
    value = 0xFF000000
    for shift in (16, 8, 0):
        low = (under >> shift) & 0xFF
        high = (above >> shift) & 0xFF
        value |= round(low + share * (high - low)) << shift
    return value


def draw_plan():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plan")
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    layers = {}

    def layer(name, color, stipple=0, frame=None):
        index = layout.layer(len(layers) + 1, 0, name)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{len(layers) + 1}/0"
        properties.name = name
        properties.fill_color = color
        properties.frame_color = color if frame is None else frame
        properties.dither_pattern = stipple
        properties.width = 1
        layers[name] = index
        return view.insert_layer(view.end_layers(), properties)

    def box(name, x1, y1, x2, y2):
        top.shapes(layers[name]).insert(pya.DBox(x1, y1, x2, y2))

    def text(name, string, x, y, height, rotate=False):
        generator = pya.TextGenerator.default_generator()
        region = generator.text(string, layout.dbu, height / generator.dheight())
        center = region.bbox().center()
        region.move(-center.x, -center.y)
        if rotate:
            region.transform(pya.Trans.R90)
        region.move(round(x / layout.dbu), round(y / layout.dbu))
        top.shapes(layers[name]).insert(region)

    # shape list
    records = [line.split() for line in open(shapes) if line.strip()]
    die = next(list(map(float, record[1:5])) for record in records if record[0] == "die")
    macros = [(record[1], record[2], list(map(float, record[3:7]))) for record in records if record[0] == "macro"]
    srams = [(name, bounds) for master, name, bounds in macros if master.startswith("fakeregfile")]
    tiles = [(name, bounds) for master, name, bounds in macros if not master.startswith("fakeregfile")]
    column = [min(b[0] for _, b in tiles), min(b[1] for _, b in tiles),
              max(b[2] for _, b in tiles), max(b[3] for _, b in tiles)]

    # strips and their colors
    hues = {"west": 0x2f6db5, "east": 0xd0741e, "south": 0x3d8f35, "north": 0x808080}

    def strip(x, y):
        if x < column[0]:
            return "west"
        if x > column[2]:
            return "east"
        if y < column[1]:
            return "south"
        return "north"

    # Later layers are drawn over earlier ones.
    levels = (0.08, 0.2, 0.35, 0.5)
    for name, hue in hues.items():
        layer(name, mix(hue, 0.1))
        for level in range(1, len(levels) + 1):
            layer(f"{name} {level}", mix(hue, 0.12 + 0.14 * level))
    layer("tile", 0xeae6dc, 0, 0x606060)
    layer("sram", 0x6a3d9a, 0, 0x3f2260)
    straps = [layer("strap", 0x707070), layer("strap VDD_TOK", 0xd01010)]
    pin_colors = {"s_axis": hues["west"], "m_desc": hues["east"], "txt": 0x6a3d9a, "other": hues["south"]}
    for group, color in pin_colors.items():
        layer("pin " + group, color)
    layer("sram label", 0xffffff)
    layer("label", 0x606060)
    for name, hue in hues.items():
        layer(name + " label", darken(hue))
    layer("die", 0x303030, 1)

    # strip tints
    core = next(list(map(float, record[1:5])) for record in records if record[0] == "core")
    box("west", core[0], core[1], column[0], core[3])
    box("east", column[2], core[1], core[2], core[3])
    box("south", column[0], core[1], column[2], column[1])

    # cell density
    for record in records:
        if record[0] != "cells":
            continue
        x1, y1, x2, y2, density = map(float, record[1:6])
        level = sum(density >= limit for limit in levels)
        if level:
            box(f"{strip((x1 + x2) / 2, (y1 + y2) / 2)} {level}", x1, y1, x2, y2)

    # macros
    for name, bounds in tiles:
        box("tile", *bounds)
        index = re.search(r"(\d+)\D*$", name).group(1)
        text("label", f"TILE {index}", (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2, 7)
    for name, bounds in srams:
        box("sram", *bounds)
        index = re.search(r"(\d+)", name).group(1)
        text("sram label", f"SRAM {index}", (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2, 3.6, True)

    # M8 and M9 straps, drawn thin at their centre lines
    for record in records:
        if record[0] != "strap":
            continue
        net = record[1]
        x1, y1, x2, y2 = map(float, record[3:7])
        name = "strap VDD_TOK" if net == "VDD_TOK" else "strap"
        if x2 - x1 < y2 - y1:
            middle = (x1 + x2) / 2
            box(name, middle - 0.25, y1, middle + 0.25, y2)
        else:
            middle = (y1 + y2) / 2
            box(name, x1, middle - 0.25, x2, middle + 0.25)

    # pins as ticks outside the die edge
    tick = 2.0
    for record in records:
        if record[0] != "pin":
            continue
        group = next((prefix for prefix in pin_colors if record[1].startswith(prefix)), "other")
        x1, y1, x2, y2 = map(float, record[2:6])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if x1 <= die[0]:
            box("pin " + group, die[0] - tick, y - 0.05, die[0], y + 0.05)
        elif x2 >= die[2]:
            box("pin " + group, die[2], y - 0.05, die[2] + tick, y + 0.05)
        elif y1 <= die[1]:
            box("pin " + group, x - 0.05, die[1] - tick, x + 0.05, die[1])
        else:
            box("pin " + group, x - 0.05, die[3], x + 0.05, die[3] + tick)

    # strip labels
    middle = (column[1] + column[3]) / 2
    text("west label", "INGEST REGISTERS", (core[0] + column[0]) / 2, middle, 6, True)
    sram_left = min(bounds[0] for _, bounds in srams)
    text("east label", "DESCRIPTORS AND TEXT PORT", (column[2] + sram_left) / 2, middle, 6, True)
    text("south label", "APB, SEQUENCER, TEST", (column[0] + column[2]) / 2, (core[1] + column[1]) / 2, 5)

    box("die", *die)

    # The straps are drawn at 30% over the rest: one image without them, one
    # with them, mixed pixel by pixel.
    view.max_hier()
    margin = tick + 2
    target = pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
    pixels = int(width)
    height = round(pixels * target.height() / target.width())
    for strap in straps:
        strap.visible = False
    image = view.get_pixels_with_options(pixels, height, 1, 3, 0, target)
    for strap in straps:
        strap.visible = True
    over = view.get_pixels_with_options(pixels, height, 1, 3, 0, target)
    for y in range(height):
        for x in range(pixels):
            above = over.pixel(x, y)
            under = image.pixel(x, y)
            if above != under:
                image.set_pixel(x, y, blend(under, above, 0.3))
    image.write_png(png)


if "shapes" in globals():
    draw_plan()
else:
    draw_layout()
