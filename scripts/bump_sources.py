#!/usr/bin/env python3
# =============================================================================
# bump_sources.py    Supply feed points under a top's bumps
# =============================================================================

import argparse
import os
import re
import sys
import tomllib

BEGIN = "# bump points begin: written by scripts/bump_sources.py, do not edit"
END = "# bump points end"


def read_straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if section is None:
        sys.exit("bump_sources: no SPECIALNETS in %s" % def_path)

    straps = {}
    for block in re.split(r"\n\s*- ", section.group(0))[1:]:
        net = block.split()[0]
        pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            straps.setdefault(net, []).append((int(width), x1, y1, x2, y2))
    return units, die, straps


def bump_array(units, die, pitch, pad, rails):
    """Bump centres of each rail. The rails share one lattice at half the
    rail pitch, the second rail's array offset by half a pitch in both
    directions. The lattice is centred on the die with every bump whole on
    it, and has an odd number of columns and rows, so that it is its own
    mirror image about both centre lines of the die."""
    width_um = die[2] / units
    height_um = die[3] / units
    step = pitch / 2
    columns = int((width_um - pad) / step + 1e-9) + 1
    rows = int((height_um - pad) / step + 1e-9) + 1
    columns -= 1 - columns % 2
    rows -= 1 - rows % 2
    x0 = (width_um - (columns - 1) * step) / 2
    y0 = (height_um - (rows - 1) * step) / 2
    arrays = {}
    for parity, net in enumerate(rails):
        xs = [round(x0 + i * step, 3) for i in range(columns) if i % 2 == parity]
        ys = [round(y0 + j * step, 3) for j in range(rows) if j % 2 == parity]
        arrays[net] = (xs, ys)
    return arrays


def bump_points(units, straps, net, xs, ys, pad, step):
    """Points on the net's straps under each bump of the net's own array"""
    half = pad / 2
    points = []

    for y in ys:
        for x in xs:
            for width, x1, y1, x2, y2 in straps.get(net, []):
                if x1 == x2:
                    centre = x1 / units
                    low, high = min(y1, y2) / units, max(y1, y2) / units
                    if abs(centre - x) <= half:
                        along = y - half
                        while along <= y + half + 1e-9:
                            if low <= along <= high:
                                points.append((centre, round(along, 3)))
                            along += step
                elif y1 == y2:
                    centre = y1 / units
                    low, high = min(x1, x2) / units, max(x1, x2) / units
                    if abs(centre - y) <= half:
                        along = x - half
                        while along <= x + half + 1e-9:
                            if low <= along <= high:
                                points.append((round(along, 3), centre))
                            along += step
    return sorted(set(points))


def block_text(layer, sources):
    lines = [BEGIN]
    for net, points in sources.items():
        lines.append("sources.%s = [" % net)
        row = []
        for x, y in points:
            row.append('["%s", %.3f, %.3f]' % (layer, x, y))
            if len(row) == 4:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="feed points of each rail under its bumps")
    parser.add_argument("config", help="a top's configuration, such as pagg_top or pagg_top_1g")
    parser.add_argument("--def", dest="def_file", help="routed top, default the configuration's [files] def")
    parser.add_argument("--toml", help="configuration whose bump block is written or checked,"
                                       " default signoff/CONFIG.toml")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of points along a strap, um")
    parser.add_argument("--rails", default="VDD,VSS", help="rails, the first at the lattice's lower left")
    parser.add_argument("--check", action="store_true", help="fail if the block differs")
    args = parser.parse_args()

    toml = args.toml or "signoff/%s.toml" % args.config
    if not os.path.isfile(toml):
        sys.exit("bump_sources: %s is missing" % toml)
    def_file = args.def_file or tomllib.load(open(toml, "rb")).get("files", {}).get("def")
    if not def_file or not os.path.isfile(def_file):
        sys.exit("bump_sources: the routed DEF %s of %s is missing" % (def_file, args.config))
    print("bump_sources: %s, %s against %s" % (args.config, toml, def_file))

    units, die, straps = read_straps(def_file, args.layer)
    sources = {}
    arrays = bump_array(units, die, args.pitch, args.pad, args.rails.split(","))
    for net, (xs, ys) in arrays.items():
        points = bump_points(units, straps, net, xs, ys, args.pad, args.step)
        if not points:
            sys.exit("bump_sources: no %s strap of %s lies under a bump" % (args.layer, net))
        sources[net] = points
        print("bump_sources: %s bumps at x = %s um, y = %s um" % (net, ", ".join("%.3f" % x for x in xs),
                                                              ", ".join("%.3f" % y for y in ys)))
        print("bump_sources: %s %d bumps, %d points" % (net, len(xs) * len(ys), len(points)))

    text = open(toml).read()
    block = block_text(args.layer, sources)
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit("bump_sources: %s has no bump block" % toml)
    new_text = pattern.sub(lambda match: block, text)

    if args.check:
        if new_text != text:
            sys.exit("bump_sources: the bump block of %s differs from the grid of %s" % (toml, def_file))
        print("bump_sources: %s matches the grid" % toml)
        return
    open(toml, "w").write(new_text)


if __name__ == "__main__":
    main()
