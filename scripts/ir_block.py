#!/usr/bin/env python3
# =============================================================================
# ir_block.py    Static drop at the staging SRAM block of a top
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.70


def read_macros(def_path, pattern, lef_sizes):
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    macros = {}
    for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M):
        if re.fullmatch(pattern, master):
            width, height = lef_sizes[master]
            llx, lly = int(x) / units, int(y) / units
            macros[name.replace("\\", "")] = (master, llx, lly, llx + width, lly + height)
    return macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def drops(path, rail):
    """(drop in V, instance, x, y) of every node that the solver wrote."""
    nodes = []
    if not path.is_file():
        sys.exit(f"ir_block: no {path}")
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if rail == "VDD" else voltage
            nodes.append((drop, row["Instance"].replace("\\", ""), float(row["X location"]),
                          float(row["Y location"])))
    if not nodes:
        sys.exit(f"ir_block: no node in {path}")
    return nodes


def line(label, node):
    drop, name, x, y = node
    return (f"  {label:<24} {1e3 * drop:6.2f} mV  {100 * drop / SUPPLY_V:5.2f} %  "
            f"({x:8.3f}, {y:8.3f})  {name}")


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of a sign-off run, overall and at the SRAM block.")
    parser.add_argument("run", type=Path, help="sign-off output folder of the top (holds ir/ and layout/)")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout (default: the run's layout/final.def)")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="LEF of the staging SRAMs")
    parser.add_argument("--master", default="fakeram_256x(64|128)", help="pattern of the staging SRAM masters")
    parser.add_argument("--margin", type=float, default=1.0, help="um around the block that count as its cells")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    macros = read_macros(arguments.def_file or arguments.run / "layout" / "final.def", arguments.master, sizes)
    if not macros:
        sys.exit(f"ir_block: no macro matching {arguments.master} in the layout")
    llx = min(box[1] for box in macros.values()) - arguments.margin
    lly = min(box[2] for box in macros.values()) - arguments.margin
    urx = max(box[3] for box in macros.values()) + arguments.margin
    ury = max(box[4] for box in macros.values()) + arguments.margin
    print(f"ir_block: {len(macros)} SRAMs, block ({llx:.3f}, {lly:.3f}) to ({urx:.3f}, {ury:.3f}) um")

    for rail in ("VDD", "VSS"):
        nodes = drops(arguments.run / "ir" / f"{rail}.voltage.csv", rail)
        at_rams = [node for node in nodes if node[1] in macros]
        missing = sorted(set(macros) - {node[1] for node in at_rams})
        if missing:
            sys.exit(f"ir_block: {rail} has no node of {missing[0]}")
        in_block = [node for node in nodes if llx <= node[2] <= urx and lly <= node[3] <= ury]
        print(f"{rail}")
        print(line("worst node", max(nodes)))
        print(line("worst SRAM", max(at_rams)))
        print(line("worst node in the block", max(in_block)))
        for node in sorted(at_rams, key=lambda node: node[1]):
            print(line("  SRAM", node))
    return 0


if __name__ == "__main__":
    sys.exit(main())
