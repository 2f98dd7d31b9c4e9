#!/usr/bin/env python3
# =============================================================================
# ir_split.py    Static drop of one sign-off run split by layer
# =============================================================================

import argparse
import collections
import csv
import math
import re
import sys


# -----------------------------------------------------------------------------
# Run inputs
# -----------------------------------------------------------------------------
def read_solver_settings(tcl_path):
    text = open(tcl_path).read()
    ohms_match = re.search(r'set ::so::ohms \[list (.*?)\]\n', text)
    if ohms_match is None:
        sys.exit("ir_split: no layer resistances in %s" % tcl_path)
    items = re.findall(r'"([^"]*)"', ohms_match.group(1))
    ohms = {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}

    sources_match = re.search(r'set ::so::sources \[list (.*?)\]\n', text)
    if sources_match is None:
        sys.exit("ir_split: no sources in %s" % tcl_path)
    boxes = []
    for layer, x1, y1, x2, y2 in re.findall(
            r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources_match.group(1)):
        boxes.append((layer, int(x1), int(y1), int(x2), int(y2)))
    if not boxes:
        sys.exit("ir_split: no source boxes parsed from %s" % tcl_path)
    return ohms, boxes


def read_def(def_path, net):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # cut count of each via master of the design
    cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", vias.group(1))[1:]:
        name = entry.split()[0]
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
        if rowcol:
            cuts[name] = int(rowcol.group(1)) * int(rowcol.group(2))
        elif "VIARULE" in entry:
            cuts[name] = 1
        else:
            cuts[name] = len(re.findall(r"RECT V\d", entry))

    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    block = None
    for candidate in re.split(r"\n\s*- ", section)[1:]:
        if candidate.split()[0] == net:
            block = candidate
    if block is None:
        sys.exit("ir_split: net %s not in %s" % (net, def_path))

    wires = collections.defaultdict(list)
    via_cuts = collections.defaultdict(list)
    wire_pattern = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) (?:\( (\S+) (\S+) \)|(\S+))")
    for layer, width, x1, y1, x2, y2, via in wire_pattern.findall(block):
        x1, y1, width = int(x1), int(y1), int(width)
        if via:
            size = re.match(r"via\d_\d_(\d+)_(\d+)_", via)
            if size:
                via_cuts[via_layers(via)].append((x1, y1, int(size.group(1)), int(size.group(2)), cuts.get(via, 1)))
            continue
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width // 2
        if y1 == y2:
            rect = (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)
        else:
            rect = (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
        wires[layer].append(rect)

    blocks = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M):
        blocks[name] = (master, int(x), int(y), orient)
    return units, wires, via_cuts, blocks


def via_layers(name):
    match = re.match(r"via(\d)_(\d)", name, re.I) or re.match(r"VIA(\d)(\d)", name)
    return (int(match.group(1)), int(match.group(2))) if match else (0, 0)


def read_lef_pins(lef_path, macro, net, units):
    text = open(lef_path).read()
    body = re.search(r"MACRO %s\b(.*?)END %s" % (macro, macro), text, re.S).group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pin = re.search(r"PIN %s\b(.*?)END %s" % (net, net), body, re.S).group(1)
    rects = []
    layer = None
    for line in pin.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(v) * units) for v in words[1:5])
            rects.append((layer, x1, y1, x2, y2))
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), rects


def place_rect(rect, origin, size, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient != "N":
        sys.exit("ir_split: orientation %s not handled" % orient)
    return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="split a sign-off run's static drop along its main current path")
    parser.add_argument("run", help="sign-off output folder of the level (holds ir/ and layout/)")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-master", default="pagg_slice")
    parser.add_argument("--instance", help="block instance whose node starts the path (default: worst node)")
    parser.add_argument("--top-edges", type=int, default=12)
    parser.add_argument("--def", dest="def_file", help="layout (default: the run's layout/final.def)")
    parser.add_argument("--current", help="branch currents (default: the run's ir/NET.current.csv)")
    parser.add_argument("--voltage", help="node voltages (default: the run's ir/NET.voltage.csv)")
    parser.add_argument("--sources", help="Tcl list of feed points 'set points(NET) {{x y} ...}' in place of the run's")
    args = parser.parse_args()

    ohms, source_boxes = read_solver_settings("%s/ir/%s.tcl" % (args.run, args.net))
    units, wires, via_cuts, placements = read_def(args.def_file or "%s/layout/final.def" % args.run, args.net)
    if args.sources:
        text = open(args.sources).read()
        match = re.search(r"set points\(%s\) \{(.*)\}" % args.net, text)
        if match is None:
            sys.exit("ir_split: no points of %s in %s" % (args.net, args.sources))
        source_boxes = []
        for x, y in re.findall(r"\{([\d.]+) ([\d.]+)\}", match.group(1)):
            x, y = round(float(x) * units), round(float(y) * units)
            source_boxes.append(("M9", x - 800, y - 800, x + 800, y + 800))
    size, pin_rects = read_lef_pins(args.block_lef, args.block_master, args.net, units)

    slices = {}
    for name, (master, x, y, orient) in placements.items():
        if master != args.block_master:
            continue
        slices[name] = place_rect((0, 0, size[0], size[1]), (x, y), size, orient)
        for layer, *rect in pin_rects:
            wires[layer].append(place_rect(tuple(rect), (x, y), size, orient))
    if not slices:
        sys.exit("ir_split: no instance of %s in the layout" % args.block_master)

    # worst node of the run
    worst = None
    with open(args.voltage or "%s/ir/%s.voltage.csv" % (args.run, args.net)) as handle:
        for row in csv.DictReader(handle):
            drop = float(row["Voltage"]) if args.net == "VSS" else None
            if drop is None:
                continue
            if args.instance and row["Instance"] != args.instance:
                continue
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        sys.exit("ir_split: no node read from the voltage file (only VSS is split)")
    print("worst node: %s at (%.3f, %.3f) um, %.2f mV" % (worst[1], worst[2], worst[3], worst[0] * 1e3))

    edges = collections.defaultdict(list)
    count = 0
    with open(args.current or "%s/ir/%s.current.csv" % (args.run, args.net)) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            node0 = (layer0, round(float(x0) * units), round(float(y0) * units))
            node1 = (layer1, round(float(x1) * units), round(float(y1) * units))
            edges[node0].append((node1, float(current)))
            edges[node1].append((node0, float(current)))
            count += 1
    print("edges read: %d" % count)

    def resistance(node0, node1):
        layer0, x0, y0 = node0
        layer1, x1, y1 = node1
        if layer0 == layer1:
            length = math.hypot(x1 - x0, y1 - y0)
            horizontal = y0 == y1
            widths = []
            for rect in wires[layer0]:
                if rect[0] <= min(x0, x1) and max(x0, x1) <= rect[2] and rect[1] <= min(y0, y1) and max(y0, y1) <= rect[3]:
                    widths.append(rect[3] - rect[1] if horizontal else rect[2] - rect[0])
            if not widths:
                return None
            return ohms[layer0] * length / max(widths), None
        low, high = sorted((int(layer0[1:]), int(layer1[1:])))
        for x, y, width, height, cuts in via_cuts[(low, high)]:
            if cuts == 1 and (x0, y0) == (x, y):
                return ohms["V%d" % low], None
            if cuts > 1 and abs(x0 - x) <= width // 2 + 2 and abs(y0 - y) <= height // 2 + 2:
                return ohms["V%d" % low] / cuts, (x - width // 2 - 2, y - height // 2 - 2,
                                                   x + width // 2 + 2, y + height // 2 + 2)
        return None

    via_index = collections.defaultdict(list)
    for node0, neighbours in edges.items():
        for node1, current in neighbours:
            if node0[0] != node1[0]:
                via_index[(node0[0], node1[0], node0[1] // 2000, node0[2] // 2000)].append((node0, current))

    def via_edges(layer0, layer1, box):
        found = collections.defaultdict(list)
        for bx in range(box[0] // 2000, box[2] // 2000 + 1):
            for by in range(box[1] // 2000, box[3] // 2000 + 1):
                for node0, current in via_index.get((layer0, layer1, bx, by), []):
                    if box[0] <= node0[1] <= box[2] and box[1] <= node0[2] <= box[3]:
                        found[node0].append(current)
        return found.items()

    def classify(node0, node1):
        inside = any(box[0] <= node0[1] <= box[2] and box[1] <= node0[2] <= box[3] for box in slices.values())
        place = "over a slice" if inside else "outside the slices"
        if node0[0] == node1[0]:
            return "%s %s" % (node0[0], place)
        low, high = sorted((node0[0], node1[0]))
        return "via %s-%s %s" % (low, high, place)

    def is_source(node):
        return any(node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2
                   for layer, x1, y1, x2, y2 in source_boxes)

    # Start at the pin centre of the worst block nearest the worst node
    start = None
    target = (round(worst[2] * units), round(worst[3] * units))
    for node in edges:
        if node[0] == "M6":
            distance = abs(node[1] - target[0]) + abs(node[2] - target[1])
            if start is None or distance < start[0]:
                start = (distance, node)
    node = start[1]
    print("path starts at %s (%.3f, %.3f) um" % (node[0], node[1] / units, node[2] / units))

    # Walk upstream along the largest current until a source is reached
    visited = {node}
    split = collections.OrderedDict()
    total = 0.0
    steps = []
    while not is_source(node):
        choices = [(current, other) for other, current in edges[node] if other not in visited]
        if not choices:
            sys.exit("ir_split: path ended at %s without reaching a source" % (node,))
        current, other = max(choices)
        found = resistance(node, other)
        if found is None:
            sys.exit("ir_split: no shape or via found for the edge %s - %s" % (node, other))
        ohm, array = found
        if array is not None:
            # every cut of the array carries part of the current at one drop
            current = sum(amps for (layer_a, xa, ya), neighbours in via_edges(node[0], other[0], array)
                          for amps in neighbours)
        drop = current * ohm
        label = classify(node, other)
        split[label] = split.get(label, 0.0) + drop
        total += drop
        steps.append((node, other, current, ohm, drop, label))
        visited.add(other)
        node = other
    print("path reaches the source point at (%.3f, %.3f) um after %d edges" % (node[1] / units, node[2] / units, len(steps)))

    print()
    print("%-32s %9s %7s" % ("segment class", "drop mV", "share"))
    for label, drop in sorted(split.items(), key=lambda item: -item[1]):
        print("%-32s %9.2f %6.1f%%" % (label, drop * 1e3, 100.0 * drop / total))
    print("%-32s %9.2f" % ("sum along the path", total * 1e3))
    print("%-32s %9.2f" % ("solver's worst drop", worst[0] * 1e3))

    print()
    print("path, from the block's node to the source:")
    for node0, node1, current, ohm, drop, label in steps:
        print("  %-3s (%8.3f, %8.3f) -> %-3s (%8.3f, %8.3f)  %7.3f mA  %6.3f ohm  %6.2f mV  %s" % (
            node0[0], node0[1] / units, node0[2] / units, node1[0], node1[1] / units, node1[2] / units,
            current * 1e3, ohm, drop * 1e3, label))

    print()
    print("edges of the path that carry most of the drop:")
    for node0, node1, current, ohm, drop, label in sorted(steps, key=lambda step: -step[4])[:args.top_edges]:
        print("  %-3s (%8.3f, %8.3f) -> %-3s (%8.3f, %8.3f)  %7.3f mA  %6.3f ohm  %6.2f mV  %s" % (
            node0[0], node0[1] / units, node0[2] / units, node1[0], node1[1] / units, node1[2] / units,
            current * 1e3, ohm, drop * 1e3, label))
    if abs(total - worst[0]) > 0.05 * worst[0]:
        sys.exit("ir_split: the path's drop differs from the solver's by more than 5%; the walk left the main current")


if __name__ == "__main__":
    main()
