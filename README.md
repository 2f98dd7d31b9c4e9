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
1 GHz (`pagg_slice_1g`, `pagg_top_1g`). A derivative of the 800 MHz top
(`pagg_top_ram64`) builds each staging bank from two 64-bit SRAMs, for a
chip whose memory list has no 256 x 128 SRAM.

![Top level](doc/images/pagg_top_routed.png)

## Targets and measured results

Release 1.7 is commit bb0c686. It corrects the packer's close of a
query behind a message that waits for a credit (interface specification,
section 6.3) and lays out all five configurations anew from that RTL, the
derivative without the router's crosstalk repair (design specification,
section 16). Release 1.6 (commit 544aab5), release 1.5 (commit a13b3df), release 1.4
(commit d48ddd0),
release 1.3 (commit 57fcae9), release 1.2 (commit 04a6e5e), release 1.1
(commit 57cf99a) and release 1.0 (commit e0f9f5d) stay buildable from their
commits. The following table compares the specification's targets with the
results of release 1.7's release run (run release-1.7), in which all five
configurations gave SIGNOFF PASS with the release bars. "flat" is `make
flat-timing` on the netlists and parasitics of that run, with `GRADE=1g` for
the 1 GHz grade and `GRADE=ram64` for the derivative.

| Target | Limit | pagg_slice | pagg_top | pagg_slice_1g | pagg_top_1g | pagg_top_ram64 |
|---|---|---|---|---|---|---|
| `core_clk` period at SS, func | 1.25 ns, 1.000 ns | 1.25 ns | 1.25 ns | 1.000 ns | 1.000 ns | 1.25 ns |
| Setup at SS, func, 5% OCV | slack >= 0 | +120.5 ps | +78.5 ps; +78.5 ps flat | +60.3 ps | +11.6 ps; +10.8 ps flat | +97.0 ps; +96.4 ps flat |
| Hold at FF | slack >= 0 | +6.7 ps | +13.3 ps; +6.7 ps flat | +11.5 ps | +11.5 ps; +3.1 ps flat | +12.6 ps; +6.7 ps flat |
| Setup at SS, shift, 10 ns | slack >= 0 | +1,131.6 ps | +874.2 ps; +757.1 ps flat | +892.0 ps | +634.8 ps; +417.0 ps flat | +915.8 ps; +713.6 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass | pass | pass | pass | pass |
| Skew at port registers, func, SS | 5% of the period (62.5 ps, 50 ps) | 25.6 ps | 28.4 ps | 33.6 ps | 27.3 ps | 22.3 ps |
| Throughput, sustained workload | >= 3.5 rows/cycle, as the mean over random sets of 1,024 keys; a set whose hash loads the slices unevenly can run below it | 3.573 | same bench | 3.646 at 1.000 ns | same bench | 3.573 |
| Synthesized cells, buffers and ties aside | <= 1.5 x `cells` | 17,149 of 63,000 | 32,466 of 45,000 | the same netlist | the same netlist | 32,561 of 45,000 |
| Functional cells, spares aside | about 99,000 in all (plan) | 20,498 | 43,495; 125,487 with the slices | 21,111 | 44,257; 128,701 with the slices | 41,339; 123,331 with the slices |
| Die area | goal | 9,552.1 of 9,622 um2 | 60,844.7 of 61,601 um2 | 9,552.1 of 9,553 um2 | 60,844.7 of 60,845 um2 | 60,844.7 of 60,845 um2 |
| Static IR drop, VDD, VSS | 1.0% slice, 2.0% top | 0.27%, 0.69% | 1.29%, 1.77% | 0.32%, 0.71% | 1.49%, 1.87% | 1.29%, 1.77% |
| DRC, LVS, routing | clean | pass (DRC on 36 of 104 windows) | pass (126 of 630) | pass (36 of 104) | pass (126 of 630) | pass (126 of 630) |
| No SLVT cell at any level | none | none | none | none | none | none |
| RVT share of standard cells | >= 30% | 98.9% | 90.6% | 97.0% | 87.2% | 96.7% |
| Starting utilization | 54% within a row | 53.91% | 53.93% | 53.91% | 53.93% | 53.95% |
| Outline, channels | top 2:1, long side south; <= 12 um | 120.744 x 79.110 um | 348.840 x 174.420 um, 11.706 um | the same | the same | the same |
| Coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 99.7% | 100%, 100% | 100%, 99.7% | 100%, 99.7% |
| Mutants caught | >= 85% of all, >= 70% of control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Power at TT, workload | | 55.4 mW | 247.2 mW with the slices | 69.6 mW | 310.1 mW with the slices | 263.9 mW with the slices |
| Leakage at TT | | 1.03 mW | 0.53 mW, slices apart | 1.04 mW | 0.53 mW, slices apart | 1.04 mW, slices apart |

### The 1 GHz grade

The 1 GHz grade is the same netlist of each level, laid out again with the
constraints at 1.000 ns. Timing repair after placement, the clock tree and
routing closed it by threshold swap and sizing, with no RTL change: the
LVT share rose from 1.1% to 3.0% in the slice and from 9.4% to 12.8% at the
top, and the slice's hold buffers from 141 to 630, while the top took 1,834
against the 800 MHz top's 2,479. In the
slice, 338 of the 489 extra hold buffers come from the ECO stage's hold
repair, which one SRAM input 3.3 ps under its margin set off in the 1 GHz
grade alone, and the rest follow a later capture clock after the tree, not
the LVT cells (run record "Speed grade at 1 GHz", section 6). At 1 GHz
currents the top's VSS drop read 2.22% on the 800 MHz grade's grid, so the
1 GHz top's M9 straps stand in pairs of 7.143 um, which puts every bump over
three straps of its own rail (VSS 1.87%, with the same bump sites). The run
record "Speed grade at 1 GHz" gives the first layouts, the drop analysis and
both grades side by side, and the design review's section 10 the review
findings.

![Top level, 1 GHz grade](doc/images/pagg_top_1g_routed.png)

### The derivative on 64-bit staging SRAMs

`pagg_top_ram64` is the 800 MHz top with each staging bank built from two
`fakeram_256x64` (bits 127:64 and 63:0, one address, enable, write enable
and clock), so a bank keeps its organisation, one access a cycle and its
read latency. The define `PAGG_STAGING_RAM64` selects the bank wrapper; the
function, interface, testbench, slices, outline, pins, bumps and budgets are
the 800 MHz top's. The eight SRAMs stand in two rows of four at the spine's
north end, a bank a column on its own pin channel, the rows 1.104 um apart,
because abutted rows would bring one SRAM's VDD bar 0.048 um from the next
one's VSS bar. Each SRAM is its own clock sink. The derivative pays for its
memory list in power (34.3 mW of staging SRAMs against 17.2 mW, leakage
1.04 against 0.53 mW). Its layout takes none of the router's crosstalk
repair, which buffers nets into or over hardened blocks although no limit
asks for it: around the two rows of SRAMs it had buffered 12,572 nets at
global route in release 1.6, and 1,470 nets at the ECO stage in the first
layout of release 1.7, which left 1.4 ps of setup. Without it the
derivative meets setup with +97.0 ps. The run record "Derivative on 64-bit
staging SRAMs" gives the SRAM block, the drop analysis and both tops side
by side, the run record "Release 1.7: end of query behind a waiting
message" the repair, and the design review's section 11 the review
findings.

![Top level, derivative on 64-bit staging SRAMs](doc/images/pagg_top_ram64_routed.png)

### Spare cells

Each level holds islands of 18 RVT cells (two scan flops, AND, OR, NAND,
NOR, inverter, AO22, AOI21, XOR, full adder, AND4 and buffer) with three tie
cells, placed and fixed at the floorplan across every region of standard
cells: 6 islands in the slice's logic and 12 in the top's spine (design
specification, section 7.6), in both grades and in the derivative, whose
upper islands stand up to 1.08 um further south beside its taller SRAM
block. Their inputs are tied low and their outputs are open, and the spare
flops are on no clock and in no chain. Every spare is free. `make
spare-report` lists them by island, master and place. The picture shows the
top's islands in red:

![Spare islands of the top](doc/images/pagg_top_spares.png)

## Status

Release 1.7 (commit bb0c686) is signed off in both grades and in
the derivative. One `make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`
run from a clean checkout of that commit with an empty build folder, beside
the locked limits (run release-1.7, 2026-12-25), gave SIGNOFF PASS with the
release bars for `pagg_slice`, `pagg_top`, `pagg_slice_1g`, `pagg_top_1g`
and `pagg_top_ram64`, recorded by run record-1.7. All 34 steps of `make
signoff` passed, in 5,703 s. Later commits change only documents,
run records and pictures.

Closed:

- the end of a query behind a full destination that waits for a credit:
  the flag goes on a header-only message after it, and a ring flush that
  queued nothing is acknowledged once every earlier message has started
  (interface specification, section 6.3), with fifteen new scenarios in the
  packer's unit testbench and a top-level end-of-query testbench, which
  fail on release 1.6's packer where they should
- the cause of the derivative's buffering at global route in release 1.6:
  the router's crosstalk repair of nets into or over hardened blocks, now
  off for the derivative, whose repair of limits at global route is back
- the design specification, interface specification, design review and
  integration notes, with the 1 GHz grade's targets, budgets, power feed and
  results (design specification, section 14) and its two reviews (design
  review, section 10), and the derivative's memory list, SRAM block,
  channels, clock branch, power and drop budget (design specification,
  section 15) and its two reviews (design review, section 11)
- the derivative on 64-bit staging SRAMs as a fifth configuration from the
  same sources: its bank wrapper and SRAM model, synthesis, constraints,
  settings, floorplan, layout and hand-off views; the testbench runs on it
  unchanged (3.573 rows per cycle), and the equivalence checker proves its
  synthesized and routed top against its RTL
- release 1.4's function in the sources: ECO 2's RTL, testbench and unit
  test changes applied, its stage and configuration taken out of the tree
- the reference model and both protocol models
- the RTL at full size (`IQ_DEPTH` 12), one source for both grades and the
  derivative
- the self-checking testbench (thirteen runs, 3.573 rows per cycle at
  1.25 ns and 3.646 at 1.000 ns) and the unit testbenches
- all five configurations placed, routed and streamed to GDS by make on
  release 1.3's outlines, pins, slice placements and spare islands, and
  hand-off views of all five checked against their layouts (run
  handoff-1.7: 16 of 16 checks for each slice, 17 of 17 for each of
  the three tops)
- **SIGNOFF PASS** with the release bars for `pagg_slice`, `pagg_top`,
  `pagg_slice_1g`, `pagg_top_1g` and `pagg_top_ram64`
- the project's own checks on each grade and on the derivative: flat timing
  in both modes at SS and FF, the four-state reset and scan shift
  simulations, equivalence of the routed slice and tops against the RTL (the
  equivalence checker proves all three tops), the hold report, the spare
  report, and the cell, RVT, outline, channel and floorplan checks (with
  the row gap of the derivative's SRAMs)
- the cause of the 1 GHz slice's hold growth, measured on release 1.5's
  databases (run record "Speed grade at 1 GHz", section 6)

Open or not checked:

- The 1 GHz top meets 1.000 ns with 11.6 ps of setup slack at SS (10.8 ps
  flat), so it has little margin.
- The 800 MHz top's layout of release 1.7 keeps less setup slack than
  release 1.6's (+78.5 against +130.8 ps), with 2,479 hold buffers against
  1,837 and an RVT share of 90.6% against 97.4%, from a netlist that
  differs by one register. The cause was not isolated, and the crosstalk
  repair was not turned off there.
- The locked testbench does not reach the end of a query behind a waiting
  message, so the sign-off command's mutation runs cannot catch a fault
  of the corrected term. The unit testbenches catch it. Their ring-flush
  scenarios and the top-level bench's ring-flush case pass on release 1.6's
  packer too, so they do not show the ring-flush half of the correction.
- The sign-off command takes twelve bench runs at most (tried again with
  signoff 1.6d for release 1.7 on 2026-12-25: "13 runs (at most 12)"). The configurations of
  the top list `credit_overflow` in place of the second random seed, so the
  sign-off command does not run that seed. `make sim` runs all thirteen.
- One mutant of the top survives in both grades and in the derivative: bit 158 of the snapshot's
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
- The 800 MHz top pads more hold paths than before (2,479 buffers against
  1,837 in release 1.6, 1,661 in release 1.4 and 1,607 in release 1.2),
  mostly at its input ports' registers, and the cause of the growth in the
  ingress was not isolated.
- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1). The 1 GHz grade's pins and via
  stacks carry about 25% more current, and each M5 strap over a 64-bit SRAM
  of the derivative carries its SRAM's current over 42 um instead of 84 um.
- The drop at the top holds for the bump array and feed points given in the
  integration notes (16 um bumps on a 50 um array for each rail, each grade
  with its own M9 straps). The drop analyses of the 1 GHz grade and of the
  derivative ran on routed databases, since the sign-off solver needs
  extracted nets for its power.
- The derivative's staging SRAM clocks were balanced on the placement's
  estimate, which overstated the north SRAMs' 86 um clock wires: on
  release 1.6's routed derivative the eight arrived over 54 ps (407.5 to
  461.4 ps at SS, registers at 472.0 ps), where the 800 MHz top's four span
  6 ps, and every SRAM path kept over 100 ps of setup and 33 ps of hold
  slack. The arrivals were not measured again on release 1.7's layout, and
  the tap choice was not redone on extracted wires.
- The router's crosstalk repair is off in the derivative and on in the
  other configurations. Sign-off checks no crosstalk, so neither choice is
  judged.
- The cause of the 1 GHz slice's later capture clock on the P4 victim
  registers, which set off part of its hold growth, was not isolated.
- Sign-off's DRC covered only the windows that it drew (36 of 104 in each
  slice, 126 of 630 at each of the three tops), and no run covered every window. The SRAMs
  have no layout, so DRC and LVS see only their LEF pins.
- The top pads every hold path to 12 ps, because flat timing counts its port
  budgets from the mean arrival of all registers, the slices' among them,
  which lies about 6 ps earlier. In the derivative's first layout of
  release 1.7 it lay 12 ps earlier, and flat hold failed by 1.0 ps at port
  registers until that layout was made again.
- The slice's clip of the sum threshold was removed. A slice driven alone
  needs a threshold of at most 2^39 - 2^31, which the top guarantees.

Nothing is left in `signoff/pending`.

## Documents

- Design specification (`doc/specification.rst`): floorplan, clocking,
  derived sizes, spare cells, power grid and bump array, ECO 1 (section 12),
  ECO 2 (section 13), the 1 GHz grade (section 14), the derivative on
  64-bit staging SRAMs (section 15) and release 1.7 (section 16).
- Interface specification (`doc/interface.rst`): ports, formats, protocols,
  registers and resets.
- Design review (`doc/design_review.rst`): review findings with their fixes
  and covering tests, the 1 GHz grade's in section 10 and the derivative's
  in section 11.
- Integration notes (`doc/integration.rst`): notes for chip integration, with
  what differs between the grades (section 1.2) and for the derivative
  (section 1.3), and each grade's feed points.
- Runs (`runs/`): the table of runs and a record of each run that decided
  something.
- Tools (`tools/README.rst`): the tools behind synthesis, the router, the
  simulator and the equivalence checker, their versions and which step each
  runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command on the sources of both levels (lock,
design, bench, coverage, mutants), the reference model's self-checks, the
unit testbenches, the restricted library, synthesis of both levels and of
the derivative's top, the slice's layout through global placement in both
grades with the floorplan checker, the equivalence check of the placed
slice against its RTL, and the sign-off command's early checks of both
levels, of the 1 GHz slice and of the derivative's top.

The main make targets are listed in the following table. The project's own
checks take `GRADE=1g` for the 1 GHz configurations and `GRADE=ram64` for
the derivative (with the 800 MHz slice), and run on the 800 MHz grade
without either.

| Target | What it does |
|---|---|
| `make library` | restricted RVT and LVT library from the installed kit |
| `make synth` | synthesis of both levels, shared by both grades, and of the derivative's top |
| `make layout-gds` | all five configurations from floorplan to GDS |
| `make layout-slice-1g`, `layout-top-1g`, `layout-top-ram64` | one configuration (likewise `layout-slice`, `layout-top`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of all five configurations, checked against the layout |
| `make sim` | the testbench's thirteen runs |
| `make unit` | the unit testbenches of `tests/cases`, each run in its own log |
| `make xsim` | four-state reset simulation of both levels of a grade |
| `make scansim` | scan shift simulation of both levels of a grade |
| `make equiv-slice`, `equiv-top` | equivalence of a grade's placed or routed netlists (`CHECK_STAGE=final`) against the RTL |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make flat-timing` | timing of a grade's whole design, both modes, SS and FF |
| `make check-cells` | threshold voltages, starting utilization, spare share, outline and slice channels of a grade's layouts |
| `make check-floorplan` | pin sides, macro orientation, keep-outs, chains and layers of a grade's layouts |
| `make hold-report` | hold buffers of each routed level by endpoint class and unit, both grades (or the derivative and the 800 MHz top) side by side |
| `make hold-cause-slice`, `hold-cause-slice-1g` | the hold ends of a routed slice with their clock latencies, thresholds and slack without padding, and the ECO's hold repair replayed |
| `make ir-block` | worst static drop of each rail at a top and at its staging SRAMs, from its sign-off run |
| `make spare-report` | every spare cell of each routed level by island, master and place |
| `make spare-images` | pictures of each routed level with its spare islands |
| `make breakdown` | cells, area and power of each routed level by class and unit, held to sign-off's totals |
| `make signoff` | all five configurations from a clean checkout to GDS, the sign-off command on each, then the project's own checks of each grade and of the derivative |

The project needs the machine's installed sign-off command (`signoff`), the
four tools named in `tools/README.rst`, OpenROAD, Yosys, KLayout and
Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
