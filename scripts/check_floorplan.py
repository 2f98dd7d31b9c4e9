#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    Floorplan and scan targets of a placed level
# =============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
UTILIZATION_TOLERANCE = 0.015


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
def tcl_list(text):
    """Split a Tcl list, braces nesting, without substitution."""
    items, depth, word, started = [], 0, [], False
    for char in text:
        if depth == 0 and char.isspace():
            if started:
                items.append("".join(word))
                word, started = [], False
            continue
        if char == "{":
            if depth > 0:
                word.append(char)
            depth += 1
            started = True
            continue
        if char == "}":
            depth -= 1
            if depth > 0:
                word.append(char)
            continue
        word.append(char)
        started = True
    if depth != 0:
        raise ValueError(f"unbalanced braces in {text!r}")
    if started:
        items.append("".join(word))
    return items


def read_settings(path):
    """The arrays of a configuration's settings. A grade's settings source the
    800 MHz grade's by a path from the repository root, where this runs."""
    script = f"source {{{path}}}\n" + r"""
foreach name {design floorplan pdn scan place spare} {
  if {![array exists $name]} { continue }
  foreach key [lsort [array names $name]] {
    puts "$name $key [list [regsub -all {\s+} [string trim [set ${name}($key)]] { }]]"
  }
}
"""
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if done.returncode != 0:
        raise SystemExit(f"check_floorplan: settings {path} unreadable: {done.stderr.strip()}")
    settings = {}
    for line in done.stdout.splitlines():
        name, key, value = line.split(" ", 2)
        settings.setdefault(name, {})[key] = tcl_list(value)[0]
    return settings


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise SystemExit(f"check_floorplan: {path} has no rectangular DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section):
        match = re.match(r"(\S+) \+ NET (\S+)", entry.strip())
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
        }

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        pattern = r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for rect in re.finditer(pattern, blockages.group(1)):
            soft = "SOFT" in rect.group(1)
            design["blockages"].append(tuple(int(value) for value in rect.groups()[1:]) + (soft,))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for entry in nets.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            # Only the connections are read, because the points of a routed
            # net have the same ( x y ) form
            connections = re.split(r"\s\+\s", entry[match.end():], maxsplit=1)[0]
            design["nets"][unescape(match.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+) ", special.group(1)))
    return design


def read_stamp(path):
    """Sum of each file that a stage's stamp lists, by the file's real path"""
    sums = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] != "text":
            sums[Path(words[1].strip()).resolve()] = words[0]
    return sums


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def pin_edge(pin, die, tolerance):
    llx, lly, urx, ury = die
    x, y = pin["x"], pin["y"]
    if x is None:
        return "unplaced"
    if abs(x - llx) <= tolerance:
        return "west"
    if abs(x - urx) <= tolerance:
        return "east"
    if abs(y - lly) <= tolerance:
        return "south"
    if abs(y - ury) <= tolerance:
        return "north"
    return "inside"


def read_pin_file(path):
    """Edge of each bus or port of the top, in the order of the file."""
    order = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3:
            raise SystemExit(f"check_floorplan: {path}: '{line}' needs an edge, layers and ports")
        order.append((words[0], words[1].split(","), words[2:]))
    return order


def expected_pin_sides(module, settings, pin_file):
    """Map from a port pattern to its edge and layers."""
    if module == "pagg_slice":
        floorplan = settings["floorplan"]
        layers = tcl_list(floorplan["pin_layers"])
        return [(re.escape(prefix) + ".*", floorplan["pin_edge"], layers)
                for prefix in tcl_list(floorplan["pin_groups"]) + tcl_list(floorplan["pin_middle"])]
    rules = []
    for edge, layers, ports in read_pin_file(pin_file):
        for port in ports:
            rules.append((re.escape(port) + r"(\[\d+\])?", edge, layers))
    return rules


def spare_prefix(settings):
    prefix = settings.get("spare", {}).get("prefix")
    if not prefix:
        raise SystemExit("check_floorplan: the settings hold no spare(prefix)")
    return prefix + "_"


def core_area(settings, design, sizes, narrower=0.0, lower=0.0):
    """Core less the hardened blocks, in um2, optionally shrunk in width or height."""
    unit = design["units"]
    margin = float(settings["floorplan"]["core_margin"])
    llx, lly, urx, ury = (value / unit for value in design["die"])
    core = (urx - llx - 2 * margin - narrower) * (ury - lly - 2 * margin - lower)
    block = settings["floorplan"].get("block_master")
    for component in design["components"].values():
        if component["master"] == block:
            width, height, _ = master_size(sizes, block)
            core -= width * height
    return core


def master_size(sizes, master):
    if master not in sizes:
        raise SystemExit(f"check_floorplan: no LEF size for {master}")
    return sizes[master]


def utilization(settings, design, sizes, leave_out=None, narrower=0.0, lower=0.0):
    """Cells and SRAMs over the core, hardened blocks and names beginning with leave_out aside."""
    block = settings["floorplan"].get("block_master")
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        width, height, _ = master_size(sizes, master)
        if master == block or master.startswith("TAPCELL"):
            continue
        if leave_out and name.startswith(leave_out):
            continue
        area += width * height
    return area / core_area(settings, design, sizes, narrower, lower)


def trace_chains(design, settings):
    """Follow each scan input through SI pins and Q outputs to a scan output."""
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    port_of_net = {}
    for name, pin in design["pins"].items():
        port_of_net.setdefault(pin["net"], []).append(name)

    def next_hops(net, seen):
        """SI pins and ports reached from a net, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", inst))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", design["components"].get(inst, {}).get("master", "")):
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += next_hops(out, seen)
        return found

    chains = []
    for clock, scan_in, scan_out in (tcl_list(chain) for chain in tcl_list(settings["scan"]["chains"])):
        net = port_net.get(scan_in)
        flops, end, fault = [], None, None
        visited = set()
        while net is not None:
            hops = [hop for hop in next_hops(net, {net}) if hop[0] == "flop" or hop[1].startswith("scan_out")]
            if len(hops) != 1:
                fault = f"{len(hops)} scan hops from net {net}"
                break
            kind, name = hops[0]
            if kind == "port":
                end = name
                break
            if name in visited:
                fault = f"loop at {name}"
                break
            visited.add(name)
            flops.append(name)
            net = net_of.get((name, "QN")) or net_of.get((name, "Q"))
        chains.append({"clock": clock, "in": scan_in, "out": scan_out, "end": end, "flops": flops, "fault": fault})
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", help="configuration, such as pagg_slice or pagg_top_1g")
    parser.add_argument("--results", type=Path, required=True, help="the configuration's layout folder")
    parser.add_argument("--stage", default="5_place", help="stage whose DEF is checked (default 5_place)")
    parser.add_argument("--def", dest="def_file", type=Path, help="a DEF in place of the stage's")
    parser.add_argument("--library", type=Path, default=Path("build/lib"))
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="a block's LEF, as the stages of the level read it")
    parser.add_argument("--settings", type=Path, help="default flow/settings/LEVEL.tcl")
    parser.add_argument("--pins", type=Path, default=Path("flow/pagg_top.pins"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or Path(f"flow/settings/{arguments.level}.tcl"))
    module = settings["design"].get("top")
    if module not in ("pagg_slice", "pagg_top"):
        raise SystemExit(f"check_floorplan: the settings of {arguments.level} name module {module}")
    lefs = sorted((arguments.library / "lef").glob("*.lef")) + sorted((arguments.library / "macros").glob("*.lef"))
    sizes = read_lef_sizes(lefs + arguments.lef)
    placed = read_def(arguments.def_file or arguments.results / f"{arguments.stage}.def")
    start = read_def(arguments.results / "3_scan_swap.def")
    unit = placed["units"]
    report = Report()

    # The layout folder and block views of this configuration, since both
    # speed grades share outlines, pins and placements
    folder = arguments.results.resolve().name
    report.check("layout folder", folder == arguments.level,
                 f"{arguments.results} of module {module}" + ("" if folder == arguments.level
                                                             else f", not the folder of {arguments.level}"))
    if arguments.lef:
        stamp = arguments.results / f"{arguments.stage}.inputs"
        read = read_stamp(stamp) if stamp.is_file() else {}
        faults = [] if stamp.is_file() else [f"no stamp {stamp}"]
        for lef in arguments.lef:
            listed = read.get(lef.resolve())
            if listed is None:
                faults.append(f"{lef} is not among the inputs of {stamp}")
            elif listed != digest(lef):
                faults.append(f"{lef} changed after {arguments.stage}")
        report.check("block LEFs", not faults,
                     "; ".join(faults) if faults else f"{len(arguments.lef)} as {stamp.name} lists them")

    # Utilization at the start of placement
    target = float(settings["floorplan"]["utilization"])
    measured = utilization(settings, start, sizes, leave_out=spare_prefix(settings))
    if module == "pagg_top":
        # The slices and the narrowest spine may hold the top below its target
        ok = measured <= target + UTILIZATION_TOLERANCE
        goal = f"at most {100 * target:.0f} + {100 * UTILIZATION_TOLERANCE:.1f}"
    else:
        ok = abs(measured - target) <= UTILIZATION_TOLERANCE
        goal = f"{100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f}"
    report.check("utilization", ok, f"{100 * measured:.1f} % after the scan swap, spares aside, target {goal}")

    # Halos and keep-outs
    macros = {name: c for name, c in placed["components"].items()
              if sizes.get(c["master"], (0, 0, "CORE"))[2] == "BLOCK"}
    bare = sorted(name for name, c in macros.items() if c["halo"] is None)
    report.check("halos", macros and not bare,
                 f"{len(macros) - len(bare)} of {len(macros)} macros" + (f", none on {bare[0]}" if bare else ""))
    report.check("keep-outs", bool(placed["blockages"]), f"{len(placed['blockages'])} placement blockages")
    # Soft keep-outs only steer the global placer, and repair buffers and
    # the legalizer may use them, so their cells are counted, not judged
    if arguments.stage == "5_place" or arguments.def_file:
        inside, softly = [], []
        for name, c in placed["components"].items():
            if name in macros or c["x"] is None or c["master"].startswith("TAPCELL"):
                continue
            for llx, lly, urx, ury, soft in placed["blockages"]:
                if llx <= c["x"] < urx and lly <= c["y"] < ury:
                    (softly if soft else inside).append(name)
                    break
        report.check("keep-outs empty", not inside,
                     f"{len(inside)} cells inside a hard keep-out" + (f", first {inside[0]}" if inside else ""))
        soft_count = sum(1 for blockage in placed["blockages"] if blockage[4])
        if soft_count:
            print(f"info  {'soft keep-outs':<28} {len(softly)} cells in {soft_count} soft keep-outs")

    # Pin edges and layers
    rules = expected_pin_sides(module, settings, arguments.pins)
    tolerance = round(0.5 * unit)
    wrong, unruled = [], []
    for name, pin in placed["pins"].items():
        rule = next((r for r in rules if re.fullmatch(r[0], name)), None)
        if rule is None:
            unruled.append(name)
            continue
        edge = pin_edge(pin, placed["die"], tolerance)
        if edge != rule[1] or pin["layer"] not in rule[2]:
            wrong.append(f"{name} on the {edge} edge in {pin['layer']}, not {rule[1]} in {'/'.join(rule[2])}")
    report.check("pin edges", not wrong and not unruled,
                 f"{len(placed['pins']) - len(wrong) - len(unruled)} of {len(placed['pins'])} pins"
                 + (f"; {wrong[0]}" if wrong else "") + (f"; no rule for {unruled[0]}" if unruled else ""))

    # Macro orientations
    faults = check_orientations(module, settings, placed, macros, sizes)
    report.check("macro orientations", not faults, "; ".join(faults[:3]) if faults else f"{len(macros)} macros as planned")

    # Routing layers
    signal_top = layer_number(settings["design"]["signal_layers"].split("-")[1])
    limit = 6 if module == "pagg_slice" else 7
    high_pins = [name for name, pin in placed["pins"].items() if (layer_number(pin["layer"]) or 0) > signal_top]
    supply = sorted((layer_number(layer) for layer in placed["special_layers"] if layer.startswith("M")))
    supply_limit = 6 if module == "pagg_slice" else 9
    report.check("routing layers", signal_top <= limit and not high_pins and supply and supply[-1] <= supply_limit,
                 f"signals to M{signal_top} (limit M{limit}), supply M{supply[0] if supply else '?'}"
                 f" to M{supply[-1] if supply else '?'} (limit M{supply_limit})"
                 + (f", pin {high_pins[0]} above" if high_pins else ""))

    # Scan chains
    if arguments.stage in ("4_global_place", "5_place") or arguments.def_file:
        check_scan(report, settings, placed)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def check_orientations(module, settings, placed, macros, sizes):
    floorplan = settings["floorplan"]
    unit = placed["units"]
    faults = []
    if module == "pagg_slice":
        groups = [(floorplan["ram_master"], float(floorplan["ram_channel"]))]
    else:
        groups = [(floorplan["ram_master"], float(floorplan["ram_channel"])), (floorplan["block_master"], None)]
    for master, channel in groups:
        members = sorted((c["x"], name) for name, c in macros.items() if c["master"] == master)
        if not members:
            faults.append(f"no {master} placed")
            continue
        columns = sorted({x for x, _ in members})
        width = sizes[master][0]
        for name, c in macros.items():
            if c["master"] != master:
                continue
            column = columns.index(c["x"])
            if channel is None:
                # Blocks: the west column as drawn, the east one mirrored
                expected = "R0" if column == 0 else "MY"
            else:
                # Facing pairs: MY on the west, R0 on the east, pins inward
                expected = "MY" if column % 2 == 0 else "R0"
            if ORIENTS.get(c["orient"], c["orient"]) != expected:
                faults.append(f"{name} is {ORIENTS.get(c['orient'], c['orient'])}, not {expected}")
        if channel is not None:
            for left, right in zip(columns[0::2], columns[1::2]):
                gap = (right - left) / unit - width
                if abs(gap - channel) > 0.5:
                    faults.append(f"{master} pair at x {left / unit:.1f} has a {gap:.1f} um channel, not {channel}")
        # Stacked SRAMs of one column keep at least the row gap, since
        # abutted rows bring one SRAM's supply bar within spacing of the
        # next one's
        row_gap = float(floorplan.get("ram_row_gap", 0))
        if channel is not None and row_gap > 0:
            height = sizes[master][1]
            for x in columns:
                stack = sorted(c["y"] for c in macros.values() if c["master"] == master and c["x"] == x)
                for lower, upper in zip(stack, stack[1:]):
                    gap = (upper - lower) / unit - height
                    if gap < row_gap - 1e-6:
                        faults.append(f"{master} column at x {x / unit:.1f} has a {gap:.3f} um row gap,"
                                      f" under {row_gap}")
    return faults


def check_scan(report, settings, placed):
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*")) for p in tcl_list(settings["scan"]["exclude"])]
    chains = trace_chains(placed, settings)
    expected = len(tcl_list(settings["scan"]["chains"]))
    broken = [f"{c['in']}: {c['fault'] or 'ends at ' + str(c['end'])}" for c in chains
              if c["fault"] or c["end"] != c["out"]]
    report.check("scan chains", len(chains) == expected and not broken,
                 f"{len(chains) - len(broken)} of {expected} traced from input to output"
                 + (f"; {broken[0]}" if broken else ""))

    synchronizers = [flop for c in chains for flop in c["flops"]
                     if any(p.fullmatch(flop) for p in patterns) or re.search(r"(^|\.)u_(sync|reset_sync)", flop)]
    report.check("no synchronizer in chains", not synchronizers,
                 f"{len(synchronizers)} synchronizer or spare flops in chains" + (f", first {synchronizers[0]}" if synchronizers else ""))

    # Chains of one clock in lengths within one flop of each other
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
    spread = {clock: max(lengths) - min(lengths) for clock, lengths in by_clock.items()}
    report.check("balanced chains", all(value <= 1 for value in spread.values()),
                 ", ".join(f"{clock} {'/'.join(str(n) for n in by_clock[clock])}" for clock in by_clock))

    # Every scan flop outside scan(exclude) sits in one chain
    chained = {flop for c in chains for flop in c["flops"]}
    scan_flops = {name for name, c in placed["components"].items() if c["master"].startswith("SDF")}
    excluded = {name for name in scan_flops if any(p.fullmatch(name) for p in patterns)}
    missing = sorted(scan_flops - excluded - chained)
    report.check("all scan flops chained", not missing,
                 f"{len(chained)} of {len(scan_flops - excluded)}, {len(excluded)} excluded"
                 + (f", first missing {missing[0]}" if missing else ""))


if __name__ == "__main__":
    sys.exit(main())
