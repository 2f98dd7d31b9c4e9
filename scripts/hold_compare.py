#!/usr/bin/env python3
# =============================================================================
# hold_compare.py    Hold ends of both slice grades side by side
# =============================================================================
# Reads the tables that flow/hold_cause.tcl writes into each grade's layout
# folder, at 10_eco and at 9_fill, from the folder given (default build/pnr).

import csv
import statistics
import sys
from collections import Counter, defaultdict

HERE = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"


def load(level, stage):
    path = f"{HERE}/{level}/hold_cause.{stage}.tsv"
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}


fast = load("pagg_slice_1g", "10_eco")
slow = load("pagg_slice", "10_eco")
fast_entry = load("pagg_slice_1g", "9_fill")
slow_entry = load("pagg_slice", "9_fill")
for name in fast:
    if name not in slow or name not in fast_entry or name not in slow_entry:
        sys.exit(f"compare: {name} missing from a run")


def padded(row):
    return int(row["buffers"]) > 0


def median(values):
    return statistics.median(values) if values else float("nan")


# Functional endpoints by register
print("Functional class of pagg_slice_1g by register: buffers and endpoints by repair")
print()
groups = defaultdict(Counter)
for name, row in fast.items():
    if row["class"] != "functional" or not padded(row):
        continue
    key = row["group"]
    groups[key]["buffers"] += int(row["buffers"])
    groups[key]["endpoints"] += 1
    for repair in row["repairs"].split(","):
        groups[key][repair] += 1
print(f"{'register':34s} {'buffers':>8s} {'endpoints':>10s} {'cts':>6s} {'eco':>6s}")
for key, counts in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
    print(f"{key:34s} {counts['buffers']:8d} {counts['endpoints']:10d} {counts['cts']:6d} {counts['eco']:6d}")
print(f"{'total':34s} {sum(c['buffers'] for c in groups.values()):8d} "
      f"{sum(c['endpoints'] for c in groups.values()):10d}")
print()

# An endpoint padded by the tree's repair and again by the ECO counts as the
# tree's
def first_repair(row):
    repairs = row["repairs"].split(",")
    for repair in ("cts", "global_route", "eco"):
        if repair in repairs:
            return repair
    return ""


# Endpoint sets of the 1 GHz slice
sets = {}
for cls in ("functional", "port_register", "sram", "scan_in"):
    for repair in ("cts", "eco"):
        sets[f"{cls}, {repair}"] = [n for n, r in fast.items()
                                    if r["class"] == cls and padded(r) and first_repair(r) == repair]
sets["all padded at 1 GHz only"] = [n for n, r in fast.items() if padded(r) and not padded(slow[n])]
sets["padded in both grades"] = [n for n, r in fast.items() if padded(r) and padded(slow[n])]

rows = [
    ("endpoints", None, lambda s, n: 1),
    ("slack, routed, ps", "median", lambda s, n: float(s[n]["slack"])),
    ("slack, ECO entry, ps", "median", None),
    ("slack, unpadded est., ps", "median", lambda s, n: float(s[n]["unpadded_slack"])),
    ("skew at FF, extracted, ps", "median", lambda s, n: float(s[n]["skew"])),
    ("launch latency, ps", "median", lambda s, n: float(s[n]["launch"])),
    ("capture latency, ps", "median", lambda s, n: float(s[n]["capture"])),
    ("clock to Q, unpadded, ps", "median", lambda s, n: float(s[n]["unpadded_clock_to_q"])),
    ("data delay, unpadded, ps", "median", lambda s, n: float(s[n]["unpadded_data_delay"])),
    ("hold time, ps", "median", lambda s, n: float(s[n]["hold_time"])),
    ("LVT launch registers", "sum", lambda s, n: int(s[n]["launch_vt"] == "L")),
    ("data cells, unpadded", "sum", lambda s, n: int(s[n]["unpadded_data_cells"])),
    ("LVT data cells, unpadded", "sum", lambda s, n: int(s[n]["unpadded_data_lvt"])),
]

print("Same endpoints in both grades: medians at FF, sums of cells (800 MHz | 1 GHz, difference)")
for label, names in sets.items():
    if not names:
        continue
    print()
    print(f"{label}")
    for title, how, get in rows:
        if title == "endpoints":
            print(f"  {title:28s} {len(names):8d}")
            continue
        if title.startswith("slack, ECO entry"):
            a = [float(slow_entry[n]["slack"]) for n in names]
            b = [float(fast_entry[n]["slack"]) for n in names]
        else:
            a = [get(slow, n) for n in names]
            b = [get(fast, n) for n in names]
        if how == "sum":
            print(f"  {title:28s} {sum(a):8d} {sum(b):8d} {sum(b) - sum(a):+8d}")
        else:
            diffs = [y - x for x, y in zip(a, b)]
            print(f"  {title:28s} {median(a):8.2f} {median(b):8.2f} {median(diffs):+8.2f}")

# Where the unpadded slack went, per endpoint of the 1 GHz-only set
print()
print("Change of unpadded slack, 1 GHz less 800 MHz, split per endpoint (estimated wires)")
print("slack change = clock to Q change + data delay change - skew change - hold time change")
print()
print(f"{'set':28s} {'slack':>8s} {'clk-Q':>8s} {'data':>8s} {'skew':>8s} {'hold':>8s}  (medians, ps)")
for label, names in sets.items():
    if not names:
        continue
    parts = defaultdict(list)
    for n in names:
        parts["slack"].append(float(fast[n]["unpadded_slack"]) - float(slow[n]["unpadded_slack"]))
        parts["clk"].append(float(fast[n]["unpadded_clock_to_q"]) - float(slow[n]["unpadded_clock_to_q"]))
        parts["data"].append(float(fast[n]["unpadded_data_delay"]) - float(slow[n]["unpadded_data_delay"]))
        parts["skew"].append(float(fast[n]["unpadded_skew"]) - float(slow[n]["unpadded_skew"]))
        parts["hold"].append(float(fast[n]["hold_time"]) - float(slow[n]["hold_time"]))
    print(f"{label:28s} {median(parts['slack']):+8.2f} {median(parts['clk']):+8.2f} {median(parts['data']):+8.2f} "
          f"{median(parts['skew']):+8.2f} {median(parts['hold']):+8.2f}")
    worse = sum(1 for s in parts["slack"] if s < -1)
    skew_led = sum(1 for s, k, c, d in zip(parts["slack"], parts["skew"], parts["clk"], parts["data"])
                   if s < -1 and k > -(c + d))
    print(f"{'':28s} {worse} of {len(names)} lost more than 1 ps, {skew_led} of them more by skew than by clock to Q and data delay")

# Endpoints that the ECO padded, as the ECO found them on extracted wires
print()
print("1 GHz endpoints with an ECO buffer, slack at the ECO entry (9_fill, extracted, FF)")
print()
margin = 6.0
for label, keep in (("with an ECO buffer", lambda r: "eco" in r["repairs"].split(",")),
                    ("padded by the ECO alone", lambda r: r["repairs"] == "eco")):
    slacks = [float(fast_entry[n]["slack"]) for n, r in fast.items() if keep(r)]
    print(f"{label:28s} {len(slacks):5d} endpoints, {sum(s < margin for s in slacks)} under {margin:g} ps, "
          f"median {median(slacks):.2f} ps, worst {min(slacks):.2f} ps")
