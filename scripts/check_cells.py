#!/usr/bin/env python3
# =============================================================================
# check_cells.py    Thresholds, utilization and slice arrangement of a level
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Report, core_area, read_def, read_lef_sizes, read_settings, spare_prefix, utilization

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Macros by module, and by configuration where one differs from its module
MACROS = {"pagg_slice": {"fakeregfile_128x64": 8}, "pagg_top": {"fakeram_256x128": 4, "pagg_slice": 4},
          "pagg_top_ram64": {"fakeram_256x64": 8, "pagg_slice": 4}}
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

MIN_RVT_PCT = 30.0
UTILIZATION = 0.54
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
MAX_CHANNEL_UM = 12.0


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def latest_def(results):
    """final.def, else the DEF of the highest numbered stage."""
    final = results / "final.def"
    if final.exists():
        return final
    stages = sorted(results.glob("[0-9]*_*.def"), key=lambda path: int(path.name.split("_", 1)[0]))
    if not stages:
        raise SystemExit(f"check_cells: no DEF in {results}")
    return stages[-1]


def read_site(paths, name):
    """Width and height of a placement site, in um."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        match = re.search(rf"^SITE\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}", text, re.M | re.S)
        size = match and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
        if size:
            return float(size.group(1)), float(size.group(2))
    raise SystemExit(f"check_cells: no LEF defines site {name}")


def die_size(path):
    text = path.read_text()
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    llx, lly, urx, ury = (int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    return (urx - llx) / unit, (ury - lly) / unit


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_thresholds(report, macros, design, spare):
    flavours = {"R": 0, "L": 0, "SL": 0}
    spares = {"R": 0, "L": 0, "SL": 0}
    physical, slvt, unknown = 0, [], []
    for name, component in design["components"].items():
        master = component["master"]
        match = STANDARD_CELL.search(master)
        if match:
            if match.group(1) == "SL":
                slvt.append(f"{name} ({master})")
            if PHYSICAL.match(master):
                physical += 1
            elif name.startswith(spare):
                spares[match.group(1)] += 1
            else:
                flavours[match.group(1)] += 1
        elif master not in macros:
            unknown.append(f"{name} ({master})")

    report.check("known masters", not unknown,
                 f"{len(unknown)} instances of other masters" + (f", first {unknown[0]}" if unknown else ""))
    report.check("no SLVT", not slvt, f"{len(slvt)} SLVT instances of {len(design['components'])}"
                 + (f", first {slvt[0]}" if slvt else ""))
    functional = sum(flavours.values())
    share = 100.0 * flavours["R"] / functional if functional else 0.0
    report.check("RVT share", functional > 0 and share >= MIN_RVT_PCT,
                 f"{share:.1f} % of {functional} functional cells (RVT {flavours['R']}, LVT {flavours['L']},"
                 f" SLVT {flavours['SL']}; {physical} taps, fill and decap and {sum(spares.values())} spares aside), limit {MIN_RVT_PCT:.0f} %")
    print(f"info  {'spare thresholds':<28} {sum(spares.values())} spare cells aside (RVT {spares['R']},"
          f" LVT {spares['L']}, SLVT {spares['SL']})")


def check_macros(report, macros, design):
    counts = {}
    for component in design["components"].values():
        if component["master"] in macros:
            counts[component["master"]] = counts.get(component["master"], 0) + 1
    wrong = [f"{counts.get(master, 0)} {master}, not {number}" for master, number in macros.items()
             if counts.get(master, 0) != number]
    report.check("macro count", not wrong, "; ".join(wrong) if wrong else
                 ", ".join(f"{number} {master}" for master, number in macros.items()))


def check_utilization(report, settings, start, checked, sizes, site):
    # The level must start within one row or one site of its target. Each
    # margin is the change that taking a row or a site off the core makes.
    spare = spare_prefix(settings)
    site_width, row_height = site
    measured = utilization(settings, start, sizes, leave_out=spare)
    row_lower = utilization(settings, start, sizes, leave_out=spare, lower=row_height)
    site_narrower = utilization(settings, start, sizes, leave_out=spare, narrower=site_width)
    margin = max(row_lower - measured, site_narrower - measured)
    report.check("starting utilization", abs(measured - UTILIZATION) <= margin,
                 f"{100 * measured:.2f} % after the scan swap, spares aside, target {100 * UTILIZATION:.1f}"
                 f" +- {100 * margin:.2f} (a row lower {100 * row_lower:.2f} %,"
                 f" a site narrower {100 * site_narrower:.2f} %)")

    # The checked layout's figure, fill and decap aside. Masters without a
    # LEF size have failed above already.
    kept = {name: c for name, c in checked["components"].items()
            if c["master"] in sizes and not PHYSICAL.match(c["master"])}
    final = utilization(settings, dict(checked, components=kept), sizes)
    print(f"info  {'utilization':<28} {100 * final:.1f} % in the checked DEF, fill and decap aside")


def report_spares(settings, design, sizes):
    spare = spare_prefix(settings)
    cells = functional_cells = 0
    area = functional_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes or not STANDARD_CELL.search(master) or PHYSICAL.match(master):
            continue
        width, height, _ = sizes[master]
        if name.startswith(spare):
            cells += 1
            area += width * height
        elif component["status"] != "UNPLACED":
            functional_cells += 1
            functional_area += width * height
    core = core_area(settings, design, sizes)
    print(f"info  {'spare cells':<28} {cells} cells, {area:.1f} um2, {100 * cells / functional_cells:.2f} %"
          f" of the {functional_cells} functional cells ({100 * area / functional_area:.2f} % of their"
          f" {functional_area:.1f} um2), {100 * area / core:.2f} % of the core")


def check_outline(report, module, design):
    unit = design["units"]
    llx, lly, urx, ury = design["die"]
    width, height = (urx - llx) / unit, (ury - lly) / unit
    ratio = width / height
    if module == "pagg_slice":
        print(f"info  {'outline':<28} {width:.3f} x {height:.3f} um, ratio {ratio:.4f}")
        return
    report.check("outline 2:1, long side south", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f}")


def check_slices(report, design, sizes, slice_die):
    unit = design["units"]
    found = {name: c for name, c in design["components"].items() if name in SLICES}
    masters = sorted({c["master"] for c in found.values()})
    others = sorted(name for name, c in design["components"].items() if c["master"] == "pagg_slice"
                    and name not in SLICES)
    report.check("four slices, one master", len(found) == 4 and masters == ["pagg_slice"] and not others,
                 f"{len(found)} of {len(SLICES)} slices, masters {'/'.join(masters) or 'none'}"
                 + (f", stray {others[0]}" if others else ""))
    if len(found) != 4 or "pagg_slice" not in sizes:
        report.check("slice columns", False, "slices or their LEF missing")
        report.check("slice channels", False, "slices or their LEF missing")
        return

    width, height, _ = sizes["pagg_slice"]
    report.check("slice abstract size", abs(width - slice_die[0]) < 1e-3 and abs(height - slice_die[1]) < 1e-3,
                 f"LEF {width:.3f} x {height:.3f} um, slice die {slice_die[0]:.3f} x {slice_die[1]:.3f} um")

    columns = {}
    for name, c in found.items():
        columns.setdefault(c["x"], []).append((c["y"], name))
    shape = sorted(len(members) for members in columns.values())
    report.check("slice columns", shape == [2, 2],
                 f"{len(columns)} columns of {'/'.join(str(n) for n in shape)} slices")

    gaps, faults = [], []
    for members in columns.values():
        members.sort()
        for (low, low_name), (high, high_name) in zip(members, members[1:]):
            gap = (high - low) / unit - height
            gaps.append(gap)
            if not 0 <= gap <= MAX_CHANNEL_UM:
                faults.append(f"{low_name} to {high_name} {gap:.3f} um")
    report.check("slice channels", gaps and not faults,
                 (", ".join(faults) if faults else ", ".join(f"{gap:.3f}" for gap in gaps) + " um")
                 + f", limit {MAX_CHANNEL_UM:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's latest layout to its cell and outline targets.")
    parser.add_argument("level", help="a configuration with its own settings, such as pagg_slice or pagg_top_1g")
    parser.add_argument("--results", type=Path, required=True, help="the level's layout folder")
    parser.add_argument("--def", dest="def_file", type=Path, help="a DEF in place of the latest stage's")
    parser.add_argument("--start-def", type=Path, help="a DEF in place of 3_scan_swap.def")
    parser.add_argument("--slice-results", type=Path, help="the slice's layout folder, for the top")
    parser.add_argument("--library", type=Path, default=Path("build/lib"))
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF, such as a block's")
    arguments = parser.parse_args()

    settings = read_settings(Path(f"flow/settings/{arguments.level}.tcl"))
    module = settings["design"].get("top")
    if module not in MACROS:
        raise SystemExit(f"check_cells: {arguments.level} builds {module}, neither pagg_slice nor pagg_top")
    lefs = sorted((arguments.library / "lef").glob("*.lef")) + sorted((arguments.library / "macros").glob("*.lef"))
    sizes = read_lef_sizes(lefs + arguments.lef)
    checked_path = arguments.def_file or latest_def(arguments.results)
    checked = read_def(checked_path)
    start = read_def(arguments.start_def or arguments.results / "3_scan_swap.def")
    print(f"check_cells: {arguments.level} ({module}), {checked_path}")
    report = Report()

    macros = MACROS.get(arguments.level, MACROS[module])
    check_thresholds(report, macros, checked, spare_prefix(settings))
    check_macros(report, macros, checked)
    check_utilization(report, settings, start, checked, sizes,
                      read_site(lefs, settings["floorplan"]["site"]))
    report_spares(settings, checked, sizes)
    check_outline(report, module, checked)
    if module == "pagg_top":
        if arguments.slice_results is None:
            raise SystemExit("check_cells: the top needs --slice-results")
        check_slices(report, checked, sizes, die_size(latest_def(arguments.slice_results)))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
