# layout picture with the spare sets marked: spares_picture.py DEF PICTURE LEF...
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def components(def_path):
    units = 1000
    text = open(def_path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            placed.append((name, master, int(x) / units, int(y) / units, orient))
    box = [int(value) / units for value in die.groups()]
    return box, placed


def main():
    def_path, picture = sys.argv[1], sys.argv[2]
    sizes = macro_sizes(sys.argv[3:])
    die, placed = components(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dedisp")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "spare"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    spares = 0
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if "tapvpwrvgnd" in master or "__fill_" in master:
            continue
        if name.startswith("spare_"):
            # each spare cell is drawn 6 um wide so that a set shows at the picture's scale
            top.shapes(layers["spare"]).insert(db.DBox(x - 2, y - 2, x + width + 2, y + height + 2))
            spares += 1
        elif master.startswith("sky130_sram"):
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
        else:
            top.shapes(layers["cell"]).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    style = {"die": (0x000000, 0x000000, 1), "macro": (0x6f8fb0, 0x3d5a78, 0),
             "cell": (0xb8b8b8, 0xb8b8b8, 0), "spare": (0xd62020, 0x8a0000, 0)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        key = list(layers)[properties.source_layer - 1]
        fill, frame, dither = style[key]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.transparent = key == "die"
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])) + 20)
    print(f"{spares} spare cells marked in {picture}")


main()
