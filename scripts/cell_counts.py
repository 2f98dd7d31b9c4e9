#!/usr/bin/env python3
# =============================================================================
# cell_counts.py    Cell counts, area and RVT share of a netlist
# =============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
LIBERTY_AREA = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# Classes in the order of the report
CLASSES = (
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("logic", re.compile(r"")),
)


def read_areas(library):
    areas = {}
    paths = sorted(library.glob("lib/*_SS_nldm_*.lib")) + sorted(library.glob("macros/*.lib"))
    for path in paths:
        for name, area in LIBERTY_AREA.findall(path.read_text(errors="replace")):
            areas.setdefault(name, float(area))
    if not areas:
        raise SystemExit(f"cell_counts: no Liberty areas under {library}")
    return areas


def main():
    parser = argparse.ArgumentParser(description="Count a flat netlist's cells by class and threshold.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", type=Path, required=True, help="restricted library folder (build/lib)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--min-rvt", type=float, default=None, metavar="PCT",
                        help="fail if RVT cells are fewer than PCT percent of the standard cells")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(arguments.top)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        print(f"cell_counts: no module {arguments.top} in {arguments.netlist}", file=sys.stderr)
        return 1
    cells = [cell for cell, _ in INSTANCE.findall(match.group(1)) if cell not in KEYWORDS]
    if not cells:
        print(f"cell_counts: module {arguments.top} has no instances", file=sys.stderr)
        return 1

    areas = read_areas(arguments.lib)
    count, area = collections.Counter(), collections.Counter()
    thresholds, blocks, strangers = collections.Counter(), collections.Counter(), collections.Counter()
    for cell in cells:
        if cell not in areas:
            (strangers if "_ASAP7_75t_" in cell else blocks)[cell] += 1
            continue
        if cell.startswith("fake"):
            kind = "macros"
        else:
            kind = next(name for name, pattern in CLASSES if pattern.match(cell))
            thresholds[cell.rsplit("_", 1)[1]] += 1
        count[kind] += 1
        area[kind] += areas[cell]

    standard = sum(thresholds.values())
    rows = [(kind, count[kind], area[kind]) for kind, _ in CLASSES + (("macros", None),) if count[kind]]
    print(f"{'class':<14}{'cells':>8}{'area um2':>12}")
    for kind, number, size in rows:
        print(f"{kind:<14}{number:>8}{size:>12.1f}")
    print(f"{'total':<14}{sum(count.values()):>8}{sum(area.values()):>12.1f}")
    for block, number in sorted(blocks.items()):
        print(f"{block:<14}{number:>8}{'hardened':>12}")

    print()
    print(f"{'threshold':<14}{'cells':>8}{'share':>12}")
    for flavour in sorted(thresholds):
        print(f"{flavour:<14}{thresholds[flavour]:>8}{100 * thresholds[flavour] / standard:>11.1f}%")

    if strangers:
        print(f"cell_counts: {sum(strangers.values())} cells outside the restricted library, "
              f"first {min(strangers)}", file=sys.stderr)
        return 1
    share = 100 * thresholds["R"] / standard
    if arguments.min_rvt is not None and share < arguments.min_rvt:
        print(f"cell_counts: RVT share {share:.1f}% is under {arguments.min_rvt:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
