#!/usr/bin/env python3
# =============================================================================
# spare_report.py    Spare cell islands of a routed level
# =============================================================================

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

from check_cells import PHYSICAL, STANDARD_CELL
from check_floorplan import core_area, master_size, read_def, read_lef_sizes, read_settings, spare_prefix, tcl_list

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L)$")
ROTATED = {"E", "W", "FE", "FW"}
REACH_UM = 10.0
LISTED_FAULTS = 20


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_lef_pins(paths, masters):
    """Direction of each signal pin of the given masters."""
    pins = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            if macro.group(1) not in masters:
                continue
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                found[pin.group(1)] = direction.group(1) if direction else "none"
            pins[macro.group(1)] = found
    return pins


def spare_cells(design, prefix, faults):
    """Spare instances by island, each marked as logic or tie."""
    name_form = re.compile(rf"{re.escape(prefix)}(\d\d)_(?:(\d\d)|tie(\d+))")
    islands = {}
    for name, component in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = name_form.fullmatch(name)
        if not match:
            faults.append(f"{name} is named neither {prefix}<II>_<NN> nor {prefix}<II>_tie<K>")
            continue
        cell = dict(component, name=name, island=match.group(1), tie=match.group(3) is not None)
        islands.setdefault(match.group(1), []).append(cell)
    return {island: sorted(cells, key=lambda cell: (cell["tie"], cell["name"]))
            for island, cells in sorted(islands.items())}


def outline(component, sizes, unit):
    """Lower left corner and upper right corner of a placed cell, in um."""
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"] / unit, component["y"] / unit
    return x, y, x + width, y + height


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_islands(islands, settings, pins, faults):
    tie_master = settings["spare"]["tie"]
    logic_masters = Counter(tcl_list(settings["spare"]["masters"]))
    for island, cells in islands.items():
        ties = [cell for cell in cells if cell["tie"]]
        if not ties:
            faults.append(f"island {island} has no tie cell")
        found = Counter(cell["master"] for cell in cells if not cell["tie"])
        if found != logic_masters:
            missing = sorted((logic_masters - found).elements())
            extra = sorted((found - logic_masters).elements())
            faults.append(f"island {island} differs from spare(masters):"
                          + (f" missing {', '.join(missing)}" if missing else "")
                          + (f" extra {', '.join(extra)}" if extra else ""))
        for cell in cells:
            if cell["status"] != "FIXED":
                faults.append(f"{cell['name']} is {cell['status']}, not FIXED")
            if not THRESHOLD.search(cell["master"]):
                faults.append(f"{cell['name']} has master {cell['master']}, neither RVT nor LVT")
            if cell["tie"] and cell["master"] != tie_master:
                faults.append(f"{cell['name']} has master {cell['master']}, not {tie_master}")
            if cell["master"] not in pins:
                faults.append(f"{cell['name']}: no LEF pins for {cell['master']}")


def check_connections(islands, design, pins, faults, allow_used=False):
    """Ties and open outputs; with allow_used, the spares that a metal change took, by name."""
    spares = {cell["name"]: cell for cells in islands.values() for cell in cells}
    net_of, drivers = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            cell = spares.get(inst)
            if cell is None:
                continue
            net_of[(inst, pin)] = net
            if cell["tie"] and pins.get(cell["master"], {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, set()).add(cell["island"])

    # A tie net of the spares reaches spare inputs alone
    for net in sorted(drivers):
        others = [f"{inst}/{pin}" for inst, pin in design["nets"][net] if inst not in spares]
        if others:
            faults.append(f"tie net {net} also reaches {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))

    # A used spare drives a net and has every input off the ties
    used = {}
    for cell in spares.values():
        cell_pins = pins.get(cell["master"], {})
        outputs = [net_of.get((cell["name"], pin)) for pin, direction in cell_pins.items() if direction == "OUTPUT"]
        if allow_used and not cell["tie"] and any(net is not None for net in outputs):
            used[cell["name"]] = {pin: net_of.get((cell["name"], pin)) for pin in sorted(cell_pins)}
            for pin, direction in sorted(cell_pins.items()):
                net = net_of.get((cell["name"], pin))
                if net is None:
                    faults.append(f"used {cell['name']}/{pin} is on no net")
                elif direction == "INPUT" and net in drivers:
                    faults.append(f"used {cell['name']}/{pin} is still on tie net {net}")
            continue
        for pin, direction in sorted(cell_pins.items()):
            net = net_of.get((cell["name"], pin))
            if direction not in ("INPUT", "OUTPUT"):
                faults.append(f"{cell['name']}/{pin} has direction {direction}")
            elif cell["tie"]:
                continue
            elif direction == "OUTPUT" and net is not None:
                faults.append(f"output {cell['name']}/{pin} is on net {net}")
            elif direction == "INPUT" and net is None:
                faults.append(f"input {cell['name']}/{pin} is on no net")
            elif direction == "INPUT" and cell["island"] not in drivers.get(net, ()):
                faults.append(f"input {cell['name']}/{pin} is on net {net}, driven by no tie of island {cell['island']}")
    return used


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def nearby_modules(design, sizes, prefix, unit):
    """Centre and module of every functional cell inside a module."""
    found = []
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith(prefix) or component["x"] is None:
            continue
        if not STANDARD_CELL.search(master) or PHYSICAL.match(master):
            continue
        master_size(sizes, master)
        parts = re.split(r"[./]", name, maxsplit=1)
        if len(parts) < 2:
            continue
        llx, lly, urx, ury = outline(component, sizes, unit)
        found.append(((llx + urx) / 2, (lly + ury) / 2, parts[0]))
    return found


def served_module(centre, cells):
    counts = Counter(module for x, y, module in cells if math.hypot(x - centre[0], y - centre[1]) <= REACH_UM)
    if not counts:
        return f"none within {REACH_UM:.0f} um"
    module, number = counts.most_common(1)[0]
    return f"{module} ({number} of {sum(counts.values())})"


def short_masters(cells):
    counts = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell["master"]) for cell in cells if not cell["tie"])
    return ", ".join(f"{number} {master}" if number > 1 else master for master, number in counts.items())


def print_cells(level, islands, unit):
    print(f"\nSpare cells of {level}\n")
    print(f"{'island':<7} {'instance':<15} {'master':<24} {'x um':>9} {'y um':>9}  {'orient':<7} status")
    for island, cells in islands.items():
        for cell in cells:
            x = f"{cell['x'] / unit:9.3f}" if cell["x"] is not None else f"{'-':>9}"
            y = f"{cell['y'] / unit:9.3f}" if cell["y"] is not None else f"{'-':>9}"
            print(f"{island:<7} {cell['name']:<15} {cell['master']:<24} {x} {y}  {cell['orient'] or '-':<7}"
                  f" {cell['status']}")


def print_islands(level, islands, design, sizes, prefix):
    unit = design["units"]
    modules = nearby_modules(design, sizes, prefix, unit)
    # Synthesis leaves many cells without a module in their names, and only
    # the named ones are counted
    print(f"\nIslands of {level}, with the module that holds most of the named cells within"
          f" {REACH_UM:.0f} um of each centre\n")
    print(f"{'island':<7} {'logic':>5} {'ties':>5} {'area um2':>9} {'centre x':>9} {'centre y':>9}  "
          f"{'module':<28} masters")
    for island, cells in islands.items():
        placed = [outline(cell, sizes, unit) for cell in cells if cell["x"] is not None and cell["master"] in sizes]
        area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells if cell["master"] in sizes)
        ties = sum(1 for cell in cells if cell["tie"])
        if placed:
            centre = ((min(box[0] for box in placed) + max(box[2] for box in placed)) / 2,
                      (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2)
            where = f"{centre[0]:9.3f} {centre[1]:9.3f}  {served_module(centre, modules):<28}"
        else:
            where = f"{'-':>9} {'-':>9}  {'unplaced':<28}"
        print(f"{island:<7} {len(cells) - ties:>5} {ties:>5} {area:>9.2f} {where} {short_masters(cells)}")


def print_used(level, islands, used, pins):
    print(f"\nSpare cells of {level} used by a metal change, with the nets on their pins\n")
    print(f"{'instance':<15} {'master':<24} {'drives':<28} inputs")
    masters = {cell["name"]: cell["master"] for cells in islands.values() for cell in cells}
    for name, nets in sorted(used.items()):
        directions = pins.get(masters[name], {})
        drives = ", ".join(net for pin, net in nets.items() if directions.get(pin) == "OUTPUT")
        inputs = " ".join(f"{pin}={net}" for pin, net in nets.items() if directions.get(pin) == "INPUT")
        print(f"{name:<15} {masters[name]:<24} {drives:<28} {inputs}")
    print(f"\nSpare cells left in each island of {level}\n")
    print(f"{'island':<7} {'used':>5} {'left':>5}  left masters")
    for island, cells in islands.items():
        logic = [cell for cell in cells if not cell["tie"]]
        left = [cell for cell in logic if cell["name"] not in used]
        print(f"{island:<7} {len(logic) - len(left):>5} {len(left):>5}  {short_masters(left)}")
    print(f"\n{level}: {len(used)} spare cells used, "
          f"{sum(1 for cells in islands.values() for cell in cells if not cell['tie']) - len(used)} left")


def print_level(level, islands, design, sizes, settings, prefix):
    spares = [cell for cells in islands.values() for cell in cells]
    ties = sum(1 for cell in spares if cell["tie"])
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in spares if cell["master"] in sizes)
    functional_cells, functional_area = 0, 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith(prefix) or component["x"] is None:
            continue
        if STANDARD_CELL.search(master) and not PHYSICAL.match(master):
            width, height, _ = master_size(sizes, master)
            functional_cells += 1
            functional_area += width * height
    if not functional_cells:
        raise SystemExit(f"spare_report: {level} has no placed functional cell")
    core = core_area(settings, design, sizes)
    print(f"\n{level}: {len(islands)} islands, {len(spares)} spare cells ({len(spares) - ties} logic, {ties} ties)"
          f" of {area:.2f} um2, {100 * area / functional_area:.2f} % of the area ({functional_area:.1f} um2) and"
          f" {100 * len(spares) / functional_cells:.2f} % of the number of the {functional_cells} functional cells,"
          f" {100 * area / core:.3f} % of the core ({core:.1f} um2)")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed level and check their ties.")
    parser.add_argument("level", help="a configuration with its own settings, such as pagg_slice or pagg_top_1g")
    parser.add_argument("--results", type=Path, required=True, help="the level's layout folder")
    parser.add_argument("--def", dest="def_file", type=Path, help="a DEF in place of final.def")
    parser.add_argument("--library", type=Path, default=Path("build/lib"))
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF, such as a block's")
    parser.add_argument("--settings", type=Path, help="default flow/settings/LEVEL.tcl")
    parser.add_argument("--used", action="store_true",
                        help="a level after a metal change: spares that drive a net with no input tied are used")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or Path(f"flow/settings/{arguments.level}.tcl"))
    prefix = spare_prefix(settings)
    path = arguments.def_file or arguments.results / "final.def"
    if not path.exists():
        print(f"spare_report: FAIL, {path} is missing")
        return 1
    design = read_def(path)
    print(f"spare_report: {arguments.level}, {path}")

    faults = []
    islands = spare_cells(design, prefix, faults)
    if not islands:
        for fault in faults[:LISTED_FAULTS]:
            print(f"FAIL  {fault}")
        print(f"spare_report: FAIL, no spare cell (no instance named {prefix}<II>_...) in {path}")
        return 1

    lefs = sorted((arguments.library / "lef").glob("*.lef")) + sorted((arguments.library / "macros").glob("*.lef"))
    sizes = read_lef_sizes(lefs + arguments.lef)
    masters = {cell["master"] for cells in islands.values() for cell in cells}
    pins = read_lef_pins(lefs, masters)
    check_islands(islands, settings, pins, faults)
    used = check_connections(islands, design, pins, faults, allow_used=arguments.used)

    print_cells(arguments.level, islands, design["units"])
    print_islands(arguments.level, islands, design, sizes, prefix)
    print_level(arguments.level, islands, design, sizes, settings, prefix)
    if arguments.used:
        print_used(arguments.level, islands, used, pins)

    print()
    for fault in faults[:LISTED_FAULTS]:
        print(f"FAIL  {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"FAIL  and {len(faults) - LISTED_FAULTS} more")
    print(f"spare_report: {arguments.level} {'FAIL' if faults else 'PASS'},"
          f" {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
