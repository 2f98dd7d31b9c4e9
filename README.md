# rukwa-pagg

rukwa-pagg is the pre-aggregating exchange sender of a query-offload SmartNIC.
It takes rows of (group key, signed value, destination) from the query engine
on a 512-bit bus at up to four rows a cycle, sums the values and counts the
rows of each key in four partial-aggregate caches, and sends the partial
results to the transport engine as messages grouped by destination. One
instance serves one 400 GbE port. It is implemented on ASAP7 with RVT and LVT
cells only (no SLVT cell at any level), at 800 MHz at the SS corner, as four
hardened slice partitions (`pagg_slice`) inside the top (`pagg_top`).

![Top level](doc/images/pagg_top_routed.png)

## Status

Not signed off. Figures below come from commit 706f4d8 (layout) and the
sign-off runs named in each row, made on 2026-12-23.

- **Closed:** specification, interface specification, review table and
  integration notes; reference model and both protocol models; the whole RTL
  at full size (`IQ_DEPTH` 12); the self-checking testbench (twelve runs,
  passing, 3.573 rows per cycle); both levels placed, routed and streamed to
  GDS by make; the slice partition gave **SIGNOFF PASS** in a whole sign-off
  run (27 checks passed).
- **Open:** the top's whole sign-off run at commit 706f4d8 failed on
  unlisted crossings, 96 reserved input bits not yet allowed, 193 `scan_en`
  setup paths (-72 ps) and 877 DRC markers of the maximum M6 and M7 width on
  supply shapes; its other 25 checks passed, the level check among them. The configuration and the
  functional constraints were corrected after that run, and the run has not
  been repeated; `signoff/pending` lists each item. RTL freeze is not
  declared. `scan_en` transitions are timed in no mode (functional mode holds
  it at 0, shift mode at 1). The top's supply feeds in sign-off are its M9
  pin shapes, not package bumps, which are not yet fixed.

## Targets and measured results

The following table compares the specification's targets with the measured
results. "slice run" is the whole sign-off run of `pagg_slice` on the layout
of commit 706f4d8 (recorded in `runs/signoff.csv`); "top run" is the whole
sign-off run of `pagg_top` on the same commit.

| Target | Limit | pagg_slice | pagg_top |
|---|---|---|---|
| Setup at SS, func, 1.25 ns, 5% OCV | slack >= 0 | +155 ps (slice run) | -72 ps on `scan_en` paths only (top run) |
| Hold at FF | slack >= 0 | +6.2 ps (slice run) | passed (top run) |
| Clocks, constraints, exceptions | sign-off checks | pass (slice run) | pass (top run) |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 (bench run workload) | same bench |
| Synthesized cells | <= 1.5 x `cells` | 17,187 of 63,000 | 35,957 of 45,000 |
| Static IR drop | 1.0% slice, 2.0% top | 0.69% (slice run) | 0.71% (top run, fed at M9 pins) |
| DRC, LVS, routing | clean | pass (slice run) | LVS and routing pass; DRC 877 markers of the maximum M6 and M7 width on supply shapes (top run) |
| No SLVT cell at any level | none | none (`make check-cells`) | none (`make check-cells`) |
| RVT share of standard cells | >= 30% | 98.7% (`make check-cells`) | 93.6% (`make check-cells`) |
| Starting utilization | 54% | 53.6% | 54.0% (core less the slices) |
| Outline | top 2:1, long side south | 120.744 x 79.650 um | 351.0 x 175.5 um |
| Channels between slices | <= 12 um | | 11.55 um (`make check-cells`) |
| Coverage (lines, branches) | >= 90% | 99.3%, 99.2% (slice run) | passed (top run) |
| Mutants caught | 26 of 30, 14 of 20 | 30, 20 (slice run) | passed (top run) |
| Power, workload | | 55.6 mW (slice run) | |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  derived sizes.
- `doc/interface.rst`: ports, formats, protocols, registers and resets.
- `doc/design_review.rst`: review findings with their fixes and covering
  tests.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools behind synthesis, the router, the simulator
  and the equivalence checker, their versions and which step each runs.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the sign-off command on the sources of both levels (lock, design,
bench, mutants), the reference model's self-checks, the restricted library,
synthesis of both levels, the slice's layout through global placement with
the floorplan checker, the equivalence check of the placed slice against its
RTL, and the sign-off command's early checks of both levels.

| Target | What it does |
|---|---|
| `make library` | restricted RVT and LVT library from the installed kit |
| `make synth` | synthesis of both levels |
| `make layout-gds` | both levels from floorplan to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level |
| `make sim` | the testbench's twelve runs |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
