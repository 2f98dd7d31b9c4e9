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

Main is moving to release 1.5, which adds a 1 GHz speed grade. Its base is
release 1.4's function: ECO 2's RTL, testbench and unit test changes are now
part of the sources, and ECO 2's stage and configuration are gone from the
tree. Release 1.4 (commit d48ddd0) stays buildable from its commit, with
`make eco2`, and its figures below come from its release run.

Release 1.4 is commit d48ddd0: release 1.3's layout with ECO 2, a
metal-only change of the top that fixes design review finding 7.3. An
acknowledge of the clock handshakes now stays up through a reset of its side
until the request falls, so that a snapshot or flush that the core answered
before a core reset is not served again (design specification, section 13;
interface specification, section 8). The change uses eight spare cells and
rewires 26 nets on M1 to M4, and every cell, the slices, the pins and the
bumps stay as in release 1.3 (commit 57fcae9). Release 1.2 (commit 04a6e5e),
release 1.1 (commit 57cf99a) and release 1.0 (commit e0f9f5d) stay buildable
from their commits. The following table compares the specification's targets
with the results of release 1.4's release run (run release-1.4), in which
`pagg_slice`, release 1.3's `pagg_top` and the ECO'd top `pagg_top_eco2` gave
SIGNOFF PASS with the release bars. "flat" is `make eco2-flat-timing` on the
netlists and parasitics of that run.

| Target | Limit | pagg_slice | pagg_top after ECO 2 |
|---|---|---|---|
| Setup at SS, func, 1.25 ns, 5% OCV | slack >= 0 | +120.5 ps | +131.7 ps; +130.6 ps flat |
| Hold at FF | slack >= 0 | +6.7 ps | +11.7 ps; +4.3 ps flat |
| Setup at SS, shift, 10 ns | slack >= 0 | +1,131.6 ps | +761.1 ps; +550.0 ps flat |
| Clocks, constraints, exceptions, crossings | sign-off checks | pass | pass |
| Skew at port registers, func, SS | <= 62.5 ps | 25.6 ps | 19.0 ps |
| Throughput, sustained workload | >= 3.5 rows/cycle | 3.573 (bench run `workload`) | same bench |
| Synthesized cells, buffers and ties aside | <= 1.5 x `cells` | 17,149 of 63,000 | 33,480 of 45,000 (patched RTL) |
| Placed cells, taps, fill, decap and spares aside | about 99,000 in all (plan) | 20,498 | 42,627; 124,619 with the four slices |
| Spare cells | about 1% of the level's cells or less | 126 (0.61%) in 6 islands | 252 (0.59%) in 12 islands, 8 used |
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
| ECO 2: cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 |
| ECO 2: nets rerouted | <= 52 | | 26 |

### Release 1.4 against release 1.3

The ECO'd top is compared with release 1.3's top in the following table,
both from run release-1.4 (hold buffers from `make hold-report` and `make
eco2-hold-report`).

| Figure | Release 1.3 top | Release 1.4 top |
|---|---|---|
| Placed cells, spares aside | 42,627 | 42,627 |
| Spare cells used, left | 0, 216 logic cells | 8, 208 logic cells |
| Nets rerouted against release 1.3 | | 26 |
| Masks changed | | M1 to M4, V1 to V3 |
| Hold buffers | 1,661 | 1,661 |
| Worst setup, func SS | +131.7 ps | +131.7 ps |
| Worst hold, FF | +11.7 ps | +11.7 ps |
| Flat setup SS, hold FF | +130.6 ps, +4.3 ps | +130.6 ps, +4.3 ps |
| Static drop, VDD, VSS | 1.29%, 1.77% | 1.29%, 1.77% |
| Wire length | 569,423 um | 569,680 um |
| Power at TT, workload | 246.97 mW | 246.97 mW |

The four acknowledge registers each take an AOI21 or NOR2 and an OR2 of the
nearest island with free spares (islands 06, 09 and 10). Every other net was
held as special wires while the 26 changed nets were routed, so their wires
are release 1.3's exactly, and the new wires lie on M2 and M3. The picture
shows the ECO's region of the spine: used spares filled red, other spares
outlined red, the acknowledge registers orange, and the new wires on M2
(blue) and M3 (green). The run record "ECO 2: acknowledge held through a
reset" gives the review, the tests on release 1.3's RTL, the trials of the
route and the sign-off.

![ECO 2 in the spine of the top](doc/images/pagg_top_eco2.png)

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

Release 1.4 (commit d48ddd0) is signed off. One
`make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release` run from a clean
checkout of that commit with an empty build folder, beside the locked limits
(run release-1.4, 2026-12-25), gave SIGNOFF PASS with the release bars for
`pagg_slice`, `pagg_top` (release 1.3's top, the start of ECO 2) and
`pagg_top_eco2`, recorded by run record-1.4 on commit 76c481a. Of the 21
steps of `make signoff`, 20 passed in 4,571 s. The one that failed is the
project's own equivalence check of the ECO'd top, which ends without an
answer (listed below). Later commits change only
documents and run records.

Closed:

- the design specification, interface specification, design review and
  integration notes, with ECO 2's change, masks and reset behaviour and its
  review (design review, section 9)
- review finding 7.3: a core reset inside a snapshot handshake no longer lets
  the core serve the request again (run `reset_core` fails on release 1.3's
  RTL and passes on the patched RTL, `make eco2-before`; the handshake's unit
  sweep likewise; design review, findings 9.1 to 9.3)
- the reference model and both protocol models
- the RTL at full size (`IQ_DEPTH` 12), release 1.3's, with ECO 2's change as
  the patch `eco/eco2/rtl.patch`
- the self-checking testbench (thirteen runs, 3.573 rows per cycle, flush and
  configuration latencies bounded) and the unit testbenches, with ECO 2's
  patches
- both levels placed, routed and streamed to GDS by make on release 1.3's
  outlines, ECO 2 on the routed top by a script, and hand-off views checked
  against their layouts
- **SIGNOFF PASS** with the release bars for `pagg_slice`, `pagg_top` and
  `pagg_top_eco2`
- the project's own checks: flat timing in both modes at SS and FF, the
  four-state reset and scan shift simulations, equivalence of the routed
  slice and of release 1.3's top, the hold report, the spare report, and the
  cell, RVT, outline, channel and floorplan checks, on release 1.3's top and
  on the ECO'd top

Open or not checked:

- The equivalence checker of `tools/` gave no answer (INCONCLUSIVE, no
  relation between the registers found in its 600 s budget) on the ECO'd top
  against the patched RTL, in five set-ups, with hints from the ECO's
  synthesis or from release 1.3's, with both resets held at the start, and in
  two other modes of the checker (run record "ECO 2: acknowledge held through
  a reset", section 5). It proved release 1.3's top in 8 s. Sign-off's `equiv`
  (against the synthesis of the patched RTL) and `rtl` checks prove the ECO'd
  netlist, and its `gatesim` passes every run on it. `make signoff` keeps the
  step, which fails.
- The sign-off command takes twelve bench runs at most (tried again with
  signoff 1.6d: "13 runs (at most 12)"). The configurations of the top list
  `credit_overflow` in place of the second random seed, so the sign-off
  command does not run that seed. `make sim` and `make eco2-sim` run all
  thirteen.
- One mutant of the top survives: bit 158 of the snapshot's hold register (bit
  30 of `MESSAGES`) stuck at 0. A short run does not count 2^30 messages, and
  a bench may not reach inside the design to preset the count, so no better
  test was written. The bar is met with 29 of 30.
- The reload's half of ECO 2 (the ring answering the core) cannot fail at the
  handshake's ports, so no test shows it (design review, section 9).
- `acknowledge_q` has no reset value of its own since release 1.4. It clears
  once the other side's request is seen low, so at power-up it depends on the
  other side's reset (design review, section 9).
- The spare cells that ECO 2 did not use (208 at the top, 504 in the slices)
  serve no function, against the requirement that every cell serves the
  function (design review, finding 8.6). No spare flop has been used, so the
  rule for a used flop's clock and chain (design specification, section 7.6)
  is untried.
- The top pads more hold paths than release 1.2 (1,661 buffers against
  1,607), and the cause in the ingress was not isolated (release 1.3's run
  record, section 4).
- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1).
- The drop at the top holds for the bump array given in the integration
  notes (16 um bumps on a 50 um array for each rail, placed on the die).
- Sign-off's DRC covered only the windows that it drew (36 of 104 in the
  slice, 126 of 630 at the top), and no run covered every window, so the
  ECO's region may be outside them. The router left no marker on the ECO's
  nets, and sign-off's routing check passed every net. The SRAMs have no
  layout, so DRC and LVS see only their LEF pins.
- The top pads every hold path to 12 ps, because flat timing counts its port
  budgets from the mean arrival of all registers, the slices' among them,
  which lies about 6 ps earlier.
- The slice's clip of the sum threshold was removed. A slice driven alone
  needs a threshold of at most 2^39 - 2^31, which the top guarantees.

Nothing is left in `signoff/pending`.

## Documents

- Design specification (`doc/specification.rst`): floorplan, clocking,
  derived sizes, spare cells, power grid and bump array, ECO 1 (section 12)
  and ECO 2 (section 13).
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
ECO'd top on the patched sources (lock, design, bench, coverage, mutants), the
reference model's self-checks, the unit testbenches, those on the patched
sources, the restricted library, synthesis of both levels, the slice's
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
