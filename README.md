# rukwa-pagg

rukwa-pagg is the pre-aggregating exchange sender of a query-offload SmartNIC.
It takes rows of (group key, signed value, destination) from the query engine
on a 512-bit bus at up to four rows a cycle, sums the values and counts the
rows of each key in four partial-aggregate caches, and sends the partial
results to the transport engine as messages grouped by destination. One
instance serves one 400 GbE port. It is implemented on ASAP7 with RVT and LVT
cells only (no SLVT cell at any level), as four hardened slice partitions
(`pagg_slice`) inside the top (`pagg_top`), in two speed grades built from
one source tree: 800 MHz at the SS corner (`pagg_slice`, `pagg_top`) and
1 GHz (`pagg_slice_1g`, `pagg_top_1g`).

![Top level](doc/images/pagg_top_routed.png)

## Targets and measured results

Release 1.5 is commit a13b3df. It holds release 1.4's function, with ECO 2's
change now in the RTL, and adds the 1 GHz grade in release 1.3's outlines,
pins and slice placements (design specification, section 14). Release 1.4
(commit d48ddd0), release 1.3 (commit 57fcae9), release 1.2 (commit
04a6e5e), release 1.1 (commit 57cf99a) and release 1.0 (commit e0f9f5d)
stay buildable from their commits. The following table compares the
specification's targets with the results of release 1.5's release run (run
release-1.5), in which all four configurations gave SIGNOFF PASS with the
release bars. "flat" is `make flat-timing` on the netlists and parasitics
of that run, with `GRADE=1g` for the 1 GHz grade.

| Target | Limit | pagg_slice | pagg_top | pagg_slice_1g | pagg_top_1g |
|---|---|---|---|---|---|
| `core_clk` period at SS, func | 1.25 ns, 1.000 ns | 1.25 ns | 1.25 ns | 1.000 ns | 1.000 ns |
| Setup at SS, func, 5% OCV | slack >= 0 | +120.5 ps | +130.8 ps; +152.5 ps flat | +60.3 ps | +5.2 ps; +21.9 ps flat |
| Hold at FF | slack >= 0 | +6.7 ps | +12.7 ps; +6.7 ps flat | +11.5 ps | +11.6 ps; +2.0 ps flat |
| Setup at SS, shift, 10 ns | slack >= 0 | +1,131.6 ps | +856.7 ps; +645.6 ps flat | +892.0 ps | +592.0 ps; +374.3 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass | pass | pass | pass |
| Skew at port registers, func, SS | 5% of the period (62.5 ps, 50 ps) | 25.6 ps | 19.8 ps | 33.6 ps | 20.4 ps |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 | same bench | 3.646 at 1.000 ns | same bench |
| Synthesized cells, buffers and ties aside | <= 1.5 x `cells` | 17,149 of 63,000 | 32,626 of 45,000 | the same netlist | the same netlist |
| Functional cells, spares aside | about 99,000 in all (plan) | 20,498 | 42,455; 124,447 with the slices | 21,111 | 43,215; 127,659 with the slices |
| Die area | goal | 9,552.1 of 9,622 um2 | 60,844.7 of 61,601 um2 | 9,552.1 of 9,553 um2 | 60,844.7 of 60,845 um2 |
| Static IR drop, VDD, VSS | 1.0% slice, 2.0% top | 0.27%, 0.69% | 1.29%, 1.77% | 0.32%, 0.71% | 1.49%, 1.87% |
| DRC, LVS, routing | clean | pass (DRC on 36 of 104 windows) | pass (126 of 630) | pass (36 of 104) | pass (126 of 630) |
| No SLVT cell at any level | none | none | none | none | none |
| RVT share of standard cells | >= 30% | 98.9% | 97.4% | 97.0% | 90.4% |
| Starting utilization | 54% within a row | 53.91% | 53.90% | 53.91% | 53.90% |
| Outline, channels | top 2:1, long side south; <= 12 um | 120.744 x 79.110 um | 348.840 x 174.420 um, 11.706 um | the same | the same |
| Coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 99.7% | 100%, 100% | 100%, 99.7% |
| Mutants caught | >= 85% of all, >= 70% of control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Power at TT, workload | | 55.4 mW | 247.1 mW with the slices | 69.6 mW | 309.8 mW with the slices |
| Leakage at TT | | 1.03 mW | 0.52 mW, slices apart | 1.04 mW | 0.53 mW, slices apart |

### The 1 GHz grade

The 1 GHz grade is the same netlist of each level, laid out again with the
constraints at 1.000 ns. Timing repair after placement, the clock tree and
routing closed it by threshold swap and sizing, with no RTL change: the
LVT share rose from 1.1% to 3.0% in the slice and from 2.6% to 9.6% at the
top, and the hold buffers from 141 to 630 and from 1,837 to 1,905. At 1 GHz
currents the top's VSS drop read 2.22% on the 800 MHz grade's grid, so the
1 GHz top's M9 straps stand in pairs of 7.143 um, which puts every bump over
three straps of its own rail (VSS 1.87%, with the same bump sites). The run
record "Speed grade at 1 GHz" gives the first layouts, the drop analysis and
both grades side by side, and the design review's section 10 the review
findings.

![Top level, 1 GHz grade](doc/images/pagg_top_1g_routed.png)

### Spare cells

Each level holds islands of 18 RVT cells (two scan flops, AND, OR, NAND,
NOR, inverter, AO22, AOI21, XOR, full adder, AND4 and buffer) with three tie
cells, placed and fixed at the floorplan across every region of standard
cells: 6 islands in the slice's logic and 12 in the top's spine (design
specification, section 7.6), in both grades. Their inputs are tied low and
their outputs are open, and the spare flops are on no clock and in no
chain. Release 1.5 lays out ECO 2's change from the RTL, so every spare is
free again. `make spare-report` lists them by island, master and place. The
picture shows the top's islands in red:

![Spare islands of the top](doc/images/pagg_top_spares.png)

## Status

Release 1.5 (commit a13b3df) is signed off in both grades. One `make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release` run from a clean checkout of that
commit with an empty build folder, beside the locked limits (run
release-1.5, 2026-12-25), gave SIGNOFF PASS with the release bars for
`pagg_slice`, `pagg_top`, `pagg_slice_1g` and `pagg_top_1g`, recorded by
run record-1.5 on commit 3d74119. All 24 steps of `make signoff` passed, in
3,568 s. Later commits change only documents, run records and pictures.

Closed:

- the design specification, interface specification, design review and
  integration notes, with the 1 GHz grade's targets, budgets, power feed and
  results (design specification, section 14) and its two reviews (design
  review, section 10)
- release 1.4's function in the sources: ECO 2's RTL, testbench and unit
  test changes applied, its stage and configuration taken out of the tree
- the reference model and both protocol models
- the RTL at full size (`IQ_DEPTH` 12), one source for both grades
- the self-checking testbench (thirteen runs, 3.573 rows per cycle at
  1.25 ns and 3.646 at 1.000 ns) and the unit testbenches
- all four configurations placed, routed and streamed to GDS by make on
  release 1.3's outlines, pins, slice placements and spare islands, and
  hand-off views of both grades checked against their layouts (run
  handoff-1.5: 16 of 16 checks for each slice, 17 of 17 for each top)
- **SIGNOFF PASS** with the release bars for `pagg_slice`, `pagg_top`,
  `pagg_slice_1g` and `pagg_top_1g`
- the project's own checks on each grade: flat timing in both modes at SS
  and FF, the four-state reset and scan shift simulations, equivalence of
  the routed slice and top against the RTL (the equivalence checker proves
  both grades' tops), the hold report, the spare report, and the cell, RVT,
  outline, channel and floorplan checks

Open or not checked:

- The 1 GHz top meets 1.000 ns with 5.2 ps of setup slack at SS (21.9 ps
  flat), so it has little margin.
- The sign-off command takes twelve bench runs at most (tried again with
  signoff 1.6d on 2026-12-25: "13 runs (at most 12)"). The configurations of
  the top list `credit_overflow` in place of the second random seed, so the
  sign-off command does not run that seed. `make sim` runs all thirteen.
- One mutant of the top survives in both grades: bit 158 of the snapshot's
  hold register (bit 30 of `MESSAGES`) stuck at 0. A short run does not
  count 2^30 messages, and a bench may not reach inside the design to preset
  the count, so no better test was written. The bar is met with 29 of 30.
- The reload's half of ECO 2's change (the ring answering the core) cannot
  fail at the handshake's ports, so no test shows it (design review, section
  9).
- `acknowledge_q` has no reset value of its own since release 1.4. It clears
  once the other side's request is seen low, so at power-up it depends on the
  other side's reset (design review, section 9). The interface
  specification's bound on the ring's acknowledge at power-up holds only by
  the RTL's 3-cycle path, and no test asserts it (design review, finding
  10.13).
- The top testbench does not sweep the ten core phases within a ring period
  at 1.000 ns (design review, finding 10.11).
- The spare cells (216 logic spares at each top, 108 in each slice) serve no
  function, against the requirement that every cell serves the function
  (design review, finding 8.6). No spare flop has been used, so the rule for
  a used flop's clock and chain (design specification, section 7.6) is
  untried.
- The 800 MHz top pads more hold paths than before (1,837 buffers against
  1,661 in release 1.4 and 1,607 in release 1.2), mostly at its input ports'
  registers, and the cause of the growth in the ingress was not isolated.
- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1). The 1 GHz grade's pins and via
  stacks carry about 25% more current.
- The drop at the top holds for the bump array and feed points given in the
  integration notes (16 um bumps on a 50 um array for each rail, each grade
  with its own M9 straps). The 1 GHz grade's drop analysis ran on routed
  databases, since the sign-off solver needs extracted nets for its power.
- Sign-off's DRC covered only the windows that it drew (36 of 104 in each
  slice, 126 of 630 at each top), and no run covered every window. The SRAMs
  have no layout, so DRC and LVS see only their LEF pins.
- The top pads every hold path to 12 ps, because flat timing counts its port
  budgets from the mean arrival of all registers, the slices' among them,
  which lies about 6 ps earlier.
- The slice's clip of the sum threshold was removed. A slice driven alone
  needs a threshold of at most 2^39 - 2^31, which the top guarantees.

Nothing is left in `signoff/pending`.

## Documents

- Design specification (`doc/specification.rst`): floorplan, clocking,
  derived sizes, spare cells, power grid and bump array, ECO 1 (section 12),
  ECO 2 (section 13) and the 1 GHz grade (section 14).
- Interface specification (`doc/interface.rst`): ports, formats, protocols,
  registers and resets.
- Design review (`doc/design_review.rst`): review findings with their fixes
  and covering tests, the 1 GHz grade's in section 10.
- Integration notes (`doc/integration.rst`): notes for chip integration, with
  what differs between the grades (section 1.2) and each grade's feed points.
- Runs (`runs/`): the table of runs and a record of each run that decided
  something.
- Tools (`tools/README.rst`): the tools behind synthesis, the router, the
  simulator and the equivalence checker, their versions and which step each
  runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command on the sources of both levels (lock,
design, bench, coverage, mutants), the reference model's self-checks, the
unit testbenches, the restricted library, synthesis of both levels, the
slice's layout through global placement in both grades with the floorplan
checker, the equivalence check of the placed slice against its RTL, and the
sign-off command's early checks of both levels and of the 1 GHz slice.

The main make targets are listed in the following table. The project's own
checks take `GRADE=1g` for the 1 GHz configurations, and run on the 800 MHz
grade without it.

| Target | What it does |
|---|---|
| `make library` | restricted RVT and LVT library from the installed kit |
| `make synth` | synthesis of both levels, shared by both grades |
| `make layout-gds` | all four configurations from floorplan to GDS |
| `make layout-slice-1g`, `layout-top-1g` | one configuration of the 1 GHz grade (likewise `layout-slice`, `layout-top`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of all four configurations, checked against the layout |
| `make sim` | the testbench's thirteen runs |
| `make unit` | the unit testbenches of `tests/cases`, each run in its own log |
| `make xsim` | four-state reset simulation of both levels of a grade |
| `make scansim` | scan shift simulation of both levels of a grade |
| `make equiv-slice`, `equiv-top` | equivalence of a grade's placed or routed netlists (`CHECK_STAGE=final`) against the RTL |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make flat-timing` | timing of a grade's whole design, both modes, SS and FF |
| `make check-cells` | threshold voltages, starting utilization, spare share, outline and slice channels of a grade's layouts |
| `make check-floorplan` | pin sides, macro orientation, keep-outs, chains and layers of a grade's layouts |
| `make hold-report` | hold buffers of each routed level by endpoint class and unit, both grades side by side |
| `make spare-report` | every spare cell of each routed level by island, master and place |
| `make spare-images` | pictures of each routed level with its spare islands |
| `make breakdown` | cells, area and power of each routed level by class and unit, held to sign-off's totals |
| `make signoff` | all four configurations from a clean checkout to GDS, the sign-off command on each, then the project's own checks of each grade |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
