#!/usr/bin/env python3
# =============================================================================
# check_cells_selftest.py    Cell checker against spoiled DEF copies
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_cells import latest_def


def first_logic_to_slvt(text):
    """The first RVT logic cell made its SLVT twin."""
    match = re.search(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R( )", text)
    return text[:match.start()] + match.group(1) + "SL" + match.group(2) + text[match.end():]


def all_rvt_to_lvt(text):
    """Every RVT cell made LVT."""
    return re.sub(r"(- \S+ \w+_ASAP7_75t_)R ", r"\1L ", text)


def grow_die(text, factor):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    llx, lly, urx, ury = (int(value) for value in match.groups())
    grown = f"DIEAREA ( {llx} {lly} ) ( {llx + round((urx - llx) * factor)} {lly + round((ury - lly) * factor)} )"
    return text[:match.start()] + grown + text[match.end():]


def taller_die(text):
    """The top's die 20 um taller, off 2:1."""
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    llx, lly, urx, ury = (int(value) for value in match.groups())
    return text[:match.start()] + f"DIEAREA ( {llx} {lly} ) ( {urx} {ury + 20000} )" + text[match.end():]


def rows_taller(rows):
    """The die taller by whole rows of 0.27 um."""
    def spoil(text):
        unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        llx, lly, urx, ury = (int(value) for value in match.groups())
        taller = f"DIEAREA ( {llx} {lly} ) ( {urx} {ury + round(rows * 0.27 * unit)} )"
        return text[:match.start()] + taller + text[match.end():]
    return spoil


def move_slice(name, dx, dy):
    def spoil(text):
        match = re.search(rf"(- {name} \w+ \+ FIXED \( )(-?\d+) (-?\d+)( \))", text)
        return (text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}"
                + match.group(4) + text[match.end():])
    return spoil


def rename_slice_master(text):
    """u_slice3 on a master of its own."""
    return re.sub(r"- u_slice3 pagg_slice ", "- u_slice3 pagg_slice_copy ", text, count=1)


# Module, what is spoiled, the spoiler, the DEF it acts on, the check that must fail.
# The dies three rows taller stay inside the former 1.5 point tolerance. One
# row could land within the margin when a level starts above its target.
SPOILERS = (
    ("pagg_slice", "an SLVT logic cell", first_logic_to_slvt, "checked", "no SLVT"),
    ("pagg_slice", "every RVT cell made LVT", all_rvt_to_lvt, "checked", "RVT share"),
    ("pagg_slice", "a starting die 20% larger", lambda text: grow_die(text, 1.2), "start", "starting utilization"),
    ("pagg_slice", "a starting die three rows taller", rows_taller(3), "start", "starting utilization"),
    ("pagg_top", "a starting die three rows taller", rows_taller(3), "start", "starting utilization"),
    ("pagg_top", "a die 20 um taller", taller_die, "checked", "outline 2:1, long side south"),
    ("pagg_top", "u_slice3 on another master", rename_slice_master, "checked", "four slices, one master"),
    ("pagg_top", "u_slice0 1 um higher", move_slice("u_slice0", 0, 1000), "checked", "slice channels"),
    ("pagg_top", "u_slice2 1 um east", move_slice("u_slice2", 1000, 0), "checked", "slice columns"),
)


def run(checker, config, module, arguments, checked, start):
    command = [sys.executable, checker, config, "--results", str(arguments.layout / config),
               "--library", str(arguments.library), "--def", str(checked), "--start-def", str(start)]
    if module == "pagg_top":
        command += ["--lef", str(arguments.layout / arguments.slice / "pagg_slice.lef"),
                    "--slice-results", str(arguments.layout / arguments.slice)]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description="Show that the cell checker fails on spoiled DEF copies.")
    parser.add_argument("--layout", type=Path, default=Path("build/pnr"))
    parser.add_argument("--library", type=Path, default=Path("build/lib"))
    parser.add_argument("--work", type=Path, required=True, help="folder for the spoiled copies")
    parser.add_argument("--slice", default="pagg_slice", help="the slice's configuration")
    parser.add_argument("--top", default="pagg_top", help="the top's configuration, which reads the slice's views")
    arguments = parser.parse_args()

    checker = str(Path(__file__).with_name("check_cells.py"))
    arguments.work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for config, module in ((arguments.slice, "pagg_slice"), (arguments.top, "pagg_top")):
        sources = {"checked": latest_def(arguments.layout / config),
                   "start": arguments.layout / config / "3_scan_swap.def"}
        texts = {kind: path.read_text() for kind, path in sources.items()}

        code, output = run(checker, config, module, arguments, sources["checked"], sources["start"])
        if code == 0:
            passed += 1
            print(f"ok    {config}: {sources['checked'].name} as it stands passes")
        else:
            failed += 1
            print(f"FAIL  {config}: {sources['checked'].name} as it stands fails:\n{output}")

        for spoiled_module, name, spoil, kind, check in SPOILERS:
            if spoiled_module != module:
                continue
            spoiled = arguments.work / f"{config}.{kind}.def"
            spoiled.write_text(spoil(texts[kind]))
            paths = dict(sources, **{kind: spoiled})
            code, output = run(checker, config, module, arguments, paths["checked"], paths["start"])
            line = next((l for l in output.splitlines() if re.match(rf"FAIL\s+{re.escape(check)}\s", l)), None)
            if code == 1 and line:
                passed += 1
                print(f"ok    {config}, {name}: {line}")
            else:
                failed += 1
                print(f"FAIL  {config}, {name}: exit {code}, no failed '{check}' line\n{output}")
            spoiled.unlink()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
