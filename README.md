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

Not signed off. The slice partition is signed off; the top is not. The
figures below come from the layouts of commit 68ba53d (top) and 3337efd
(slice, unchanged since), made on 2026-12-23. The RTL is frozen at commit
b8205c0 (specification, section 7.5).

- **Closed:** specification, interface specification, review table and
  integration notes; reference model and both protocol models; the RTL at
  full size (`IQ_DEPTH` 12), frozen, with the die areas stated; the
  self-checking testbench (twelve runs, 3.573 rows per cycle); both levels
  placed, routed and streamed to GDS by make, with hand-off views
  (`make handoff`); **SIGNOFF PASS** for `pagg_slice` in a whole sign-off run
  (27 checks, recorded in `runs/signoff.csv`); flat timing, the four-state
  and scan shift simulations, equivalence of both routed netlists, and the
  cell, outline and floorplan checks all pass.
- **Open:** the top's whole sign-off run passed 28 checks, the slice's
  level check among them, and failed only the static drop, which is 9.09% on VSS and 5.99% on VDD against 2.0%, with the rails
  fed at bumps of 16 um on a 50 um array each (see below and
  `signoff/pending`). The bump map of the package is not fixed.
- Top mutants 90 and 97 survive. Each changes only timing that the interface
  specification leaves free (the rate of a flush walk, and how often the
  configuration is copied to the core), so no test written from the
  specification catches them.
- In shift mode the hold of `scan_en` into the 190 `ring_clk` snapshot
  registers is not timed; it falls under the crossing's hold false path.

## Targets and measured results

The following table compares the specification's targets with the measured
results. "slice run" is the whole sign-off run of `pagg_slice` on commit
3337efd and "top run" that of `pagg_top` on commit 68ba53d; both are
recorded in `runs/signoff.csv` and described in
`runs/2026-12-23-scan-enable-and-eco.rst`. "flat" is `make flat-timing` on
the netlists and parasitics of those two runs.

| Target | Limit | pagg_slice | pagg_top |
|---|---|---|---|
| Setup at SS, func, 1.25 ns, 5% OCV | slack >= 0 | +153.4 ps (slice run) | +50.3 ps (top run); +50.2 ps flat |
| Hold at FF | slack >= 0 | +8.6 ps (slice run) | +6.2 ps (top run); +1.3 ps flat |
| Shift mode, 10 ns | slack >= 0 | passed (slice run) | passed (top run); +700.5 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass (slice run) | pass (top run) |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 (bench run `workload`) | same bench |
| Synthesized cells | <= 1.5 x `cells` | 17,187 of 63,000 | 35,528 of 45,000 |
| Static IR drop | 1.0% slice, 2.0% top | 0.60% (slice run) | **9.09% VSS, 5.99% VDD** at bumps (top run) |
| DRC, LVS, routing | clean | pass (slice run; DRC on 36 of 104 windows) | pass (top run; DRC on 130 of 648 windows) |
| No SLVT cell at any level | none | none (`make check-cells`) | none (`make check-cells`) |
| RVT share of standard cells | >= 30% | 98.8% (`make check-cells`) | 93.0% (`make check-cells`) |
| Starting utilization | 54% | 53.6% | 54.0% (core less the slices) |
| Outline | top 2:1, long side south | 120.798 x 79.650 um | 351.0 x 175.5 um |
| Channels between slices | <= 12 um | | 11.55 um (`make check-cells`) |
| Coverage (lines, branches) | >= 90% | 99.3%, 99.2% (slice run) | 99.5%, 99.2% (top run) |
| Mutants caught | 26 of 30, 14 of 20 | 30, 20 (slice run) | 30, 18 (top run) |
| Power, workload at TT | | 55.5 mW (slice run) | 248.0 mW with the slices (top run) |

The top's drop is worst at the centre of each slice, where the sign-off
solver sinks the slice's whole power at one node of its M6 pins. The top's
own cells read at most 1.27% on VSS and 0.47% on VDD on the same feeds, and
the same layout fed over its 32 M9 pin shapes read 0.71%. A denser M8 and
M9 mesh and a bump map with bumps over the slices are the next steps.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking,
  derived sizes and the RTL freeze.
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
bench, coverage, mutants), the reference model's self-checks, the restricted
library, synthesis of both levels, the slice's layout through global
placement with the floorplan checker, the equivalence check of the placed
slice against its RTL, and the sign-off command's early checks of both
levels.

| Target | What it does |
|---|---|
| `make library` | restricted RVT and LVT library from the installed kit |
| `make synth` | synthesis of both levels |
| `make layout-gds` | both levels from floorplan to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of each level |
| `make sim` | the testbench's twelve runs |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make flat-timing` | timing of the whole design, both modes, SS and FF |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
