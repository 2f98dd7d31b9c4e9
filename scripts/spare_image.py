# =============================================================================
# spare_image.py    Picture of a level's spare cell islands
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units, die, cells, declared = None, None, {}, None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if units is None or die is None or not cells:
        raise SystemExit(f"spare_image: {path} has no units, die area or placed components")
    if len(cells) != declared:
        raise SystemExit(f"spare_image: {path} declares {declared} components and {len(cells)} were read")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw a routed level with its spare islands marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--pixels", type=int, default=1000)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, cells = read_def(arguments.def_file)
    missing = sorted({cell[0] for cell in cells.values() if cell[0] not in sizes})
    if missing:
        raise SystemExit(f"spare_image: no LEF size for {', '.join(missing[:5])}")

    def filler(master):
        return master.startswith(("FILLER", "DECAP", "TAPCELL"))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    keys = ["cell", "block", "spare", "island", "die"]
    layers = {key: layout.layer(index, 0) for index, key in enumerate(keys)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    def box(cell):
        master, x, y, orient = cell
        width, height = sizes[master]
        width, height = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    # Each island framed 2 um wider than its cells, so that it shows at
    # the scale of the whole die
    islands = {}
    for name, cell in cells.items():
        if name.startswith(arguments.prefix):
            shape = box(cell)
            top.shapes(layers["spare"]).insert(shape)
            island = name[len(arguments.prefix):].split("_")[0]
            islands[island] = islands.get(island, db.Box()) + shape
        elif not filler(cell[0]):
            kind = "block" if sizes[cell[0]][0] > 5.0 else "cell"
            top.shapes(layers[kind]).insert(box(cell))
    if not islands:
        raise SystemExit(f"spare_image: {arguments.def_file} holds no cell named {arguments.prefix}*")
    margin = round(2.0 * units)
    for shape in islands.values():
        frame = shape.enlarged(margin, margin)
        top.shapes(layers["island"]).insert(frame)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"die": ("#000000", 1), "block": ("#404040", 0), "cell": ("#b8b8b8", 0),
              "spare": ("#e00000", 0), "island": ("#e00000", 1)}
    view.clear_layers()
    for key in ["die", "block", "cell", "island", "spare"]:
        color, dither = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{keys.index(key)}/0@1"
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = dither
        properties.width = 2 if key == "island" else 1
        view.insert_layer(view.end_layers(), properties)
    window = db.Box(*die)
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    height = round(arguments.pixels * window.height() / window.width())
    view.save_image(arguments.image, arguments.pixels, height)
    count = sum(1 for name in cells if name.startswith(arguments.prefix))
    print(f"spare_image: {len(islands)} islands, {count} spare cells, {arguments.image}")


if __name__ == "__main__":
    sys.exit(main())
