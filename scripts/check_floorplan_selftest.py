#!/usr/bin/env python3
# =============================================================================
# check_floorplan_selftest.py    Floorplan checker against spoiled DEF copies
# =============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def move_pin_west(text):
    """The first lane_ pin, moved from the east edge to the west edge."""
    match = re.search(r"(- lane_\S+ \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \) )(\w+)", text, re.S)
    return text[:match.start()] + match.group(1) + "0" + match.group(3) + "E" + text[match.end():]


def flip_macro(text):
    """The first mirrored SRAM turned back to R0."""
    match = re.search(r"(- \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( \d+ \d+ \) )FN", text)
    return text[:match.start()] + match.group(1) + "N" + text[match.end():]


def drop_halo(text):
    """The halo of the first SRAM removed."""
    match = re.search(r"(- \S+ fakeregfile_128x64 [^;]*?) \+ HALO \d+ \d+ \d+ \d+", text)
    return text[:match.start()] + match.group(1) + text[match.end():]


def cut_chain(text):
    """The first scan output pin taken off its net."""
    match = re.search(r"\( PIN scan_out\[0\] \)", text)
    return text[:match.start()] + text[match.end():]


def into_keep_out(text):
    """The first standard cell moved into the first hard placement blockage."""
    rect = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \)", text)
    match = re.search(r"(- \S+ (?!TAPCELL|fakeregfile)\S+ \+ PLACED \( )(\d+) (\d+)( \))", text)
    return text[:match.start()] + match.group(1) + rect.group(1) + " " + rect.group(2) + match.group(4) + text[match.end():]


def rename_spare_flop(text):
    """The first spare flop renamed out of scan(exclude), so it counts as unchained."""
    match = re.search(r"(- )spare_\d\d_\d\d( SDF\w+ )", text)
    return text[:match.start()] + match.group(1) + "u_unchained_flop" + match.group(2) + text[match.end():]


def abut_rows(text):
    """The first 64-bit staging SRAM moved down onto the SRAM below it."""
    rams = [(m.start(), m.end(), m.group(1), int(m.group(2)), int(m.group(3)), m.group(4))
            for m in re.finditer(r"(- \S+ fakeram_256x64 \+ (?:FIXED|PLACED|FIRM) \( )(\d+) (\d+)( \))", text)]
    start, end, head, x, y, tail = max(rams, key=lambda ram: ram[4])
    below = max(ram[4] for ram in rams if ram[3] == x and ram[4] < y)
    height = round(42.0 * int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1)))
    return text[:start] + f"{head}{x} {below + height}{tail}" + text[end:]


SPOILERS = (
    ("pin on the wrong edge", move_pin_west, "pin edges"),
    ("SRAM in the wrong orientation", flip_macro, "macro orientations"),
    ("SRAM without a halo", drop_halo, "halos"),
    ("chain cut from its output", cut_chain, "scan chains"),
    ("cell in a keep-out", into_keep_out, "keep-outs empty"),
    ("spare flop under another name", rename_spare_flop, "all scan flops chained"),
    ("staging SRAM rows abutted", abut_rows, "macro orientations"),
)


def run(checker, level, results, stage, library, definition, *options):
    done = subprocess.run([sys.executable, checker, level, "--results", str(results), "--stage", stage,
                           "--library", str(library), "--def", str(definition), *options],
                          capture_output=True, text=True)
    return done.returncode, done.stdout


def expect_failure(name, check, code, output):
    line = next((l for l in output.splitlines() if re.match(rf"FAIL\s+{re.escape(check)}\s", l)), None)
    if code == 1 and line:
        print(f"ok    {name}: {line}")
        return True
    print(f"FAIL  {name}: exit {code}, no failed '{check}' line\n{output}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan checker fails on spoiled DEF copies.")
    parser.add_argument("--level", default="pagg_slice", help="slice configuration, such as pagg_slice_1g")
    parser.add_argument("--results", type=Path, default=Path("build/pnr/pagg_slice"))
    parser.add_argument("--stage", default="4_global_place")
    parser.add_argument("--library", type=Path, default=Path("build/lib"))
    parser.add_argument("--lef", action="append", default=[], help="a block's LEF, passed to the checker")
    parser.add_argument("--only", action="append", default=[],
                        help="run only this spoiled copy and the clean one, such as 'staging SRAM rows abutted'")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.only if name not in [spoiler[0] for spoiler in SPOILERS]]
    if unknown:
        raise SystemExit(f"check_floorplan_selftest: no spoiled copy named {unknown[0]}")

    checker = str(Path(__file__).with_name("check_floorplan.py"))
    original = (arguments.results / f"{arguments.stage}.def").read_text()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        clean = Path(folder) / "clean.def"
        clean.write_text(original)
        blocks = [word for lef in arguments.lef for word in ("--lef", str(lef))]
        code, output = run(checker, arguments.level, arguments.results, arguments.stage, arguments.library, clean,
                           *blocks)
        if code == 0:
            passed += 1
            print("ok    clean copy passes")
        else:
            failed += 1
            print(f"FAIL  clean copy fails:\n{output}")

        for name, spoil, check in SPOILERS:
            if arguments.only and name not in arguments.only:
                continue
            if not arguments.only and spoil is abut_rows:
                # A slice holds no staging SRAM
                continue
            spoiled = Path(folder) / "spoiled.def"
            spoiled.write_text(spoil(original))
            code, output = run(checker, arguments.level, arguments.results, arguments.stage, arguments.library,
                               spoiled, *blocks)
            if expect_failure(name, check, code, output):
                passed += 1
            else:
                failed += 1

        if arguments.only:
            print(f"{passed} passed, {failed} failed")
            return 1 if failed else 0

        # The other speed grade's configuration on this layout folder, and a
        # block LEF that no stage read, each on the clean copy
        other = "pagg_slice" if arguments.level != "pagg_slice" else "pagg_slice_1g"
        code, output = run(checker, other, arguments.results, arguments.stage, arguments.library, clean)
        if expect_failure(f"checked as {other}", "layout folder", code, output):
            passed += 1
        else:
            failed += 1

        unread = Path(folder) / "fakeregfile_128x64.lef"
        unread.write_text((arguments.library / "macros" / "fakeregfile_128x64.lef").read_text())
        code, output = run(checker, arguments.level, arguments.results, arguments.stage, arguments.library, clean,
                           "--lef", str(unread))
        if expect_failure("LEF that no stage read", "block LEFs", code, output):
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
