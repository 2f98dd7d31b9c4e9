#!/usr/bin/env python3
# =============================================================================
# check_handoff.py    Hand-off views against the layout that made them
# =============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SHOWN = 5

# Shape of a pin or obstruction: layer and corners in database units
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def unescape(name):
    return name.replace("\\", "")


def rect(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shown(items):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# -----------------------------------------------------------------------------
# DEF: die, placed masters and pins
# -----------------------------------------------------------------------------
def read_def(path):
    design = {"masters": Counter(), "pins": {}}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                design["die"] = tuple(points)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                design["masters"][words[2]] += 1
            elif section == "PINS":
                entry.extend(words)
                if words[-1] == ";":
                    name, pin = def_pin(entry, path)
                    design["pins"][name] = pin
                    entry = []
    for key in ("units", "die"):
        if key not in design:
            raise Unreadable(f"{path}: no {key.upper()}")
    if not design["pins"]:
        raise Unreadable(f"{path}: no PINS section")
    return design


def def_pin(words, path):
    """One PINS entry: its ports' shapes in die coordinates"""
    name = unescape(words[1])
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports, shapes = [], []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
        elif word == "NET":
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
            shapes.append((layer, *numbers))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            ports.append((shapes, origin))
            shapes = []
            index += 6
        else:
            raise Unreadable(f"{path}: pin {name}: cannot read '{word}'")
    if shapes:
        ports.append((shapes, None))
    for port_shapes, origin in ports:
        if origin is None:
            raise Unreadable(f"{path}: pin {name} has a port that is not placed")
        x0, y0, orient = origin
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in port_shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append(rect(layer, x0 + ax, y0 + ay, x0 + bx, y0 + by))
    if pin["direction"] is None or not pin["shapes"]:
        raise Unreadable(f"{path}: pin {name} has no direction or no shape")
    return name, pin


# -----------------------------------------------------------------------------
# LEF: size, pins and obstructions of the level's macro
# -----------------------------------------------------------------------------
def read_lef(path, units):
    text = re.sub(r"#.*", "", Path(path).read_text())
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise Unreadable(f"{path}: ORIGIN {origin.group(1)} {origin.group(2)} is not at 0 0")
    macro = {"name": name, "size": tuple(round(float(value) * units) for value in size.groups()), "pins": {}}

    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        macro["pins"][unescape(pin_name)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": lef_shapes(pin_body, units, f"{path}: pin {pin_name}"),
        }
    pin_count = len(re.findall(r"^\s*PIN\s", body, re.M))
    if pin_count != len(macro["pins"]):
        raise Unreadable(f"{path}: read {len(macro['pins'])} of {pin_count} pins")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    macro["obstructions"] = lef_shapes(obstruction.group(1), units, f"{path}: OBS") if obstruction else []
    return macro


def lef_shapes(body, units, where):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words or words[0] in ("DIRECTION", "USE", "SHAPE") or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [round(float(value) * units) for value in words[-4:]]
            shapes.append(rect(layer, *values))
        else:
            raise Unreadable(f"{where}: cannot read '{' '.join(words[:3])}'")
    if not shapes:
        raise Unreadable(f"{where}: no shape")
    return shapes


# -----------------------------------------------------------------------------
# Liberty: cell, pins, directions and the late clock-to-output of each pin
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r"""
    \s+
  | (?P<open>\w+)\s*\(\s*"?(?P<argument>[^")]*)"?\s*\)\s*\{
  | (?P<close>\}\s*;?)
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
  | (?P<complex>\w+)\s*\((?P<values>(?:[^()"]|"[^"]*")*)\)\s*;?
""", re.X)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    stack = []
    cells, pins, supplies, clock_to_output = [], {}, {}, {}
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}: cannot read line {line}")
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("open"), "name": match.group("argument").strip(), "attributes": {}}
            stack.append(group)
            if group["kind"] == "cell":
                cells.append(group["name"])
        elif match.group("close"):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            group = stack.pop()
            kinds = [item["kind"] for item in stack]
            if group["kind"] == "pin" and "cell" in kinds:
                bus = stack[-1] if stack[-1]["kind"] == "bus" else None
                direction = group["attributes"].get("direction") or (bus and bus["attributes"].get("direction"))
                pins[group["name"]] = direction
                if bus is not None:
                    bus["bits"] = bus.get("bits", 0) + 1
            elif group["kind"] == "bus" and not group.get("bits"):
                raise Unreadable(f"{path}: bus {group['name']} lists no bit")
            elif group["kind"] == "pg_pin":
                supplies[group["name"]] = group["attributes"].get("pg_type")
            elif group["kind"] in ("cell_rise", "cell_fall") and "timing" in kinds:
                timing = stack[kinds.index("timing")]
                pin = stack[max(index for index, kind in enumerate(kinds) if kind == "pin")]["name"]
                late = "sdf_cond" not in timing["attributes"]
                if late and timing["attributes"].get("timing_type") in ("rising_edge", "falling_edge"):
                    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                                                                  group.get("values", ""))]
                    if numbers:
                        key = (pin, timing["attributes"].get("related_pin"), group["kind"])
                        clock_to_output[key] = min(numbers + [clock_to_output.get(key, numbers[0])])
        elif match.group("simple") and stack:
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("complex") and stack and match.group("complex") == "values":
            stack[-1]["values"] = match.group("values")
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    return {"cell": cells[0], "pins": pins, "supplies": supplies, "clock_to_output": clock_to_output}


# -----------------------------------------------------------------------------
# Netlist, SPEF, SDC and pin order
# -----------------------------------------------------------------------------
def read_netlist(path, level):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path}: no module {level}")
    ports = {}
    for direction, low, high, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.replace(",", " ").split():
            name = unescape(name)
            if low:
                first, last = sorted((int(low), int(high)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    masters = Counter(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", module.group(1), re.M))
    if not ports:
        raise Unreadable(f"{path}: module {level} declares no port")
    return ports, masters


def read_spef_ports(path):
    design, ports = None, {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                section = True
            elif section and re.match(r"\*[A-Z_]", line):
                break
            elif section and line.strip():
                words = line.split()
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise Unreadable(f"{path}: cannot read port line '{line.strip()}'")
                ports[unescape(words[0])] = words[1]
    if not ports:
        raise Unreadable(f"{path}: no *PORTS section")
    return design, ports


def read_sdc_ports(path):
    text = Path(path).read_text()
    names = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        names.update(unescape(name) for name in group.split())
    for word in re.findall(r"get_ports\s+([^\s\[\]{}]+)", text):
        names.add(unescape(word))
    if not names:
        raise Unreadable(f"{path}: names no port")
    return names


def read_pin_order(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["edge", "port", "dir", "layer", "x_um", "y_um"]:
        raise Unreadable(f"{path}: no header line")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6:
            raise Unreadable(f"{path}: cannot read '{line}'")
        rows.append((words[1], words[2], words[3], float(words[4]), float(words[5])))
    return rows


def read_stamp(path):
    sums = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] != "text":
            sums[words[1].strip()] = words[0]
    return sums


def read_settings(settings):
    """Module and fill masters of a configuration. A grade's settings source the
    800 MHz grade's by a path from the repository root, where this runs."""
    script = f"source {{{settings}}}\nputs $design(top)\nputs $route(fill_masters)\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != 2 or not lines[0].strip() or not lines[1].split():
        raise Unreadable(f"{settings}: no design(top) or route(fill_masters) ({result.stderr.strip()})")
    return lines[0].strip(), set(lines[1].split())


def read_clocks(path):
    """Each create_clock line by clock name, spaces evened"""
    clocks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*create_clock\s.*-name\s+(\S+)", line)
        if match:
            clocks[match.group(1)] = " ".join(line.split())
    if not clocks:
        raise Unreadable(f"{path}: no create_clock")
    return clocks


def manifest_database(folder):
    """Database path and sha256 that a hand-off manifest names"""
    path = folder / "manifest.txt"
    match = re.search(r"^# Database (\S+), sha256 ([0-9a-f]{64})$", path.read_text(), re.M)
    if not match:
        raise Unreadable(f"{path}: no database line")
    return Path(match.group(1)), match.group(2)


def same_folder(one, other):
    return Path(one).resolve() == Path(other).resolve()


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []

    def check(self, name, faults, detail):
        print(f"{'PASS' if not faults else 'FAIL'}  {self.level:<13} {name:<22} {detail}")
        for fault in faults[:SHOWN]:
            print(f"      {fault}")
        if len(faults) > SHOWN:
            print(f"      and {len(faults) - SHOWN} more")
        if faults:
            self.failed.append(name)


def microns(value, units):
    return f"{value / units:.3f}"


def compare_pins(first, second, names, shapes=True):
    """Faults between two pin tables, each named by its source"""
    faults = []
    first_name, second_name = names
    first_pins, second_pins = first, second
    faults += [f"{pin} only in the {first_name}" for pin in sorted(set(first_pins) - set(second_pins))]
    faults += [f"{pin} only in the {second_name}" for pin in sorted(set(second_pins) - set(first_pins))]
    for pin in sorted(set(first_pins) & set(second_pins)):
        one, other = first_pins[pin], second_pins[pin]
        for key in ("direction", "use") if shapes else ("direction",):
            if one.get(key) != other.get(key):
                faults.append(f"{pin}: {key} {one.get(key)} in the {first_name}, {other.get(key)} in the {second_name}")
        if shapes and sorted(one["shapes"]) != sorted(other["shapes"]):
            only_first = Counter(one["shapes"]) - Counter(other["shapes"])
            only_second = Counter(other["shapes"]) - Counter(one["shapes"])
            faults.append(f"{pin}: shapes {shown(only_first) or 'none'} only in the {first_name}, "
                          f"{shown(only_second) or 'none'} only in the {second_name}")
    return faults


def check_lef(report, lef, design):
    units = design["units"]
    llx, lly, urx, ury = design["die"]
    die = (urx - llx, ury - lly)
    faults = []
    if lef["size"] != die:
        faults.append(f"LEF size {microns(lef['size'][0], units)} x {microns(lef['size'][1], units)} um, "
                      f"DEF die {microns(die[0], units)} x {microns(die[1], units)} um")
    placed = {name: dict(pin, shapes=[rect(layer, x1 - llx, y1 - lly, x2 - llx, y2 - lly)
                                       for layer, x1, y1, x2, y2 in pin["shapes"]])
              for name, pin in design["pins"].items()}
    faults += compare_pins(lef["pins"], placed, ("LEF", "DEF"))
    outside = [shape for shape in lef["obstructions"]
               if shape[1] < 0 or shape[2] < 0 or shape[3] > lef["size"][0] or shape[4] > lef["size"][1]]
    faults += [f"obstruction outside the outline: {shape}" for shape in outside]
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    layers = sorted({shape[0] for shape in lef["obstructions"]})
    report.check("LEF against DEF", faults,
                 f"{lef['name']} {microns(lef['size'][0], units)} x {microns(lef['size'][1], units)} um, "
                 f"{len(lef['pins'])} pins with {shapes} shapes; obstructions on {' '.join(layers)}")


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_liberty(report, corner, liberty, lef):
    faults = []
    if liberty["cell"] != lef["name"]:
        faults.append(f"cell {liberty['cell']}, LEF macro {lef['name']}")
    pins = {name: {"direction": (direction or "none").upper()} for name, direction in liberty["pins"].items()}
    faults += compare_pins(pins, {name: {"direction": pin["direction"]} for name, pin in signal_pins(lef).items()},
                           ("Liberty", "LEF"), shapes=False)
    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    supplies = {name: kinds[pin["use"]] for name, pin in lef["pins"].items() if pin["use"] in kinds}
    if liberty["supplies"] != supplies:
        faults.append(f"supply pins {liberty['supplies']} in the Liberty, {supplies} in the LEF")
    report.check(f"Liberty {corner} against LEF", faults,
                 f"{len(pins)} pins, supplies {' '.join(sorted(liberty['supplies']))}, "
                 f"{len(liberty['clock_to_output'])} clocked output arcs")


def check_corner_order(report, liberties):
    """A slower corner's view gives a longer clock to output on every arc"""
    faults = []
    arcs = set(liberties["SS"]["clock_to_output"])
    for corner in CORNERS:
        missing = arcs ^ set(liberties[corner]["clock_to_output"])
        faults += [f"arc {arc} missing in one corner" for arc in sorted(missing)[:SHOWN]]
    for arc in sorted(arcs):
        delays = [liberties[corner]["clock_to_output"].get(arc) for corner in CORNERS]
        if None not in delays and not delays[0] > delays[1] > delays[2]:
            faults.append(f"{arc[0]} from {arc[1]}, {arc[2]}: "
                          + ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in zip(CORNERS, delays)))
    if not arcs:
        faults.append("no clocked output arc to compare")
    worst = {corner: max(liberties[corner]["clock_to_output"].values(), default=0.0) for corner in CORNERS}
    report.check("corner order", faults,
                 f"{len(arcs)} arcs, SS > TT > FF on each; slowest at least slew and load "
                 + ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS))


def check_netlist(report, ports, masters, lef, fill):
    directions = {name: {"direction": direction.upper()} for name, direction in ports.items()}
    faults = compare_pins(directions, {name: {"direction": pin["direction"]}
                                       for name, pin in signal_pins(lef).items()}, ("netlist", "LEF"), shapes=False)
    faults += [f"{masters[master]} instances of fill master {master}" for master in sorted(fill & set(masters))]
    report.check("netlist against LEF", faults,
                 f"{len(ports)} ports, {sum(masters.values())} instances, no fill ({len(fill)} masters)")


def check_spef(report, corner, design_name, ports, lef, level):
    kinds = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}
    faults = [] if design_name == level else [f"*DESIGN {design_name}"]
    faults += compare_pins({name: {"direction": kinds[kind]} for name, kind in ports.items()},
                           {name: {"direction": pin["direction"]} for name, pin in signal_pins(lef).items()},
                           ("SPEF", "LEF"), shapes=False)
    report.check(f"SPEF {corner} against LEF", faults, f"{len(ports)} ports")


def check_sdc(report, mode, names, lef):
    pins = set(lef["pins"])
    patterns = [re.compile(re.escape(name).replace(r"\*", ".*").replace(r"\?", ".")) for name in names]
    faults = [f"get_ports {name} matches no LEF pin" for name, pattern in zip(sorted(names), patterns)
              if not any(pattern.fullmatch(pin) for pin in pins)]
    report.check(f"SDC {mode} against LEF", faults, f"{len(names)} port names")


def check_clocks(report, mode, written, layout_clocks):
    """The written constraints hold the clocks that the layout's stages timed"""
    faults = [f"{name}: '{written.get(name, 'none')}' written, '{layout_clocks.get(name, 'none')}' in the layout"
              for name in sorted(set(written) | set(layout_clocks)) if written.get(name) != layout_clocks.get(name)]
    periods = []
    for name, line in sorted(written.items()):
        period = re.search(r"-period (\S+)", line)
        periods.append(f"{name} {period.group(1) if period else 'without a period'}")
    report.check(f"SDC {mode} clocks", faults, f"{', '.join(periods)} as in check_setup.{mode}.sdc")


def check_pin_order(report, rows, design):
    units = design["units"]
    expected = Counter()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            expected[(name, pin["direction"].lower(), layer, round((x1 + x2) / 2 / units, 3),
                      round((y1 + y2) / 2 / units, 3))] += 1
    listed = Counter((name, direction, layer, round(x, 3), round(y, 3)) for name, direction, layer, x, y in rows)
    faults = [f"row {row} not in the DEF" for row in sorted(listed - expected)]
    faults += [f"DEF pin shape {row} not listed" for row in sorted(expected - listed)]
    report.check("pin order against DEF", faults, f"{len(rows)} rows")


def check_gds(report, path, design, level, empty, blocks):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"the GDS reader is missing ({error})")
    layout = db.Layout()
    layout.read(str(path))
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [level]:
        raise Unreadable(f"{path}: top cells {tops}, {level} expected")
    top = layout.top_cell()
    faults = []
    units = design["units"]
    llx, lly, urx, ury = (value / units for value in design["die"])
    box = top.dbbox()
    if box.left < llx - 1e-6 or box.bottom < lly - 1e-6 or box.right > urx + 1e-6 or box.top > ury + 1e-6:
        faults.append(f"layout {box} reaches outside the die ({llx}, {lly}; {urx}, {ury})")
    placed = Counter(instance.cell.name for instance in top.each_inst())
    for master, count in sorted(design["masters"].items()):
        if placed[master] != count:
            faults.append(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")
    pattern = re.compile(empty) if empty else None
    hollow = [master for master in design["masters"]
              if layout.has_cell(master) and layout.cell(layout.cell_by_name(master)).is_empty()]
    faults += [f"{master} has no layout" for master in sorted(hollow)
               if not (pattern and pattern.fullmatch(master))]

    for name, folder in blocks.items():
        block = db.Layout()
        block.read(str(folder / f"{name}.gds"))
        for index in layout.layer_indexes():
            block.layer(layout.get_info(index))
        for index in block.layer_indexes():
            layout.layer(block.get_info(index))
        if not layout.has_cell(name):
            faults.append(f"no cell {name}")
        elif not db.LayoutDiff().compare(layout.cell(layout.cell_by_name(name)), block.top_cell(),
                                         db.LayoutDiff.SmartCellMapping):
            faults.append(f"cell {name} differs from {folder / (name + '.gds')}")
    left = sorted(master for master in hollow if pattern and pattern.fullmatch(master))
    report.check("GDS against DEF", faults,
                 f"{sum(design['masters'].values())} instances of {len(design['masters'])} masters, "
                 f"outline {box.width():.3f} x {box.height():.3f} um"
                 + (f", left empty: {' '.join(left)}" if left else "")
                 + (f"; {' '.join(blocks)} as its hand-off GDS" if blocks else ""))


def check_stamps(report, layout, views, config, module):
    """The views were written from the present database of this configuration's
    layout folder, under the configuration's own constraints"""
    faults = []
    named, named_sum = manifest_database(views)
    if not same_folder(named, layout / "10_eco.odb"):
        faults.append(f"the manifest names {named}, not {layout / '10_eco.odb'}")
    elif named_sum != digest(layout / "10_eco.odb"):
        faults.append(f"{named} changed after the manifest was written")
    abstract = read_stamp(layout / "11_abstract.inputs")
    routed = read_stamp(layout / "10_eco.inputs")
    database = [path for path in abstract if path.endswith("/10_eco.odb")]
    parasitics = [path for path in abstract if path.endswith("/10_eco.spef")]
    if len(database) != 1 or len(parasitics) != 1:
        raise Unreadable(f"{layout / '11_abstract.inputs'} lists no database or parasitics")
    if digest(layout / "10_eco.odb") != abstract[database[0]]:
        faults.append(f"{layout / '10_eco.odb'} changed after the views were written")
    for corner in CORNERS:
        if digest(views / f"{module}_{corner}.spef") != abstract[parasitics[0]]:
            faults.append(f"{module}_{corner}.spef is not the parasitics that the views were written from")
    shared = [path for path in abstract if path.startswith("constraints/") and path in routed]
    if not shared:
        raise Unreadable(f"no constraint file in both {layout / '10_eco.inputs'} and 11_abstract.inputs")
    faults += [f"{path} changed between the routed layout and the views" for path in shared
               if abstract[path] != routed[path]]
    own = [f"constraints/{config}.{mode}.sdc" for mode in MODES]
    faults += [f"{path} is not among the constraints of the layout and the views" for path in own if path not in shared]
    graded = re.compile(rf"constraints/{re.escape(module)}_\w+\.({'|'.join(MODES)})\.sdc")
    faults += [f"{path}, another configuration's constraints, made the layout and the views" for path in shared
               if graded.fullmatch(path) and path not in own]
    report.check("views from database", faults,
                 f"{named}, 10_eco.spef, {len(shared)} constraint files with {' '.join(own)}")


def check_blocks(report, layout, blocks):
    """Each block's hand-off views are those that every stage of this level
    read, and come from the layout folder whose views the stages read, which
    holds the other speed grade apart even where a view is the same"""
    stamps = sorted(layout.glob("*.inputs"))
    faults, read = [], 0
    for name, folder in blocks.items():
        database, _ = manifest_database(folder)
        sources = set()
        for view in [f"{name}.lef"] + [f"{name}_{corner}.lib" for corner in CORNERS]:
            expected = digest(folder / view)
            found = 0
            for stamp in stamps:
                for path, value in read_stamp(stamp).items():
                    if Path(path).name == view:
                        found += 1
                        sources.add(str(Path(path).parent))
                        if value != expected:
                            faults.append(f"{stamp.name} read another {view} ({path})")
            if not found:
                faults.append(f"no stamp of {layout} lists {view}")
            read += found
        faults += [f"{folder} holds views of {database.parent}, the stages read views of {source}"
                   for source in sorted(sources) if not same_folder(source, database.parent)]
    report.check("block views in stamps", faults, f"{read} entries in {len(stamps)} stamps")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Compare a configuration's hand-off views with the routed database that they were written from.")
    parser.add_argument("config", help="configuration, such as pagg_slice_1g")
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder of the configuration")
    parser.add_argument("--layout", type=Path, required=True, help="layout folder with 10_eco.def and the stamps")
    parser.add_argument("--settings", type=Path, required=True,
                        help="layout settings, for the module and the fill masters")
    parser.add_argument("--block", action="append", default=[], help="MODULE=FOLDER of a hardened block's views")
    parser.add_argument("--empty", default="", help="pattern of masters that have no layout of their own")
    arguments = parser.parse_args()
    config, views, layout = arguments.config, arguments.views, arguments.layout
    blocks = dict(item.split("=", 1) for item in arguments.block)
    blocks = {name: Path(folder) for name, folder in blocks.items()}
    report = Report(config)

    try:
        module, fill = read_settings(arguments.settings)
        expected = [views / name for name in
                    [f"{module}.gds", f"{module}.lef", f"{module}.v", f"{module}.pins"]
                    + [f"{module}_{corner}.lib" for corner in CORNERS]
                    + [f"{module}_{corner}.spef" for corner in CORNERS]
                    + [f"{module}.{mode}.sdc" for mode in MODES]]
        expected += [views / "manifest.txt"]
        expected += [folder / f"{name}{suffix}" for name, folder in blocks.items()
                     for suffix in [".gds", ".lef"] + [f"_{corner}.lib" for corner in CORNERS]]
        expected += [folder / "manifest.txt" for folder in blocks.values()]
        expected += [layout / name for name in ("10_eco.def", "10_eco.odb", "10_eco.inputs", "11_abstract.inputs")]
        expected += [layout / f"check_setup.{mode}.sdc" for mode in MODES]
        missing = [str(path) for path in expected if not path.is_file()]
        if missing:
            raise Unreadable(f"missing: {shown(missing)}")

        design = read_def(layout / "10_eco.def")
        lef = read_lef(views / f"{module}.lef", design["units"])
        check_lef(report, lef, design)
        liberties = {corner: read_liberty(views / f"{module}_{corner}.lib") for corner in CORNERS}
        for corner in CORNERS:
            check_liberty(report, corner, liberties[corner], lef)
        check_corner_order(report, liberties)
        ports, masters = read_netlist(views / f"{module}.v", module)
        check_netlist(report, ports, masters, lef, fill)
        for corner in CORNERS:
            check_spef(report, corner, *read_spef_ports(views / f"{module}_{corner}.spef"), lef, module)
        for mode in MODES:
            check_sdc(report, mode, read_sdc_ports(views / f"{module}.{mode}.sdc"), lef)
            check_clocks(report, mode, read_clocks(views / f"{module}.{mode}.sdc"),
                         read_clocks(layout / f"check_setup.{mode}.sdc"))
        check_pin_order(report, read_pin_order(views / f"{module}.pins"), design)
        check_gds(report, views / f"{module}.gds", design, module, arguments.empty, blocks)
        check_stamps(report, layout, views, config, module)
        if blocks:
            check_blocks(report, layout, blocks)
    except (Unreadable, OSError) as error:
        report.check("readable", [str(error)], "a view or the layout could not be read")

    if report.failed:
        print(f"check_handoff: {config}: FAIL, {len(report.failed)} checks differ: {', '.join(report.failed)}")
        return 1
    print(f"check_handoff: {config}: views match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
