#!/usr/bin/env python3
# =============================================================================
# breakdown.py    Cells, area and power of one routed level
# =============================================================================

import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

CLASSES = (
    "registers",
    "clock gates and tree",
    "logic",
    "hold buffers",
    "other buffers",
    "physical cells",
    "SRAM macros",
    "hardened blocks",
)
STANDARD = CLASSES[:6]
MACROS = CLASSES[6:]

REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAP|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_INVERTER = re.compile(r"^rebuffer\d+$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload)_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$|\$")
SEPARATOR = re.compile(r"(?<!\\)[./]")
INDEX = re.compile(r"\[\d+\]$")

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005


class Failure(Exception):
    pass


def fail_with(problems, what):
    if problems:
        shown = "\n  ".join(problems[:10])
        more = f"\n  and {len(problems) - 10} more" if len(problems) > 10 else ""
        raise Failure(f"{what} ({len(problems)}):\n  {shown}{more}")


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.outputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        skipping = False
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = masters[words[1]] = Master(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                    macro = pin = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None and words[1:2] == ["OUTPUT"]:
                    macro.outputs.add(pin)
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro.area = float(words[1]) * float(words[3])
    return masters


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def read_def(path):
    components = {}
    clock_pins = collections.defaultdict(list)
    dividers = collections.Counter()
    declared = None
    section = None
    statement = []
    open_statement = False
    problems = []

    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            words = text.split()
            if section is None:
                if words[:1] == ["COMPONENTS"] and len(words) == 3 and words[1].isdigit():
                    section, declared = "components", int(words[1])
                elif words[:1] == ["NETS"]:
                    section = "nets"
                continue

            # Components
            if section == "components":
                if words == ["END", "COMPONENTS"]:
                    section = None
                    continue
                if text.startswith("- ") and len(words) >= 3:
                    raw, master = words[1], words[2]
                    name = unescape(raw)
                    if name in components:
                        problems.append(f"line {number}: {name} placed twice")
                    components[name] = (raw, master)
                    for divider in set(SEPARATOR.findall(raw)):
                        dividers[divider] += 1
                    open_statement = not text.endswith(";")
                elif text.startswith("+") and open_statement:
                    open_statement = not text.endswith(";")
                else:
                    problems.append(f"line {number}: not a component: {text[:80]}")
                continue

            # Nets
            if words[:2] == ["END", "NETS"]:
                break
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and text.endswith(";"):
                body = " ".join(statement)
                statement = []
                if not re.search(r"\+\s*USE\s+CLOCK\b", body):
                    continue
                head = re.split(r"\s\+\s", body, maxsplit=1)[0]
                net = head.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        clock_pins[unescape(instance)].append((pin, unescape(net)))

    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if section == "components":
        raise Failure(f"{path}: COMPONENTS has no END")
    fail_with(problems, f"unparsed lines in the COMPONENTS of {path}")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, {len(components)} found")
    return components, clock_pins, dividers


# -----------------------------------------------------------------------------
# Power and sign-off inputs
# -----------------------------------------------------------------------------
def read_power(path):
    rows = {}
    problems = []
    with open_text(path) as lines:
        table = csv.reader(lines, delimiter="\t")
        header = next(table, None)
        if header != POWER_COLUMNS:
            raise Failure(f"{path}: header is {header}, expected {' '.join(POWER_COLUMNS)}")
        for number, fields in enumerate(table, 2):
            if len(fields) != len(POWER_COLUMNS):
                problems.append(f"line {number}: {len(fields)} fields")
                continue
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                problems.append(f"line {number}: not a number in {' '.join(fields[2:])}")
                continue
            if any(value != value for value in (internal, switching, leakage, total)):
                problems.append(f"line {number}: NaN")
                continue
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                problems.append(f"line {number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                problems.append(f"line {number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    fail_with(problems, f"unparsed rows in {path}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_settings(path, seen=()):
    # The sign-off settings may include another file, whose values they override
    path = Path(path)
    if path in seen:
        raise Failure(f"{path} includes itself")
    try:
        settings = tomllib.loads(open_text(path).read())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    macro_mw = {}
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        macro_mw |= read_settings(name, seen + (path,))
    macro_mw |= settings.get("power", {}).get("macro_mw", {})
    return macro_mw


def read_figures(path):
    try:
        figures = json.loads(open_text(path).read()).get("figures")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    return figures


def figure(figures, key, path):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: no figure {key}")
    return float(value)


# -----------------------------------------------------------------------------
# Classes and units
# -----------------------------------------------------------------------------
def hierarchy(raw):
    parts = SEPARATOR.split(raw)
    return [INDEX.sub("", unescape(part)) for part in parts[:-1]], unescape(parts[-1])


def classify(name, master, drives_clock, blocks):
    cell = master.name
    if not master.kind.startswith("CORE"):
        return "hardened blocks" if cell in blocks else "SRAM macros"
    if PHYSICAL.match(cell) or master.kind in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP"):
        return "physical cells"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates and tree"
    if drives_clock and (BUFFER.match(cell) or INVERTER.match(cell)):
        return "clock gates and tree"
    if BUFFER.match(cell) or (INVERTER.match(cell) and REPAIR_INVERTER.match(name)):
        return "other buffers"
    return "logic"


def unit_of(raw, kind, depth, singles):
    path, leaf = hierarchy(raw)
    if kind in MACROS:
        return f"{'/'.join(path[:depth]) or leaf} ({kind})"
    if path:
        unit = "/".join(path[:depth])
        return unit.rpartition("/")[0] if unit in singles else unit
    origin = "(synthesis)" if SYNTHESIS_NAME.search(leaf) else "(flow)"
    return f"{origin} {kind}"


def single_cell_units(components, depth):
    # A unit of one cell is a clock gate's wrapper, and is counted with its parent
    counts = collections.Counter()
    for raw, _ in components.values():
        path, _ = hierarchy(raw)
        if len(path) > 1:
            counts["/".join(path[:depth])] += 1
    return {unit for unit, count in counts.items() if count == 1 and "/" in unit}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Sums:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, area, power):
        self.cells += 1
        self.area += area
        self.power = [total + value for total, value in zip(self.power, power)]

    def merge(self, other):
        self.cells += other.cells
        self.area += other.area
        self.power = [total + value for total, value in zip(self.power, other.power)]

    @property
    def total(self):
        return sum(self.power)


HEADER = f"{'cells':>8} {'area_um2':>10} {'internal_mw':>11} {'switching_mw':>12} " \
         f"{'leakage_mw':>10} {'added_mw':>9} {'total_mw':>9}"


def row(label, sums, width):
    internal, switching, leakage, added = sums.power
    return f"{label:<{width}} {sums.cells:>8d} {sums.area:>10.1f} {internal:>11.3f} {switching:>12.3f} " \
           f"{leakage:>10.3f} {added:>9.3f} {sums.total:>9.3f}"


def table(title, rows, totals, width):
    print(title)
    print(f"{'':<{width}} {HEADER}")
    for label, sums in rows:
        print(row(label, sums, width))
    print("-" * (width + len(HEADER) + 1))
    for label, sums in totals:
        print(row(label, sums, width))
    print()


def main():
    parser = argparse.ArgumentParser(description="Cells, area and power of one routed level by class and unit.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and block LEFs")
    parser.add_argument("--power", required=True, help="sign-off power per instance (instances.tsv)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", help="sign-off report.json to compare the totals with")
    parser.add_argument("--settings", help="sign-off settings (TOML) with power.macro_mw per macro")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="hardened block counted with the power_mw of its own sign-off report")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels kept in a unit name")
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except Failure as failure:
        print(f"breakdown: {failure}", file=sys.stderr)
        return 1


def run(arguments):
    for path in [arguments.layout, arguments.power, *arguments.lef, arguments.report, arguments.settings]:
        if path is not None and not Path(path).is_file():
            raise Failure(f"missing file {path}")

    masters = read_lefs(arguments.lef)
    components, clock_pins, dividers = read_def(arguments.layout)
    power = read_power(arguments.power)

    # Fixed power per macro instance, the settings ahead of a block's own run
    added = {}
    for item in arguments.block:
        master, _, path = item.partition("=")
        if not path:
            raise Failure(f"--block {item}: expected MASTER=REPORT")
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")
        added[master] = figure(read_figures(path), "power_mw", path)
    blocks = set(added)
    if arguments.settings:
        added |= {master: float(mw) for master, mw in read_settings(arguments.settings).items()}

    # Instances against library and power
    problems = []
    for name, (_, cell) in components.items():
        master = masters.get(cell)
        if master is None or master.area is None:
            problems.append(f"{name} ({cell})")
    fail_with(problems, "instances whose master has no LEF size")
    fail_with([name for name in power if name not in components], "power rows whose instance is not in the DEF")
    fail_with([name for name in components if name not in power], "instances of the DEF without a power row")
    fail_with([f"{name}: {power[name][0]} in the power file, {cell} in the DEF"
               for name, (_, cell) in components.items() if power[name][0] != cell], "cells that differ")
    used = {cell for _, cell in components.values()}
    fail_with([f"{master} is not placed" for master in added if master not in used],
              "fixed macro powers without an instance")
    fail_with([f"{master} is not a block" for master in blocks if masters[master].kind.startswith("CORE")],
              "blocks that are standard cells")

    # Classes and units
    by_class = collections.defaultdict(Sums)
    by_unit = collections.defaultdict(Sums)
    by_macro = collections.defaultdict(Sums)
    notes = collections.defaultdict(list)
    singles = single_cell_units(components, arguments.depth)
    clock_drivers = collections.Counter()
    for name, (raw, cell) in components.items():
        master = masters[cell]
        clock_outputs = [net for pin, net in clock_pins.get(name, ()) if pin in master.outputs]
        kind = classify(name, master, bool(clock_outputs), blocks)
        watts = list(power[name][1:]) + [added.get(cell, 0.0) if kind in MACROS else 0.0]
        unit = unit_of(raw, kind, arguments.depth, singles)
        by_class[kind].add(master.area, watts)
        by_unit[(unit, kind in MACROS)].add(master.area, watts)
        if clock_outputs and CLOCK_GATE.match(cell):
            clock_drivers["ICG"] += 1
        elif clock_outputs:
            clock_drivers["named" if CLOCK_TREE_NAME.match(name) else "other"] += 1
        if kind in MACROS:
            by_macro[cell].add(master.area, watts)

        # Whatever does not fit its class
        if clock_outputs and kind != "clock gates and tree":
            notes[f"drives a clock net but is counted as {kind}"].append(f"{name} ({cell})")
        if CLOCK_TREE_NAME.match(name) and kind != "clock gates and tree":
            notes["named as clock tree but drives no clock net"].append(f"{name} ({cell})")
        if kind == "clock gates and tree" and not CLOCK_GATE.match(cell) and not CLOCK_TREE_NAME.match(name):
            notes["drives a clock net without a clock tree name"].append(f"{name} ({cell})")
        if kind == "hold buffers" and not BUFFER.match(cell):
            notes["hold name on a cell that is not a buffer"].append(f"{name} ({cell})")
        if kind in MACROS and sum(watts) == 0:
            notes["macro without any power"].append(f"{name} ({cell})")
        if kind == "physical cells" and any(watts):
            notes["physical cell with power"].append(f"{name} ({cell})")

    standard, macros, level = Sums(), Sums(), Sums()
    for kind in STANDARD:
        standard.merge(by_class[kind])
    for kind in MACROS:
        macros.merge(by_class[kind])
    level.merge(standard)
    level.merge(macros)

    # Title
    print(f"Cells, area and power of {arguments.level}")
    print(f"  layout    {arguments.layout}")
    for path in arguments.lef:
        print(f"  library   {path}")
    print(f"  power     {arguments.power}")
    if arguments.settings:
        print(f"  settings  {arguments.settings}")
    for item in arguments.block:
        print(f"  block     {item}")
    if arguments.report:
        print(f"  report    {arguments.report}")
    seen = ", ".join(f"'{divider}' in {count} names" for divider, count in sorted(dividers.items())) or "none"
    print(f"  hierarchy separators: {seen}")
    print()

    # Class table
    width = 26
    rows = [(kind, by_class[kind]) for kind in STANDARD]
    rows += [("SRAM macros (estimate)" if kind == "SRAM macros" else kind, by_class[kind]) for kind in MACROS]
    table(f"By class, {arguments.level}", rows,
          [("standard cells", standard), ("macros and blocks", macros), ("level", level)], width)

    # Macro table
    if by_macro:
        table(f"By macro, {arguments.level}", sorted(by_macro.items()), [("macros and blocks", macros)], width)
        print("The internal, switching and leakage power of a macro are the timer's, from its Liberty.")
        print("Added is the fixed power per instance of the sign-off settings, or the total of a hardened")
        print("block's own sign-off run. SRAM power is an estimate from these models.")
        print()

    # Unit table
    units = sorted(by_unit.items(), key=lambda item: (item[0][0].startswith("("), item[0][1], item[0][0]))
    width = max(width, *(len(unit) for (unit, _), _ in units))
    table(f"By unit, {arguments.level}", [(unit, sums) for (unit, _), sums in units], [("level", level)], width)

    # Notes
    print("Notes")
    print("  Clock gates and tree: ICG cells, and the buffers and inverters whose output drives a clock net.")
    print("  Other buffers: BUF and HB cells outside hold and clock tree, and the repair's inverters (rebuffer<N>).")
    print("  Logic: every other standard cell with a function, TIEHI and TIELO included.")
    print("  Physical cells: TAP, FILLER and DECAP masters. Macros are not standard cells.")
    print("  Cells without a hierarchical prefix stand in rows of their own, one per class. A unit of one")
    print("  cell (a clock gate's wrapper) is counted with its parent.")
    print(f"  Clock nets are driven by {clock_drivers['ICG']} ICG cells, {clock_drivers['named']} clkbuf or "
          f"clkload cells and {clock_drivers['other']} other cells.")
    for text, names in notes.items():
        print(f"  {len(names)} {text}: {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
    if not notes:
        print("  No instance was found outside its class by the clock net, name and power checks.")
    print()

    if not arguments.report:
        return 0

    # Sign-off comparison
    figures = read_figures(arguments.report)
    path = arguments.report
    parts = [sum(sums.power[index] for sums in by_class.values()) for index in range(3)]
    compared = [
        ("standard-cell power mW", sum(figure(figures, f"{group}_power_mw", path)
                                       for group in ("clock", "sequential", "combinational")), standard.total),
        ("macro power mW", figure(figures, "macro_power_mw", path), macros.total),
        ("internal power mW", figure(figures, "internal_power_mw", path), parts[0]),
        ("switching power mW", figure(figures, "switching_power_mw", path), parts[1]),
        ("leakage power mW", figure(figures, "leakage_power_mw", path), parts[2]),
        ("cell area um2", figure(figures, "cell_area_um2", path), standard.area - by_class["physical cells"].area),
        ("macro area um2", figure(figures, "macro_area_um2", path), macros.area),
    ]
    print(f"Against sign-off, at most {100 * TOLERANCE:.1f} % apart. Cell area leaves out the physical cells.")
    print(f"{'figure':<26} {'sign-off':>12} {'breakdown':>12} {'difference':>11}")
    failed = []
    for label, expected, found in compared:
        difference = found - expected
        relative = abs(difference) / abs(expected) if expected else (0.0 if difference == 0 else float("inf"))
        print(f"{label:<26} {expected:>12.3f} {found:>12.3f} {100 * relative:>9.2f} %")
        if relative > TOLERANCE:
            failed.append(f"{label}: {found:.3f} here, {expected:.3f} in sign-off")
    fail_with(failed, f"totals differ from {path} by more than {100 * TOLERANCE:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
