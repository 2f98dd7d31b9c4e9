#!/usr/bin/env python3
# =============================================================================
# make_library.py    Restricted ASAP7 library without SLVT cells
# =============================================================================

import argparse
import gzip
import hashlib
import os
import re
import shutil
import struct
import sys
from pathlib import Path

# Kit selection
THRESHOLDS = {"RVT": "R", "LVT": "L"}
CORNERS = ("SS", "TT", "FF")
FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
MULTI_BIT = ("DFFHQNH2V2X", "DFFHQNV2X", "DFFHQNV4X")
TECH_LEF = "asap7_tech_1x_201209.lef"
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64")
VIEWS = ("lef", "lib", "gds", "macros")

# Names that must never reach the library
BANNED_FILE = re.compile(r"SLVT|SRAM|_SL[_.]")
BANNED_CELL = re.compile(r"_(SL|SRAM)$")

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", re.MULTILINE)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.MULTILINE)
LEF_LAYER = re.compile(r"^LAYER\s+(\S+)", re.MULTILINE)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_liberty(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)


def split_lef(source, target, flavour):
    """Keep the header, sites and the macros of one flavour."""
    text = source.read_text()
    blocks = re.split(r"(?m)^(?=MACRO\s)", text)
    head, macros = blocks[0], blocks[1:]
    kept = []
    for block in macros:
        name = LEF_MACRO.match(block).group(1)
        if name.endswith("_" + flavour):
            kept.append(re.sub(r"(?m)^END LIBRARY\s*$", "", block))
    if not kept:
        raise SystemExit(f"make_library: no {flavour} macro in {source}")
    target.write_text(head + "".join(kept).rstrip() + "\n\nEND LIBRARY\n")


def gds_structures(path):
    data = path.read_bytes()
    names, offset = [], 0
    while offset + 4 <= len(data):
        length, record, _ = struct.unpack(">HBB", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"broken record at byte {offset}")
        if record == 0x06:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode())
        if record == 0x04:
            return names
        offset += length
    raise ValueError("no end of library record")


def cell_names(path):
    """Cells, macros or structures that a view defines (layers of the technology LEF)."""
    name = path.name
    if name.endswith(".lib"):
        return LIBERTY_CELL.findall(path.read_text(errors="replace"))
    if name.endswith(".lib.gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return LIBERTY_CELL.findall(handle.read())
    if name == TECH_LEF:
        return LEF_LAYER.findall(path.read_text(errors="replace"))
    if name.endswith(".lef"):
        return LEF_MACRO.findall(path.read_text(errors="replace"))
    if name.endswith(".gds"):
        return gds_structures(path)
    raise ValueError("no reader for this kind of file")


def build(platform, folder, extras):
    lef, lib, gds, macros = (folder / name for name in VIEWS)
    for sub in (lef, lib, gds, macros):
        sub.mkdir(parents=True)

    shutil.copyfile(platform / "lef" / TECH_LEF, lef / TECH_LEF)

    for vt, flavour in THRESHOLDS.items():
        name = f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        shutil.copyfile(platform / "lef" / name, lef / name)
        for bank in MULTI_BIT:
            split_lef(platform / "lef" / f"asap7sc7p5t_{bank}.lef",
                      lef / f"asap7sc7p5t_{bank}_{flavour}.lef", flavour)

        name = f"asap7sc7p5t_28_{flavour}_220121a.gds"
        shutil.copyfile(platform / "gds" / name, gds / name)

        for corner in CORNERS:
            for family, date in FAMILIES.items():
                stem = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}.lib"
                source = platform / "lib" / "NLDM" / stem
                if not source.exists():
                    source = source.with_name(stem + ".gz")
                copy_liberty(source, lib / stem)
            for bank in MULTI_BIT:
                stem = f"asap7sc7p5t_{bank}_{vt}_{corner}_nldm_FAKE.lib"
                copy_liberty(platform / "lib" / "NLDM" / stem, lib / stem)

    for macro in MACROS:
        shutil.copyfile(platform / "lef" / f"{macro}.lef", macros / f"{macro}.lef")
        shutil.copyfile(platform / "lib" / "NLDM" / f"{macro}.lib", macros / f"{macro}.lib")

    # Extra kit files, only to show that the check below rejects them
    for extra in extras:
        source = Path(extra) if Path(extra).is_absolute() else platform / extra
        kind = {".lef": lef, ".gds": gds}.get(source.suffix, lib)
        shutil.copyfile(source, kind / source.name)


def check(folder):
    """Every file is read; any SLVT or SRAM-flavour name is a fault."""
    faults, views = [], {}
    for path in sorted(p for p in folder.rglob("*") if p.is_file()):
        relative = path.relative_to(folder)
        if relative.parts[0] == "manifest.txt":
            continue
        if BANNED_FILE.search(path.name):
            faults.append(f"{relative}: file of a banned flavour")
        try:
            names = cell_names(path)
        except (ValueError, OSError, EOFError) as error:
            faults.append(f"{relative}: unreadable ({error})")
            continue
        if not names:
            faults.append(f"{relative}: defines no cell")
        banned = [name for name in names if BANNED_CELL.search(name)]
        if banned:
            faults.append(f"{relative}: {len(banned)} banned cells, first {banned[0]}")
        views[relative] = names
    return faults, views


def liberty_counts(views):
    """Cells by threshold and corner, standard and multi-bit apart."""
    counts = {}
    for relative, names in views.items():
        match = re.match(r"asap7sc7p5t_(\w+?)_(RVT|LVT)_(SS|TT|FF)_nldm", relative.name)
        if relative.parts[0] != "lib" or not match:
            continue
        family, vt, corner = match.groups()
        column = "multi_bit" if family in MULTI_BIT else "standard"
        entry = counts.setdefault((vt, corner), {"standard": 0, "multi_bit": 0})
        entry[column] += len(names)
    return counts


def consistent(views, counts):
    """Each corner of a threshold holds the same cells, each with a LEF macro."""
    faults = []
    for vt, flavour in THRESHOLDS.items():
        for corner in CORNERS:
            if counts.get((vt, corner), {}).get("standard", 0) == 0:
                faults.append(f"no {vt} {corner} Liberty")
        macros = set()
        for relative, names in views.items():
            if relative.parts[0] == "lef":
                macros.update(name for name in names if name.endswith("_" + flavour))
        for corner in CORNERS:
            cells = set()
            for relative, names in views.items():
                if relative.parts[0] == "lib" and f"_{vt}_{corner}_" in relative.name:
                    cells.update(names)
            missing = sorted(cells - macros)
            if missing:
                faults.append(f"{vt} {corner}: {len(missing)} cells without LEF, first {missing[0]}")
    return faults


def write_manifest(folder, platform, views, counts):
    lines = [
        "# Restricted ASAP7 library, written by scripts/make_library.py",
        f"# Kit: {platform}",
        "",
        "# Liberty cells by threshold and corner",
        f"{'vt':<5} {'corner':<7} {'standard':>9} {'multi_bit':>10}",
    ]
    for (vt, corner), entry in sorted(counts.items(), key=lambda item: (item[0][0] != "RVT", CORNERS.index(item[0][1]))):
        lines.append(f"{vt:<5} {corner:<7} {entry['standard']:>9} {entry['multi_bit']:>10}")

    lines += ["", "# Cells, macros or structures by view"]
    for relative, names in sorted(views.items()):
        lines.append(f"{len(names):>5}  {relative}")

    lines += ["", "# Contents"]
    for relative in sorted(views):
        lines.append(f"{sha256(folder / relative)}  {relative}")

    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 kit's RVT and LVT views, without SLVT cells.")
    parser.add_argument("output", type=Path, help="library folder (build/lib); its views and manifest are replaced")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--extra", action="append", default=[], metavar="FILE",
                        help="a further kit file to copy in, for a scratch run that tests the check")
    arguments = parser.parse_args()

    output = arguments.output
    staging, rejected = output / "staging", output / "rejected"
    for stale in (staging, rejected):
        if stale.exists():
            shutil.rmtree(stale)

    build(arguments.platform, staging, arguments.extra)
    faults, views = check(staging)
    counts = liberty_counts(views)
    faults += consistent(views, counts)

    if faults:
        staging.rename(rejected)
        for fault in faults:
            print(f"make_library: {fault}", file=sys.stderr)
        print(f"make_library: {len(faults)} faults, library left in {rejected}", file=sys.stderr)
        return 1

    # Swap in the checked views. Other files in the folder, such as a build stamp, stay.
    write_manifest(staging, arguments.platform, views, counts)
    for name in VIEWS + ("manifest.txt",):
        target = output / name
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()
        (staging / name).rename(target)
    staging.rmdir()
    print(f"make_library: {len(views)} views in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
