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

Release 1.2 is commit 04a6e5e: release 1.1's slice, and release 1.1's top
after ECO 1, which adds the read-only register `STATUS` with a credit
overflow flag (design specification, section 12). Release 1.1 (commit
57cf99a) and release 1.0 (commit e0f9f5d) stay buildable from their
commits. The following table compares the specification's targets with the
results of release 1.2's release run (run release-1.2), in which `pagg_slice`,
`pagg_top` (release 1.1's top, the ECO's start) and `pagg_top_eco1` (the top
after ECO 1) gave SIGNOFF PASS with the release bars. The top's column is the
ECO'd top. "flat" is `make eco1-flat-timing` on the netlists and parasitics of
that run.

| Target | Limit | pagg_slice | pagg_top after ECO 1 |
|---|---|---|---|
| Setup at SS, func, 1.25 ns, 5% OCV | slack >= 0 | +147.2 ps | +131.4 ps; +131.3 ps flat |
| Hold at FF | slack >= 0 | +12.2 ps | +10.9 ps; +10.7 ps flat |
| Setup at SS, shift, 10 ns | slack >= 0 | +1,139.9 ps | +823.6 ps; +613.9 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass | pass |
| Skew at port registers, func, SS | <= 62.5 ps | 17.5 ps | 5.6 ps |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 (bench run `workload`) | same bench, patched |
| Synthesized cells, buffers and ties aside | <= 1.5 x `cells` | 17,143 of 63,000 | 32,676 of 45,000 (patched RTL) |
| Placed cells, taps, fill and decap aside | about 99,000 in all (plan) | 20,799 | 42,246; 125,442 with the four slices |
| Die area | goal | 9,621.6 of 9,622 um2 | 61,600.5 of 61,601 um2 |
| Static IR drop | 1.0% slice, 2.0% top | 0.72% VSS (5.0 mV), 0.27% VDD over its pins | 1.72% VDD (12.1 mV), 1.67% VSS (11.7 mV) at 16 um bumps on a 50 um array each |
| DRC, LVS, routing | clean | pass (DRC on 36 of 104 windows) | pass (DRC on 130 of 648 windows) |
| No SLVT cell at any level | none | none (`make check-cells`) | none (`make eco1-check-cells`) |
| RVT share of standard cells | >= 30% | 98.6% (`make check-cells`) | 97.1% (`make eco1-check-cells`) |
| Starting utilization | 54% | 53.5% | 52.8% (core less the slices, release 1.1) |
| Outline | top 2:1, long side south | 120.798 x 79.650 um | 351.000 x 175.500 um |
| Channels between slices | <= 12 um | | 11.55 um (`make eco1-check-cells`) |
| Coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 99.7% |
| Mutants caught | >= 85% of all, >= 70% of control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Power, workload at TT | | 55.5 mW | 247.2 mW with the slices |
| ECO 1: cells added, removed, moved, resized | 80, 0, 0, 5 (specification, section 12.4) | untouched | 71, 0, 0, 1 |
| ECO 1: nets rerouted | 250 | | 191 |

### ECO 1

ECO 1 is a scripted base-layer change on release 1.1's routed top, which make
rebuilds from the frozen sources (`eco/eco1/`, `make eco1`). The RTL,
testbench, reference model and unit testbench changes are patches that make
applies to a copy of the frozen `rtl/`, `tb/`, `model/` and `tests/`. The
stage adds 70 cells of logic (three of them flops on their neighbours' clock
nets and scan chains) in free sites beside the registers that they join,
moves no start cell, routes the touched nets, and repairs one slew limit with
one buffer and one cell changed from RVT to LVT. The top before and after the
ECO is compared in the following table (run release-1.2, both levels of the
same run; the hold buffers of release 1.1's top from `make hold-report` of run
release-1.1, and those after the ECO from `make eco1-hold-report` of run
release-1.2).

| Figure | pagg_top, release 1.1 | pagg_top after ECO 1 |
|---|---|---|
| Worst setup, func SS | +131.4 ps | +131.4 ps |
| Worst hold, FF | +10.9 ps | +10.9 ps |
| Worst setup, shift SS | +823.7 ps | +823.6 ps |
| Flat setup, func SS / hold, FF | +131.3 ps / +9.6 ps | +131.3 ps / +10.7 ps |
| Placed cells | 42,175 | 42,246 |
| Standard cell area | 6,308.6 um2 | 6,315.7 um2 |
| Wire length | 554,088 um | 555,141 um |
| Hold buffers | 1,607 | 1,607 |
| Power at TT, workload | 247.4 mW | 247.2 mW |
| Scan chains 16, 19, 20 | 2,274, 2,274, 417 flops | 2,275, 2,275, 418 flops |

For chip integration only the register map, the three chains' lengths and
the timing views' figures change: the hand-off LEF and pin order are equal
to release 1.1's, and the Liberty views have the same pins and arcs
(integration notes, sections 1 and 8.1). The picture shows the ECO's cells
in red and the resized cell in blue, in the window of the top that holds
them (`make eco1-image`; the layouts of runs eco1-4 and release-1.2 gave the same
picture):

![Cells of ECO 1](doc/images/pagg_top_eco1.png)

### Release 1.1 against release 1.0

Release 1.1 recovers cells and area that the function does not need, with the
same function, cycle for cycle at the top's ports, and the same targets. Its
figures are set against release 1.0's in the following table (runs
release-1.0 and release-1.1; hold buffers from `make hold-report`, standard
cells' power from `make breakdown`).

| Figure | 1.0 slice | 1.1 slice | 1.0 top | 1.1 top |
|---|---|---|---|---|
| Synthesized cells | 17,181 | 17,143 | 35,521 | 32,766 |
| Placed cells | 21,747 | 20,799 | 44,923 | 42,175 |
| Placed cells, whole design | | | 131,911 | 125,371 |
| Standard cell area | 3,191.0 um2 | 3,133.0 um2 | 6,572.5 um2 | 6,308.6 um2 |
| Hold buffers on scan inputs | 34 | 40 | 318 | 381 |
| Hold buffers at port registers | 816 | 79 | 547 | 664 |
| Hold buffers at SRAM pins | 264 | 211 | 25 | 3 |
| Other hold buffers | 267 | 238 | 373 | 559 |
| Hold buffers, whole design | | | 6,787 | 3,879 |
| Standard cells' power at TT | 3.774 mW | 3.777 mW | 8.486 mW | 8.137 mW |
| Standard cells' leakage at TT | 3 uW | 3 uW | 7 uW | 6 uW |
| Level's power at TT (SRAMs estimated) | 55.5 mW | 55.5 mW | 247.8 mW | 247.4 mW |
| Level's leakage at TT (SRAMs estimated) | 1.035 mW | 1.034 mW | 0.523 mW | 0.522 mW |
| Die area | 9,621.6 um2 | 9,621.6 um2 | 61,600.5 um2 | 61,600.5 um2 |
| Worst setup, func SS | +165.3 ps | +147.2 ps | +145.0 ps | +131.4 ps |
| Worst hold, FF | +11.4 ps | +12.2 ps | +12.5 ps | +10.9 ps |

Three changes did the work. The dispatch window's lane gather was rebuilt as
a one-hot AND-OR, and the top's new netlist was proved equal to release 1.0's
RTL (design specification, section 7.5). The slice's inputs now assume the
earliest arrival that the top's launching registers give, 20 ps after the
slice's mean register arrival, in place of 0 ps (design specification, section
8.3), which removed most of the slice's port hold buffers. The top's clock
tree is bounded to 15 ps of skew, in place of 30 ps, which the builder had
spent to 25.6 ps on the smaller top. The top still carries more hold buffers
than in release 1.0, in every class. Outlines derived from the smaller synthesis were tried and left
out, because the smaller die drops a row of VDD bumps and the top's drop then
read 2.008% against 2.0%. Nearly all the power and leakage lie in the SRAM
models, so power barely moved. The run record "Release 1.1: power and area
recovery" gives every step, including those left out.

## Status

Release 1.2 (commit 04a6e5e) is signed off. One
`make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release` run from a clean
checkout of that commit with an empty build folder, beside the locked limits
(run release-1.2, 2026-12-24), gave SIGNOFF PASS with the release bars for
`pagg_slice`, for `pagg_top` (release 1.1's top, whose figures still equal
release 1.1's record) and for `pagg_top_eco1` (the top after ECO 1, recorded
by run record-1.2 on commit 6e888b4), and all 16 steps of `make signoff`
passed. Later commits change only documents, run records and one more own
check (`make eco1-check-cells`, run on the release run's layout after it).

Closed:

- the design specification, interface specification, design review and
  integration notes, with ECO 1's change, review findings (design review,
  section 7) and its own specification section
- the reference model and both protocol models
- the RTL at full size (`IQ_DEPTH` 12), frozen as of release 1.1, with ECO 1
  as the patch `eco/eco1/rtl.patch`
- the self-checking testbench (twelve runs, 3.573 rows per cycle, flush and
  configuration latencies bounded), locked as of release 1.0, and the unit
  testbenches; for ECO 1 their patches, with the new run `credit_overflow`
- both levels placed, routed and streamed to GDS by make, the ECO stage on
  the routed top, and hand-off views of release 1.1's slice and the ECO'd top
  checked against their layouts
- **SIGNOFF PASS** with the release bars for `pagg_slice`, `pagg_top` and
  `pagg_top_eco1`
- the project's own checks: flat timing in both modes at SS and FF, the
  four-state reset and scan shift simulations, equivalence of the routed
  netlists, and the cell, RVT, outline, channel and floorplan checks, on
  release 1.1's levels and on the ECO'd top

Open or not checked:

- The sign-off command takes twelve bench runs at most, and ECO 1 adds a
  thirteenth. The ECO's configuration lists the locked runs without the second
  random seed, plus `credit_overflow`; `make eco1-sim` runs all thirteen, and
  the sign-off command does not run the second seed on the patched design.
- One mutant of the ECO's configuration survives: bit 158 of the snapshot's
  hold register (bit 30 of `MESSAGES`) stuck at 0. A short run does not count
  2^30 messages, and a bench may not reach inside the design to preset the
  count, so no better test was written. The bar is met with 29 of 30.
- A core reset of 8 to 14 cycles that falls in a snapshot handshake can let
  the counters and `STATUS` of that snapshot come from two loads (design
  review, finding 7.3). The hazard is release 1.1's, for the counters too,
  and is not fixed.
- The one cell that the ECO resized is not listed under the frozen table's
  exceptions: the frozen check counts no change for it (same place and
  footprint), and a name that matches no change fails that check. It is
  counted in `cells_resized` and bounded by the ECO's goal.
- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1).
- The drop at the top holds for the bump array assumed in the specification
  (16 um bumps on a 50 um array for each rail). The north row of VDD bumps
  straddles the die's edge, and the outlines cannot shrink without losing it.
- Sign-off's DRC covered only the windows that it drew (36 of 104 in the
  slice, 130 of 648 at the top). Two more draws in the slice and one at the
  top also passed on release 1.1 (run drc-review-1.1), but no run covered
  every window. The SRAMs have no layout, so DRC and LVS see only their LEF
  pins.
- The top pads every hold path to 12 ps, because flat timing counts its port
  budgets from the mean arrival of all registers, the slices' among them,
  which lies about 6 ps earlier. Port registers and other paths are its
  largest classes of hold buffers (664 and 559).
- The slice's clip of the sum threshold was removed. A slice driven alone
  needs a threshold of at most 2^39 - 2^31, which the top guarantees.

Nothing is left in `signoff/pending`.

## Documents

- Design specification (`doc/specification.rst`): floorplan, clocking,
  derived sizes, the RTL freeze and ECO 1 (section 12).
- ECO 1 (`eco/eco1/`): the patches of the frozen sources, the ECO stage, its
  make file and picture script.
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
needs. It runs the sign-off command on the sources of both levels and of the
ECO's configuration with its patches applied (lock, design, bench, coverage,
mutants), the reference model's self-checks, the unit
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of the released design (release 1.1's slice, the ECO'd top), checked against the layout |
| `make sim` | the testbench's twelve runs |
| `make unit` | the unit testbenches of `tests/cases`, each run in its own log |
| `make xsim` | four-state reset simulation of both levels |
| `make scansim` | scan shift simulation of both levels |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make flat-timing` | timing of the whole design, both modes, SS and FF |
| `make check-cells` | threshold voltages, utilization, outline and slice channels of both layouts |
| `make hold-report` | hold buffers of each routed level by endpoint class |
| `make breakdown` | cells, area and power of each routed level by class and unit, held to sign-off's totals |
| `make signoff` | every level from a clean checkout to GDS and the ECO, the sign-off command at each level (slice, top, top after ECO 1), then the project's own checks |
| `make eco1` | ECO 1: the patches applied to a copy of the frozen sources, the patched synthesis, the ECO stage on the routed top and its GDS |
| `make eco1-sim` | the patched testbench's thirteen runs |
| `make eco1-selftest` | the ECO stage on a start with one register taken out, which must stop |
| `make eco1-checks` | equivalence, scan shift and four-state reset of the ECO'd top against the patched RTL |
| `make eco1-flat-timing` | flat timing of release 1.1's slices with the ECO'd top, both modes, SS and FF |
| `make eco1-hold-report` | hold buffers of the ECO'd top by endpoint class |
| `make eco1-check-cells` | threshold voltages, utilization, outline and channels of the ECO'd top |
| `make eco1-image` | picture of the cells that the ECO added |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
