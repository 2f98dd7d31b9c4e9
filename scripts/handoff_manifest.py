#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py    Manifest of a configuration's hand-off folder
# =============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "unknown (not a git checkout)"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Write manifest.txt of a configuration's hand-off folder.")
    parser.add_argument("config")
    parser.add_argument("--module", help="module of the views, by default the configuration's name")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--library-script", type=Path, required=True)
    arguments = parser.parse_args()
    config, views = arguments.config, arguments.views
    module = arguments.module or config

    contents = [(f"{module}.gds", "layout with the kit's cells merged; SRAM cells are empty")]
    contents += [(f"{module}.lef", "abstract: size, pins, obstructions, supply pins")]
    contents += [(f"{module}_{corner}.lib", f"timing model at {corner}, func mode, extracted wires")
                 for corner in CORNERS]
    contents += [(f"{module}_{corner}.spef", f"parasitics for {corner}, one rule set for all corners")
                 for corner in CORNERS]
    contents += [(f"{module}.v", "routed netlist without fill cells")]
    contents += [(f"{module}.{mode}.sdc", f"constraints of {mode} mode") for mode in ("func", "shift")]
    contents += [(f"{module}.pins", "pin order: edge, port, direction, layer, centre")]
    contents += [(arguments.library_script.name, "library restriction script (RVT and LVT only)")]

    missing = [name for name, _ in contents if not (views / name).is_file()]
    if missing or not arguments.database.is_file():
        print(f"handoff_manifest: missing {' '.join(missing) or arguments.database}", file=sys.stderr)
        return 1

    lines = [
        f"# Hand-off views of {config}" + (f", module {module}" if module != config else "")
        + ", written by scripts/handoff_manifest.py",
        f"# Written at commit {commit()}",
        f"# Database {arguments.database}, sha256 {digest(arguments.database)}",
        f"# Library  built from the ASAP7 kit by {arguments.library_script}, copied here",
        "",
        f"{'file':<24} {'sha256':<64}  content",
    ]
    lines += [f"{name:<24} {digest(views / name)}  {content}" for name, content in contents]
    (views / "manifest.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
