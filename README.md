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

## Targets and measured results

Release 1.0 is commit e0f9f5d. The following table compares the
specification's targets with the results of its release run (run
release-1.0), in which both levels gave SIGNOFF PASS with the release bars.
"flat" is `make flat-timing` on the netlists and parasitics of that run.

| Target | Limit | pagg_slice | pagg_top |
|---|---|---|---|
| Setup at SS, func, 1.25 ns, 5% OCV | slack >= 0 | +165.3 ps | +145.0 ps; +145.0 ps flat |
| Hold at FF | slack >= 0 | +11.4 ps | +12.5 ps; +11.4 ps flat |
| Setup at SS, shift, 10 ns | slack >= 0 | +1,173.9 ps | +938.9 ps; +763.8 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass | pass |
| Skew at port registers, func, SS | <= 62.5 ps | 20.6 ps | 10.3 ps |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 (bench run `workload`) | same bench |
| Synthesized cells, buffers and ties aside | <= 1.5 x `cells` | 17,181 of 63,000 | 35,521 of 45,000 |
| Placed cells, taps, fill and decap aside | about 99,000 in all (plan) | 21,747 | 44,923; 131,911 with the four slices |
| Die area | goal | 9,621.6 of 9,622 um2 | 61,600.5 of 61,601 um2 |
| Static IR drop | 1.0% slice, 2.0% top | 0.74% VSS (5.2 mV), 0.28% VDD over its pins | 1.72% VDD (12.1 mV), 1.67% VSS (11.7 mV) at 16 um bumps on a 50 um array each |
| DRC, LVS, routing | clean | pass (DRC on 36 of 104 windows) | pass (DRC on 130 of 648 windows) |
| No SLVT cell at any level | none | none (`make check-cells`) | none (`make check-cells`) |
| RVT share of standard cells | >= 30% | 98.2% (`make check-cells`) | 95.1% (`make check-cells`) |
| Starting utilization | 54% | 53.6% | 54.0% (core less the slices) |
| Outline | top 2:1, long side south | 120.798 x 79.650 um | 351.000 x 175.500 um |
| Channels between slices | <= 12 um | | 11.55 um (`make check-cells`) |
| Coverage (lines, branches) | >= 90% | 99.3%, 99.2% | 99.5%, 99.2% |
| Mutants caught | >= 85% of all, >= 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Power, workload at TT | | 55.5 mW | 247.8 mW with the slices |

The top's grid lays a 1.6 um M8 strap with a cut every 0.128 um over every
supply pin of the slices, whose two rails' pins lie half a pitch apart, and
M9 straps of 2.0 um every 3.125 um (design specification, section 9.1). The
first grid read 9.09% at the same bumps, because sign-off takes each slice's
current at its pin centres and that current ran along one narrow pin (run
record "The top's static drop at the bumps"). The scan chains are stitched
again along the clock tree, which took the scan-input hold buffers from
2,544 to 11 in the slice and from 4,523 to 49 at the top (runs hold-s1 and
hold-t1). The release layouts have 34 and 318 of them, of 1,381 and 1,263
hold buffers in all (run record "Release 1.0").

## Status

Release 1.0 (commit e0f9f5d) is signed off. One
`make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release` run from a clean
checkout of that commit with an empty build folder (run release-1.0,
2026-12-24, 33 minutes) gave SIGNOFF PASS with the release bars for
`pagg_slice` (29 checks) and for `pagg_top` (30 checks, the slice's level
check among them), and all 10 steps of `make signoff` passed. Its sign-off
figures equal those recorded in `runs/signoff.csv` by run close-2, as the
record check found. The run is described in the run record "Release 1.0"
and listed in `runs/runs.csv`. The hand-off views were built and checked on
its layouts (`make handoff`, 14 of 14 and 15 of 15 comparisons passed), and
the pictures are those of its layouts. Later commits change only documents
and run records.

Closed:

- the design specification, interface specification, design review and
  integration notes
- the reference model and both protocol models
- the RTL at full size (`IQ_DEPTH` 12), frozen, with the die areas stated
- the self-checking testbench (twelve runs, 3.573 rows per cycle, flush and
  configuration latencies bounded) and the unit testbenches
- both levels placed, routed and streamed to GDS by make, with hand-off views
  checked against their layouts
- **SIGNOFF PASS** with the release bars for `pagg_slice` and `pagg_top`
- the project's own checks: flat timing in both modes at SS and FF, the
  four-state reset and scan shift simulations, equivalence of both routed
  netlists, and the cell, RVT, outline, channel and floorplan checks

Open or not checked:

- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1).
- The drop at the top holds for the bump array assumed in the specification
  (16 um bumps on a 50 um array for each rail).
- Sign-off's DRC covered only the windows that it drew (36 of 104 in the
  slice, 130 of 648 at the top). Further draws with other seeds (three in the
  slice, four at the top) also passed, but no run covered every window. The
  SRAMs have no layout, so DRC and LVS see
  only their LEF pins.
- Port registers are the largest class of hold buffers (816 in the slice and
  547 at the top), because the minimum input budget is 0 ps from the mean
  register arrival. The budget was left as it is.
- Items for the next RTL change, none of which changes the function, are
  listed in the design specification, section 7.5.

Nothing is left in `signoff/pending`.

## Documents

- Design specification (`doc/specification.rst`): floorplan, clocking,
  derived sizes and the RTL freeze.
- Interface specification (`doc/interface.rst`): ports, formats, protocols,
  registers and resets.
- Design review (`doc/design_review.rst`): review findings with their fixes
  and covering tests.
- Integration notes (`doc/integration.rst`): notes for chip integration.
- Runs (`runs/`): the table of runs and a record of each run that decided
  something.
- Tools (`tools/README.rst`): the tools behind synthesis, the router, the
  simulator and the equivalence checker, their versions and which step each
  runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command on the sources of both levels (lock,
design, bench, coverage, mutants), the reference model's self-checks, the unit
testbenches, the restricted library, synthesis of both levels, the slice's
layout through global placement with the floorplan checker, the equivalence
check of the placed slice against its RTL, and the sign-off command's early
checks of both levels.

The main make targets are listed in the following table.

| Target | What it does |
|---|---|
| `make library` | restricted RVT and LVT library from the installed kit |
| `make synth` | synthesis of both levels |
| `make layout-gds` | both levels from floorplan to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of each level, checked against the layout |
| `make sim` | the testbench's twelve runs |
| `make unit` | the unit testbenches of `tests/cases`, each run in its own log |
| `make xsim` | four-state reset simulation of both levels |
| `make scansim` | scan shift simulation of both levels |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make flat-timing` | timing of the whole design, both modes, SS and FF |
| `make check-cells` | threshold voltages, utilization, outline and slice channels of both layouts |
| `make hold-report` | hold buffers of each routed level by endpoint class |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
