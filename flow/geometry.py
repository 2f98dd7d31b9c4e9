#!/usr/bin/env python3
# =============================================================================
# geometry.py    Slice and top outlines from both synthesized netlists
# =============================================================================

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLOP = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_([RL])$")


def read_settings(path):
    script = f"source {{{path}}}\n" + r"""
foreach name {design floorplan scan} {
  if {![array exists $name]} { continue }
  foreach key [lsort [array names $name]] {
    puts "$name $key [regsub -all {\s+} [string trim [set ${name}($key)]] { }]"
  }
}
"""
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if done.returncode != 0:
        raise SystemExit(f"geometry: {path} unreadable: {done.stderr.strip()}")
    settings = {}
    for line in done.stdout.splitlines():
        name, key, value = (line.split(" ", 2) + [""])[:3]
        settings.setdefault(name, {})[key] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_area(netlist, sizes, exclude, macros, skip):
    """Cell area with each plain flop taken as its scan twin, and macro area."""
    cells = blocks = 0.0
    count = 0
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        if master in ("module", "input", "output", "wire") or master in skip:
            continue
        if master not in sizes:
            raise SystemExit(f"geometry: no LEF size for {master} in {netlist}")
        flop = FLOP.match(master)
        name = name.lstrip("\\")
        if flop and not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude):
            master = f"SDF{flop.group(1)}x{flop.group(2)}_ASAP7_75t_{flop.group(3)}"
        width, height = sizes[master]
        if master in macros:
            blocks += width * height
        else:
            cells += width * height
            count += 1
    return cells, blocks, count


def slice_outline(spine, slice_area, slice_plan, top_plan, site):
    """The top is 2:1: w = 2h + k, and the slice core holds its area."""
    c = slice_plan["core_margin"]
    k = top_plan["channel"] + top_plan["core_margin"] - spine / 2
    a, b = 2.0, k - 6 * c
    constant = -2 * c * (k - 2 * c) - slice_area / slice_plan["utilization"]
    height = (-b + math.sqrt(b * b - 4 * a * constant)) / (2 * a)
    core_height = math.ceil(round((height - 2 * c) / site[1], 6)) * site[1]
    height = core_height + 2 * c
    core_width = math.ceil(round((2 * height + k - 2 * c) / site[0], 6)) * site[0]
    return core_width + 2 * c, height


def top_outline(width, height, top_plan, site):
    """Core height on whole rows with the channel at most its setting, core
    width on whole sites at twice the die's height."""
    m = top_plan["core_margin"]
    core_height = math.floor(round((2 * height + top_plan["channel"]) / site[1], 6)) * site[1]
    top_height = core_height + 2 * m
    core_width = round((2 * top_height - 2 * m) / site[0]) * site[0]
    top_width = core_width + 2 * m
    spine = core_width - 2 * width
    channel = core_height - 2 * height
    free = core_width * core_height - 4 * width * height
    return top_width, top_height, spine, channel, free


def main():
    parser = argparse.ArgumentParser(description="Write the outlines of both levels as Tcl.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--library", type=Path, default=Path("build/lib"))
    arguments = parser.parse_args()

    slice_settings = read_settings("flow/settings/pagg_slice.tcl")
    top_settings = read_settings("flow/settings/pagg_top.tcl")
    number = lambda plan, key: float(plan[key])
    slice_plan = {key: number(slice_settings["floorplan"], key) for key in ("utilization", "core_margin")}
    top_plan = {key: number(top_settings["floorplan"], key)
                for key in ("utilization", "core_margin", "channel", "pin_strip", "ram_channel")}

    sizes = lef_sizes(sorted((arguments.library / "lef").glob("*.lef")) + sorted((arguments.library / "macros").glob("*.lef")))
    macros = {slice_settings["floorplan"]["ram_master"], top_settings["floorplan"]["ram_master"]}
    site = (0.054, 0.27)

    slice_cells, slice_rams, slice_count = netlist_area(
        arguments.slice_netlist, sizes, slice_settings["scan"]["exclude"].split(), macros, set())
    top_cells, top_rams, top_count = netlist_area(
        arguments.top_netlist, sizes, top_settings["scan"]["exclude"].split(), macros, {"pagg_slice"})
    slice_area = slice_cells + slice_rams
    top_area = top_cells + top_rams

    # The narrowest spine holds the staging SRAM pairs and the pin strips.
    # A wider one is taken only if the top's own cells need it.
    ram_width = sizes[top_settings["floorplan"]["ram_master"]][0]
    narrowest = 4 * ram_width + 2 * top_plan["ram_channel"] + 2 * top_plan["pin_strip"]

    def top_utilization(spine):
        width, height = slice_outline(spine, slice_area, slice_plan, top_plan, site)
        return top_area / top_outline(width, height, top_plan, site)[4]

    spine = narrowest
    if top_utilization(narrowest) > top_plan["utilization"]:
        low, high = narrowest, 4 * narrowest
        for _ in range(60):
            middle = (low + high) / 2
            if top_utilization(middle) > top_plan["utilization"]:
                low = middle
            else:
                high = middle
        spine = high

    width, height = slice_outline(spine, slice_area, slice_plan, top_plan, site)
    top_width, top_height, spine, channel, free = top_outline(width, height, top_plan, site)
    derived = (width, height, top_width, top_height)
    c, m = slice_plan["core_margin"], top_plan["core_margin"]

    # Outlines that the settings keep replace the derived ones
    kept = [plan["floorplan"].get("outline") for plan in (slice_settings, top_settings)]
    if any(kept):
        if not all(kept):
            raise SystemExit("geometry: an outline is kept at one level only")
        width, height = (float(value) for value in kept[0].split())
        top_width, top_height = (float(value) for value in kept[1].split())
        core_width, core_height = top_width - 2 * m, top_height - 2 * m
        spine = core_width - 2 * width
        channel = core_height - 2 * height
        free = core_width * core_height - 4 * width * height
    slice_utilization = slice_area / ((width - 2 * c) * (height - 2 * c))

    lines = [
        "# Outlines of both levels, written by flow/geometry.py from the synthesized netlists",
        f"set geometry(slice_die)        {{0 0 {width:.3f} {height:.3f}}}",
        f"set geometry(slice_core)       {{{c:.3f} {c:.3f} {width - c:.3f} {height - c:.3f}}}",
        f"set geometry(top_die)          {{0 0 {top_width:.3f} {top_height:.3f}}}",
        f"set geometry(top_core)         {{{m:.3f} {m:.3f} {top_width - m:.3f} {top_height - m:.3f}}}",
        f"set geometry(top_spine)        {spine:.3f}",
        f"set geometry(top_channel)      {channel:.3f}",
        f"set geometry(slice_area)       {slice_area:.1f}",
        f"set geometry(top_area)         {top_area:.1f}",
        f"set geometry(slice_utilization) {slice_utilization:.4f}",
        f"set geometry(top_utilization)  {top_area / free:.4f}",
    ]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")

    print(f"{'quantity':<34} {'value':>12}")
    for name, value in (
            ("slice cells (scan flops counted)", f"{slice_count}"),
            ("slice cell area um2", f"{slice_cells:.1f}"),
            ("slice SRAM area um2", f"{slice_rams:.1f}"),
            ("slice die um, derived", f"{derived[0]:.3f} x {derived[1]:.3f}"),
            ("slice die um", f"{width:.3f} x {height:.3f}"),
            ("slice utilization", f"{100 * slice_utilization:.1f} %"),
            ("top cells", f"{top_count}"),
            ("top cell area um2", f"{top_cells:.1f}"),
            ("top SRAM area um2", f"{top_rams:.1f}"),
            ("narrowest spine um", f"{narrowest:.3f}"),
            ("spine um", f"{spine:.3f}"),
            ("channel um", f"{channel:.3f}"),
            ("top die um, derived", f"{derived[2]:.3f} x {derived[3]:.3f}"),
            ("top die um", f"{top_width:.3f} x {top_height:.3f}"),
            ("top core less slices um2", f"{free:.1f}"),
            ("top utilization", f"{100 * top_area / free:.1f} %")):
        print(f"{name:<34} {value:>12}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
