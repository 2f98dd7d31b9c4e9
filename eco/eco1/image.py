# =============================================================================
# image.py    Picture of the cells that ECO 1 added to the routed top
# =============================================================================
# Compares the start's DEF with the ECO's and draws the die: start cells
# grey, slices and SRAMs dark, added cells red and resized cells blue. The
# picture is cut to the window round the changed cells, with a margin.
#
#   python image.py --start START.def --eco ECO.def --lef A.lef [B.lef ..]
#                   --image OUT.png [--margin UM] [--pixels N]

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
        raise SystemExit(f"image: {path} has no units, die area or placed components")
    if len(cells) != declared:
        raise SystemExit(f"image: {path} declares {declared} components and {len(cells)} were read")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--pixels", type=int, default=1400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, start = read_def(arguments.start)
    _, _, eco = read_def(arguments.eco)

    def filler(master):
        return master.startswith(("FILLER", "DECAP", "TAPCELL"))

    added = [name for name, cell in eco.items() if name not in start and not filler(cell[0])]
    resized = [name for name, cell in eco.items()
               if name in start and not filler(cell[0]) and start[name][0] != cell[0]]
    if not added:
        raise SystemExit("image: the ECO's DEF adds no cell to the start's")
    missing = sorted({eco[name][0] for name in eco if eco[name][0] not in sizes})
    if missing:
        raise SystemExit(f"image: no LEF size for {', '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco1")
    layers = {key: layout.layer(index, 0) for index, key in enumerate(["cell", "block", "added", "resized", "die"])}
    top.shapes(layers["die"]).insert(db.Box(*die))

    def box(cell):
        master, x, y, orient = cell
        width, height = sizes[master]
        width, height = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    marked = set(added) | set(resized)
    for name, cell in eco.items():
        if filler(cell[0]) or name in marked:
            continue
        kind = "block" if sizes[cell[0]][0] > 5.0 else "cell"
        top.shapes(layers[kind]).insert(box(cell))
    window = db.Box()
    for name in added:
        shape = box(eco[name])
        top.shapes(layers["added"]).insert(shape)
        window += shape
    for name in resized:
        shape = box(eco[name])
        top.shapes(layers["resized"]).insert(shape)
        window += shape

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"die": ("#000000", 1), "block": ("#404040", 0), "cell": ("#a8a8a8", 0),
              "added": ("#e00000", 0), "resized": ("#1060ff", 0)}
    view.clear_layers()
    for key in ["die", "block", "cell", "resized", "added"]:
        color, dither = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(key)}/0@1"
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    margin = round(arguments.margin * units)
    window = window.enlarged(margin, margin) & db.Box(*die)
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    height = round(arguments.pixels * window.height() / window.width())
    view.save_image(arguments.image, arguments.pixels, height)
    print(f"image: {len(added)} cells added and {len(resized)} resized in the window "
          f"({window.left / units:.1f}, {window.bottom / units:.1f}) to "
          f"({window.right / units:.1f}, {window.top / units:.1f}) um, {arguments.image}")


if __name__ == "__main__":
    sys.exit(main())
