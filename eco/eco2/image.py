# =============================================================================
# image.py    Picture of ECO 2's rerouted nets and spares
# =============================================================================

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HANDSHAKE = re.compile(r"^handshake\s+(\S+)\s+island\s+(\S+)\s+at\s+([\d.]+)\s+um:\s+(\S+)\s+\((\S+)\)\s+and\s+(\S+)\s+\((\S+)\)\s*$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
METAL = re.compile(r"^M\d+$")


def fail(message):
    raise SystemExit(f"image: {message}")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def read_report(path):
    touched, spares, counts = [], {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "touched" and len(words) == 2:
                touched.append(words[1])
            elif words[0] == "handshake":
                match = HANDSHAKE.match(line)
                if not match:
                    fail(f"{path}: cannot read '{line.strip()}'")
                spares[match.group(4)] = match.group(5)
                spares[match.group(6)] = match.group(7)
            elif words[0] in ("nets_touched", "spares_used") and len(words) == 2:
                counts[words[0]] = int(words[1])

    # The count lines guard against a report cut short
    for key, found in (("nets_touched", len(touched)), ("spares_used", len(spares))):
        if key not in counts:
            fail(f"{path} has no {key} line")
        if counts[key] != found:
            fail(f"{path} gives {key} {counts[key]} and lists {found}")
    if not touched or not spares:
        fail(f"{path} names no touched net or no used spare")
    return touched, spares


# -----------------------------------------------------------------------------
# LEF: cell sizes, routing widths, via layers
# -----------------------------------------------------------------------------

def read_lefs(paths):
    sizes, widths, vias = {}, {}, {}
    for path in paths:
        macro = layer = via = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                elif words[0] == "VIA" and len(words) >= 2 and not macro:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER" and len(words) >= 2:
                    if METAL.match(words[1]):
                        vias[via].append(words[1])
                elif via and words[:2] == ["END", via]:
                    via = None
                elif words[0] == "LAYER" and len(words) >= 2 and not macro and not via:
                    layer = words[1]
                elif layer and words[0] == "WIDTH" and len(words) >= 2 and layer not in widths:
                    widths[layer] = float(words[1])
                elif layer and words[:2] == ["END", layer]:
                    layer = None
    return sizes, widths, vias


# -----------------------------------------------------------------------------
# DEF: components, vias and the touched nets' statements
# -----------------------------------------------------------------------------

def read_def(path, touched):
    units, cells, vias, statements = None, {}, {}, {}
    declared = {"COMPONENTS": None, "NETS": None}
    section, statement, current, nets = None, [], None, 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if line.startswith(("COMPONENTS ", "NETS ", "VIAS ")):
                section = line.split()[0]
                if section in declared:
                    declared[section] = int(line.split()[1])
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "VIAS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    words = " ".join(statement).split()
                    statement = []
                    if "LAYERS" in words:
                        start = words.index("LAYERS") + 1
                        metals = [word for word in words[start:start + 3] if METAL.match(word)]
                    else:
                        metals = sorted({words[index + 1] for index, word in enumerate(words[:-1])
                                         if word == "RECT" and METAL.match(words[index + 1])})
                    vias[words[1]] = metals
            elif section == "NETS":
                if current is None:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "-":
                        nets += 1
                        current = words[1]
                if current in touched:
                    statements.setdefault(current, []).append(line)
                if line.rstrip().endswith(";"):
                    current = None

    if units is None or not cells:
        fail(f"{path} has no units or no placed components")
    if len(cells) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components and {len(cells)} were read")
    if nets != declared["NETS"]:
        fail(f"{path} declares {declared['NETS']} nets and {nets} were read")
    return units, cells, vias, {name: " ".join(text) for name, text in statements.items()}


# -----------------------------------------------------------------------------
# Regular wiring
# -----------------------------------------------------------------------------

def via_metals(name, def_vias, lef_vias):
    metals = def_vias.get(name) or lef_vias.get(name)
    if not metals:
        digits = re.match(r"^(?:VIA|via)(\d)_?(\d)", name)
        metals = [f"M{digits.group(1)}", f"M{digits.group(2)}"] if digits else []
    if len(metals) != 2:
        fail(f"via {name} has no known pair of metal layers")
    return metals


def parse_wiring(net, text, def_vias, lef_vias):
    """Return wire runs (layer, points), patches (layer, box) and vias (name, point)."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    runs, patches, vias = [], [], []
    index, wiring = 0, False
    layer, point, run = None, None, None

    def close():
        if run and len(run[1]) >= 2:
            runs.append(run)

    def read_point(at):
        if tokens[at] != "(":
            fail(f"net {net}: expected '(' at token {at}, found '{tokens[at]}'")
        end = tokens.index(")", at)
        values = tokens[at + 1:end]
        if len(values) not in (2, 3):
            fail(f"net {net}: point with {len(values)} values at token {at}")
        if point is None and "*" in values[:2]:
            fail(f"net {net}: '*' with no previous point at token {at}")
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        return (x, y), end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == ";":
            break
        if word == "+":
            keyword = tokens[index + 1]
            wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if wiring:
                close()
                layer, point, run = tokens[index], None, None
                index += 1
            continue
        if not wiring:
            index += 1
            continue

        if word == "NEW":
            close()
            layer, point, run = tokens[index + 1], None, None
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            point, index = read_point(index)
            if run is None:
                run = (layer, [point])
            else:
                run[1].append(point)
        elif word == "VIRTUAL":
            close()
            point, index = read_point(index + 1)
            run = (layer, [point])
        elif word == "RECT":
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {net}: cannot read RECT at token {index}")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            patches.append((layer, db.Box(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index += 7
        elif point is not None and (word in def_vias or word in lef_vias or re.match(r"^(?:VIA|via)\d", word)):
            metals = via_metals(word, def_vias, lef_vias)
            if layer not in metals:
                fail(f"net {net}: via {word} at {point} does not reach {layer}")
            vias.append((word, point))
            close()
            layer = metals[1] if metals[0] == layer else metals[0]
            run = (layer, [point])
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            fail(f"net {net}: unexpected '{word}' at token {index}")
    close()
    return runs, patches, vias


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw ECO 2's rerouted nets and the spare cells they use.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--pixels", type=int, default=1000)
    parser.add_argument("--margin", type=float, default=5.0)
    arguments = parser.parse_args()

    touched, used = read_report(arguments.report)
    sizes, widths, lef_vias = read_lefs(arguments.lef)
    units, cells, def_vias, statements = read_def(arguments.def_file, set(touched))

    missing = [name for name in touched if name not in statements]
    if missing:
        fail(f"touched net {', '.join(missing)} not found in {arguments.def_file}")
    for name, master in used.items():
        if name not in cells:
            fail(f"used spare {name} not found in {arguments.def_file}")
        if cells[name][0] != master:
            fail(f"used spare {name} is placed as {cells[name][0]}, the report says {master}")
    unsized = sorted({cell[0] for cell in cells.values() if cell[0] not in sizes})
    if unsized:
        fail(f"no LEF size for {', '.join(unsized[:5])}")

    def box(cell):
        master, x, y, orient = cell
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    # Wires
    wiring = {}
    window = db.Box()
    for name in touched:
        runs, patches, vias = parse_wiring(name, statements[name], def_vias, lef_vias)
        if not runs and not vias:
            fail(f"touched net {name} has no wiring in {arguments.def_file}")
        wiring[name] = (runs, patches, vias)
        for _, points in runs:
            for x, y in points:
                window += db.Point(x, y)
        for _, shape in patches:
            window += shape
        for _, (x, y) in vias:
            window += db.Point(x, y)
    for name in used:
        window += box(cells[name])
    margin = round(arguments.margin * units)
    window = window.enlarged(margin, margin)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco2")
    keys = ["cell", "block", "spare", "used", "acknowledge", "other", "M2", "M3", "M4", "via", "halo", "scale"]
    layers = {key: layout.layer(index, 0) for index, key in enumerate(keys)}

    # Cells in the window
    for name, cell in cells.items():
        if cell[0].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        shape = box(cell)
        if not shape.overlaps(window):
            continue
        if name in used:
            kind = "used"
        elif name.startswith("spare_"):
            kind = "spare"
        elif "acknowledge_q" in name:
            kind = "acknowledge"
        else:
            kind = "block" if sizes[cell[0]][0] > 5.0 else "cell"
        top.shapes(layers[kind]).insert(shape & window)

    # Used spares sit under their own pin vias, so each also gets a red
    # ring drawn above the wires
    ring = round(0.25 * units)
    for name in used:
        top.shapes(layers["halo"]).insert(box(cells[name]).enlarged(ring, ring))

    # Island labels
    islands = {name.split("_")[1]: db.Box() for name in used}
    for name, cell in cells.items():
        if name.startswith("spare_") and name.split("_")[1] in islands:
            islands[name.split("_")[1]] += box(cell)
    for island, shape in islands.items():
        top.shapes(layers["scale"]).insert(db.Text(f"island {island}", db.Trans(shape.left, shape.top + ring)))

    # M2 and M3 are 18 nm wide, about half a pixel here, so every wire is
    # drawn at least 0.1 um wide
    drawn = round(0.1 * units)
    via_size = round(0.12 * units)
    lengths, via_count = {}, 0
    for runs, patches, vias in wiring.values():
        for layer, points in runs:
            key = layer if layer in layers else "other"
            width = max(drawn, round(widths.get(layer, 0.0) * units))
            path = db.Path([db.Point(x, y) for x, y in points], width, width // 2, width // 2)
            top.shapes(layers[key]).insert(path)
            length = sum(math.hypot(b[0] - a[0], b[1] - a[1]) for a, b in zip(points, points[1:]))
            lengths[layer] = lengths.get(layer, 0.0) + length / units
        for layer, shape in patches:
            top.shapes(layers[layer if layer in layers else "other"]).insert(shape)
        for _, (x, y) in vias:
            half = via_size // 2
            top.shapes(layers["via"]).insert(db.Box(x - half, y - half, x + half, y + half))
            via_count += 1

    # Scale bar
    span = window.width() / units / 8
    bar = max(step for step in (0.5, 1, 2, 5, 10, 20, 50, 100) if step <= max(span, 0.5))
    left, bottom = window.left + margin // 5, window.bottom + margin // 5
    top.shapes(layers["scale"]).insert(db.Box(left, bottom, left + round(bar * units), bottom + round(0.15 * units)))
    label = f"{bar:g} um"
    top.shapes(layers["scale"]).insert(db.Text(label, db.Trans(left, bottom + round(0.4 * units))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", f"{window.width() / units / 60:.2f}")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"block": ("#606060", "#a0a0a0", 1), "cell": ("#909090", "#dcdcdc", 0),
              "spare": ("#e00000", "#e00000", 1), "used": ("#a00000", "#e00000", 0),
              "acknowledge": ("#b05000", "#ff9900", 0), "other": ("#404040", "#404040", 0),
              "M2": ("#0030ff", "#0030ff", 0), "M3": ("#00a000", "#00a000", 0),
              "M4": ("#e000e0", "#e000e0", 0), "via": ("#000000", "#000000", 0),
              "halo": ("#e00000", "#e00000", 1), "scale": ("#000000", "#000000", 0)}
    view.clear_layers()
    for key in ["block", "cell", "spare", "used", "acknowledge", "other", "M4", "M3", "M2", "via", "halo", "scale"]:
        frame, fill, dither = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{keys.index(key)}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = dither
        properties.width = 2 if key in ("spare", "halo") else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    height = round(arguments.pixels * window.height() / window.width())
    view.save_image(arguments.image, arguments.pixels, height)

    print(f"image: window ({window.left / units:.3f} {window.bottom / units:.3f}) "
          f"({window.right / units:.3f} {window.top / units:.3f}) um, "
          f"{window.width() / units:.1f} x {window.height() / units:.1f} um, scale bar {label}")
    shown = sorted(set(lengths) | {"M2", "M3", "M4"}, key=lambda key: int(key[1:]))
    wire = ", ".join(f"{layer} {lengths.get(layer, 0.0):.1f} um" for layer in shown)
    print(f"image: {len(wiring)} nets drawn, {wire}, {via_count} vias, "
          f"{len(used)} spares used, {arguments.image} {arguments.pixels} x {height}")


if __name__ == "__main__":
    sys.exit(main())
