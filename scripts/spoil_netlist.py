#!/usr/bin/env python3
# =============================================================================
# spoil_netlist.py    One deliberate fault in a copy of a netlist
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.MULTILINE)


def instance_spans(text, master):
    """Start and end of every instance of a master, in file order."""
    spans = []
    for match in INSTANCE.finditer(text):
        if match.group(2) == master:
            spans.append((match.start(), text.index(";", match.end()), match.group(4)))
    return spans


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault, for "
                                                 "showing that a check fails.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--index", type=int, default=0, help="which instance, in file order")
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--swap", metavar="MASTER=MASTER", help="give one instance another master")
    faults.add_argument("--tie", metavar="MASTER.PIN", help="tie one input pin of one instance to 0")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.swap:
        old, new = arguments.swap.split("=")
        spans = instance_spans(text, old)
    else:
        old, pin = arguments.tie.split(".")
        spans = [span for span in instance_spans(text, old) if f".{pin}(" in text[span[0]:span[1]]]
    if arguments.index >= len(spans):
        print(f"spoil_netlist: only {len(spans)} instances of {old} in {arguments.netlist}")
        return 1
    start, end, name = spans[arguments.index]
    body = text[start:end]

    if arguments.swap:
        body = body.replace(old, new, 1)
        print(f"spoil_netlist: {name} is now {new}, was {old}")
    else:
        body = re.sub(rf"\.{pin}\(([^()]*)\)", f".{pin}(1'b0)", body, count=1)
        print(f"spoil_netlist: {name} pin {pin} tied to 0")

    with open(arguments.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
