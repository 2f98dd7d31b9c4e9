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

Release 1.3 is commit 57fcae9: release 1.2's function on outlines derived
again at 54% starting utilization, with a bump array placed on the die from
the slices' current and spare cells for metal-only changes at both levels
(design specification, sections 7.2, 7.6 and 9.1). Release 1.2 (commit
04a6e5e), release 1.1 (commit 57cf99a) and release 1.0 (commit e0f9f5d) stay
buildable from their commits. The following table compares the
specification's targets with the results of release 1.3's release run (run
release-1.3), in which both levels gave SIGNOFF PASS with the release bars.
"flat" is `make flat-timing` on the netlists and parasitics of that run.

| Target | Limit | pagg_slice | pagg_top |
|---|---|---|---|
| Setup at SS, func, 1.25 ns, 5% OCV | slack >= 0 | +120.5 ps | +131.7 ps; +130.6 ps flat |
| Hold at FF | slack >= 0 | +6.7 ps | +11.7 ps; +4.3 ps flat |
| Setup at SS, shift, 10 ns | slack >= 0 | +1,131.6 ps | +761.1 ps; +550.0 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass | pass |
| Skew at port registers, func, SS | <= 62.5 ps | 25.6 ps | 19.0 ps |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 (bench run `workload`) | same bench |
| Synthesized cells, buffers and ties aside | <= 1.5 x `cells` | 17,143 of 63,000 | 32,676 of 45,000 |
| Placed cells, taps, fill, decap and spares aside | about 99,000 in all (plan) | 20,498 | 42,627; 124,619 with the four slices |
| Spare cells | about 1% of the level's cells or less | 126 (0.61%) in 6 islands | 252 (0.59%) in 12 islands |
| Die area | goal | 9,552.1 um2 of 9,622 um2 | 60,844.7 um2 of 61,601 um2 |
| Static IR drop | 1.0% slice, 2.0% top | 0.27% VDD (1.9 mV), 0.69% VSS (4.8 mV) | 1.29% VDD (9.1 mV), 1.77% VSS (12.4 mV) |
| DRC, LVS, routing | clean | pass (DRC on 36 of 104 windows) | pass (DRC on 126 of 630 windows) |
| No SLVT cell at any level | none | none (`make check-cells`) | none (`make check-cells`) |
| RVT share of standard cells | >= 30% | 98.9% | 96.8% |
| Starting utilization | 54% | 53.9% | 54.0% (core less the slices) |
| Outline | top 2:1, long side south | 120.744 x 79.110 um | 348.840 x 174.420 um |
| Channels between slices | <= 12 um | | 11.706 um |
| Coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 99.7% |
| Mutants caught | >= 85% of all, >= 70% of control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Power, workload at TT | | 55.4 mW | 247.0 mW with the slices |

### Release 1.3 against release 1.2

The two releases are compared in the following table (runs release-1.2 and
release-1.3; hold buffers from `make hold-report`, release 1.2's on its ECO'd
top).

| Figure | 1.2 slice | 1.3 slice | 1.2 top | 1.3 top |
|---|---|---|---|---|
| Die | 120.798 x 79.650 um | 120.744 x 79.110 um | 351.000 x 175.500 um | 348.840 x 174.420 um |
| Die area | 9,621.6 um2 | 9,552.1 um2 | 61,600.5 um2 | 60,844.7 um2 |
| Starting utilization | 53.5% | 53.9% | 52.8% | 54.0% |
| Placed cells, spares aside | 20,799 | 20,498 | 42,246 | 42,627 |
| Spare cells | 0 | 126 | 0 | 252 |
| Hold buffers | 568 | 141 | 1,607 | 1,661 |
| Worst setup, func SS | +147.2 ps | +120.5 ps | +131.4 ps | +131.7 ps |
| Worst hold, FF | +12.2 ps | +6.7 ps | +10.9 ps | +11.7 ps |
| Static drop, VDD | 0.27% | 0.27% | 1.72% | 1.29% |
| Static drop, VSS | 0.72% | 0.69% | 1.67% | 1.77% |
| Wire length | 193,641 um | 190,462 um | 555,141 um | 569,423 um |
| Power at TT, workload | 55.5 mW | 55.4 mW | 247.2 mW | 247.0 mW |

Both levels now start at 54%. The top's die is 2.16 um narrower and 1.08 um
lower. On that die, release 1.2's bump array, counted from the die's corner,
lost its north row of VDD bumps. Release 1.3 centres one lattice of both rails
on the die, with an odd number of columns and rows so that it is its own
mirror image like the slices, and every bump lies whole on the die. A lattice
with one more column read 2.09% on VSS and was left out (run ir-13a). The
top's hold buffers grow from 1,607 to 1,661: 148 more on functional paths,
most of them in the ingress, and 113 fewer on scan inputs. The run record
"Release 1.3: outlines at 54%, bump array and spare cells" gives the
derivation, the drops, the hold buffers by class and what failed on the way.

### Spare cells

Each level holds islands of 18 RVT cells (two scan flops, AND, OR, NAND,
NOR, inverter, AO22, AOI21, XOR, full adder, AND4 and buffer) with three tie
cells, placed and fixed at the floorplan across every region of standard
cells: 6 islands in the slice's logic and 12 in the top's spine (design
specification, section 7.6). Their inputs are tied low and their outputs are
open, and the spare flops are on no clock and in no chain. `make
spare-report` lists them by island, master and place. The picture shows the
top's islands in red:

![Spare islands of the top](doc/images/pagg_top_spares.png)

## Status

Release 1.3 (commit 57fcae9) is signed off. One
`make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release` run from a clean
checkout of that commit with an empty build folder, beside the locked limits
(run release-1.3, 2026-12-24), gave SIGNOFF PASS with the release bars for
`pagg_slice` and `pagg_top`, recorded by run record-1.3 on commit
baeab23, and all 12 steps of `make signoff` passed. Later commits change only
documents and run records.

Closed:

- the design specification, interface specification, design review and
  integration notes, with release 1.3's outlines, bump array and spare cells
  and their review (design review, section 8)
- the reference model and both protocol models
- the RTL at full size (`IQ_DEPTH` 12), release 1.2's, with ECO 1's change
  in the sources
- the self-checking testbench (thirteen runs, 3.573 rows per cycle, flush and
  configuration latencies bounded) and the unit testbenches
- both levels placed, routed and streamed to GDS by make on the outlines of
  release 1.3, and hand-off views checked against their layouts
- **SIGNOFF PASS** with the release bars for `pagg_slice` and `pagg_top`
- the project's own checks: flat timing in both modes at SS and FF, the
  four-state reset and scan shift simulations, equivalence of the routed
  netlists, the hold report, the spare report, and the cell, RVT, outline,
  channel and floorplan checks

Open or not checked:

- The sign-off command takes twelve bench runs at most (tried again with
  signoff 1.6d: "13 runs (at most 12)"). The configuration of the top lists
  `credit_overflow` in place of the second random seed, which was the last
  of release 1.2's locked list, so the sign-off command does not run that
  seed. `make sim` runs all thirteen.
- One mutant of the top survives: bit 158 of the snapshot's hold register (bit
  30 of `MESSAGES`) stuck at 0. A short run does not count 2^30 messages, and
  a bench may not reach inside the design to preset the count, so no better
  test was written, and the testbench is locked in this release. The bar is
  met with 29 of 30.
- A core reset of 8 to 14 cycles that falls in a snapshot handshake can let
  the counters and `STATUS` of that snapshot come from two loads (design
  review, finding 7.3). It is not fixed in this release. The spare cells hold
  the cells that the fix would take (design specification, section 7.6).
- The spare cells serve no function until a change uses them, against the
  requirement that every cell serves the function (design review, finding
  8.6). No metal-only change has been made with them.
- The top pads more hold paths than release 1.2 (1,661 buffers against
  1,607), and the cause in the ingress was not isolated (run record, section 4).
- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1).
- The drop at the top holds for the bump array given in the integration
  notes (16 um bumps on a 50 um array for each rail, placed on the die).
- Sign-off's DRC covered only the windows that it drew (36 of 104 in the
  slice, 126 of 630 at the top), and no run covered every window. The SRAMs
  have no layout, so DRC and LVS see only their LEF pins.
- The top pads every hold path to 12 ps, because flat timing counts its port
  budgets from the mean arrival of all registers, the slices' among them,
  which lies about 6 ps earlier.
- The slice's clip of the sum threshold was removed. A slice driven alone
  needs a threshold of at most 2^39 - 2^31, which the top guarantees.

Nothing is left in `signoff/pending`.

## Documents

- Design specification (`doc/specification.rst`): floorplan, clocking,
  derived sizes, spare cells, power grid and bump array, and ECO 1
  (section 12).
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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels, checked against the layout |
| `make sim` | the testbench's thirteen runs |
| `make unit` | the unit testbenches of `tests/cases`, each run in its own log |
| `make xsim` | four-state reset simulation of both levels |
| `make scansim` | scan shift simulation of both levels |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make flat-timing` | timing of the whole design, both modes, SS and FF |
| `make check-cells` | threshold voltages, starting utilization, spare share, outline and slice channels of both layouts |
| `make hold-report` | hold buffers of each routed level by endpoint class and unit |
| `make spare-report` | every spare cell of each routed level by island, master and place |
| `make spare-images` | pictures of each routed level with its spare islands |
| `make breakdown` | cells, area and power of each routed level by class and unit, held to sign-off's totals |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
