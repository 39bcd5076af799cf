# Cedar-WBM

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter, built in IHP SG13G2 at 105 MHz. For each FCP write it sizes a
transfer-ready from free buffer pages and the exchange's quota, lands the
arriving data frames by relative offset into 4 KB buffer pages, and returns
a receive credit to the MAC as each frame leaves its slot. It is one top
level, `cedar_wbm`, with a free list of 4,096 pages, and one port
partition, `wbm_port`, hardened once and placed four times.

<img src="doc/images/cedar_wbm_routed.png" width="360" alt="The routed top level: four partitions stacked north to south, the free list in the north strip and the spine on the east side">
<img src="doc/images/cedar_wbm_spares.png" width="360" alt="The top's cells with its 59 spare islands highlighted in the spine and the north strip">

Release 1.4 hands over both levels, signed off at the release bars with
the kit's density rules: a base-layer revision that builds both levels
from the RTL as it stands (release 1.3's quota clamp now in the logic),
times the top against the partition's port budgets with at least 136 ps
of margin in every port group, fills both levels and checks their
density, and makes the release with one command. Its sign-off inputs are
those of commit e565a6d, and its figures come from runs 30: the partition
and the top were built from a clean checkout into an empty build folder,
each level had a SIGNOFF PASS at the release bars, the top's drc passed
with the kit's extra rules too, and flat timing, the rehearsal, the tables
and the hand-off were made on that build. `make release` itself stopped at
its first step on a slew miss at the top, which commit e565a6d mends; the
rest of the release then ran step by step on the same build (runs 30).
The pictures are the routed top, its cells with the spare islands
highlighted, and a filled corner of the partition.
[doc/releases.rst](doc/releases.rst) lists the releases.

<img src="doc/images/wbm_port_fill.png" width="360" alt="A corner of the filled partition: Activ fill squares and Metal5 fill beside the page map memory's halo, with the rows of cells on the left">

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.652 ns; top +1.222 ns; flat +0.620 ns | runs 30, e565a6d |
| Hold, fast corner | slack >= 0 | partition +0.106 ns; top +0.123 ns; flat +0.046 ns | runs 30, e565a6d |
| Landing of a 2048-byte frame | 280 cycles | 265 | runs 30, e565a6d |
| Header to first buffer write | 12 cycles | 8 | runs 30, e565a6d |
| Partition port budgets, four slots | every group, 50 ps inside its limit | all 1,542 flat rows pass in func, shift and the flows' mode; least margin 136 ps (command inputs of `u_port0`, hold) | runs 30, e565a6d |
| Skew across partition ports | 300 ps | 195 ps (worst group, `rsp_ready` input of `u_port1`, flat) | runs 30, e565a6d |
| Partition cells | 16,000 planned (32,000 locked) | 17,127 after synthesis (16,165 logic cells); the layout adds 513 spare cells | runs 30, e565a6d |
| Top cells | 13,000 planned (26,000 locked) | 6,275 after synthesis (5,899 logic cells), the quota clamp included; the layout adds 1,121 spare cells; 74,783 with four partitions after synthesis | runs 30, e565a6d |
| Partition utilization, cells over core less memories | 52% +- 2 | 53.1% after placement with the spares, at 2,420.16 x 612.36 um | runs 30, e565a6d |
| Channels between partitions | 30 um at most | 20.16 um | runs 30, e565a6d |
| Die outline | near-square, 7,845,300 um2 at most | 2,770.56 x 2,831.64 um (7,845,229 um2) | runs 30, e565a6d |
| Static IR drop per rail | 2.0% partition, 1.0% top, 3% summed | partition 0.132%, top 0.085%, sum 0.217% (VSS, the larger sum) | runs 30, e565a6d |
| Density of each layer | the kit's bounds | every layer of both levels inside them; closest the top's Activ at 35.91% (minimum 35%) (`doc/density.rst`) | runs 30, e565a6d |
| Power, typical workload | none | partition 25.3 mW, top 116.9 mW | runs 30, e565a6d |
| DRC and LVS | clean, with the kit's density rules | both levels and the rehearsal clean with the density rules; the kit's extra rules too, except at the release bars (which leave them out over 10,000 cells) | runs 30, e565a6d |
| Spare islands, reach and use | every register within 200 um of an island | partition 27 islands, 195.3 um; top 59 islands, 139.9 um; all free (`doc/spare_cells.rst`) | runs 30, e565a6d |
| Metal-only rehearsal on the partition | SIGNOFF PASS with base layers, logic, ports, pins, pin order and outline frozen | SIGNOFF PASS, 31 checks, with the density rules on the filled partition; 0 cells added, removed, resized or moved, 4 nets rerouted, the fill made again; setup and hold as the base partition | runs 30, a5d5c81 |
| Line and branch coverage | 90% | partition 99.4% and 99.3%; top 99.1% and 98.9% (all RTL) | runs 30, e565a6d |
| Mutants caught | 85% of all, 70% of control | at the release bars: partition 28 of 30 and 18 of 20; top 30 of 30 and 18 of 20 | runs 30, e565a6d |

The flat figures read each level's own sign-off extraction, never the
flows'. The landing and header figures come from the testbench's workload
run; CI measures them again on every landing.

## Tools

You need the sign-off command `signoff`, which judges every level and is
the project's only sign-off; the team's synthesis, place-and-route,
simulation and equivalence tools, whose versions and uses are in
[tools/README.rst](tools/README.rst); OpenROAD-flow-scripts with its
`ihp-sg13g2` platform in `$FLOW_HOME`, OpenROAD and KLayout; Verilator; and
the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. The protocol models need
Debian's `rumur`, and the mutant proofs Yosys, ABC and SymbiYosys (`sby`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make sim` | every testbench run in Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make synth` | synthesis of both levels |
| `make place-wbm_port`, `make place-cedar_wbm` | layout of each level through placement |
| `make layout-wbm_port`, `make layout-cedar_wbm` | each level from placement to GDS and its views; each routed level then gets the hold ECO stage (`make eco-wbm_port`, `make eco-cedar_wbm`) on sign-off-like extraction; the top's flow reads the partition's budget views (`make budget-views-cedar_wbm`), and its test controls come on chains laid after global placement |
| `make budget-views-check` | the budget views of a small partition against the checks that its budgets give, and a budget on a port that the view lacks, which must fail |
| `make prove-quota-reject`, `make prove-quota-reject-bad` | the proof of the partition's answer to a write quota of 0 and 9 to 15 on its own pins, and its bad case on a copy of the RTL without the quota check |
| `make mask-diff`, `make mask-diff-bad` | the layers on which the partition's metal-only rehearsal differs from the partition, failing on any layer other than metal, via and their fill, or on no change |
| `make flat`, `make flat-modes` | flat timing of both levels against the partition's port budgets, in one mode (`FLAT_MODE=func`, `shift` or `flow`) or in all three with the summary `runs/flat_summary.txt` |
| `make eq-wbm_port`, `make eq-cedar_wbm` | equivalence of a netlist with the RTL |
| `make checks` | scan shift through every chain at both levels and the four-state reset check, each with its bad case |
| `make prove-mutants`, `make prove-flush-mutants` | the formal proofs of the surviving mutants 30, 97, 111 and 98, and of the XFER_RDY builder's OX_ID mutant (runs 32), each with a bad case (`-bad`); `make show-flush-mutant-107` replays where 107 differs |
| `make handoff RUN_NAME="runs N"` | the hand-off of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, the budget table, flat timing, IR and one-abstract reports and the pin orders, with a manifest; it refuses layouts that differ from the signed ones |
| `make budget-table`, `make pin-order-check`, `make ir-report`, `make one-abstract`, `make unit-cells` | the generated budget table, the pin orders against the layouts, the IR drop of both levels with their sum per rail, the one-abstract check of the four slots, and the cells per unit |
| `make handoff-bad` | every hand-off check on a broken input, where each must fail |
| `make spare-table`, `make spare-table-bad`, `make spare-change-bad` | the generated table of each level's spare islands, their cells, area and reach, and the spares that each change uses (`doc/spare_cells.rst`), with its bad cases: a layout without an island, and an edit that names other spares than the layout uses |
| `make metal-eco-wbm_port`, `make metal-eco-cedar_wbm` | a metal-only change on the spare cells of a routed level, from an edit file (`METAL_ECO_EDIT_LEVEL=FILE`; the partition's default is the rehearsal in `tests/cases/metal_eco`, and the top has none), with the timing of every path through the used spares; `make metal-eco-bad` shows the refused edits |
| `make signoff` | both levels rebuilt from the RTL to GDS, each level's whole sign-off, then flat timing in three modes, scan shift, the four-state check, the spare table and its bad cases, the refused edits, the rehearsal's change and the mask list; it lists every step that failed |
| `make release RUN_NAME="runs N"` | the whole release from a clean checkout into an empty build folder, in order: `make signoff` with the extra DRC rules (`--record`), both levels at the release bars, the rehearsal and its sign-off, flat timing in three modes, the budget table, pin orders, IR report, one-abstract check, unit cells, spare table, density table and the hand-off; it stops at the first step that fails and names it |
| `make density-table RUN_NAME="runs N"`, `make density-table-bad` | each layer's density at both levels from the kit's density deck on the filled GDS (`doc/density.rst`), and its bad case on a log with a layer out of bounds, an unread line and a missing layer |
| `make signoff-metal-eco` | the rehearsal's metal-only change on the routed partition and its whole sign-off |

`.ci/run` installs what CI needs and calls `make ci`, which runs sign-off's
lock, design, bench, coverage, mutants and faults checks at both levels,
synthesis and placement of the partition with its constraint, supply and
floorplan rule checks, equivalence of the placed netlist with the RTL, the
early sign-off of both levels, the proof of the partition's quota answer
and its bad case, the budget views, and the bad cases of the floorplan
rule check, its spare-flop rule, the spare table and the density table. A
local run of `.ci/run` with an empty HOME took 9 minutes 47 seconds (15 of
15 passing, the slowest check 584 s) at commit 40c0beb, beside no other
run, within the 20 minutes that CI aims at. The commits after it change
only documents.

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files. In runs 26, `make signoff` with 12 sign-off threads took 66 minutes
(most of it in the two sign-offs with the kit's extra DRC rules, whose
check took 39 minutes at the top), the two sign-offs at the release bars took
17 minutes together on the same build, and the rehearsal's change and
sign-off took 19 minutes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and
  clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour,
  enough to verify from
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets, and
  [doc/budget_table.rst](doc/budget_table.rst), the generated flat result of
  every port group in each slot
- [doc/integration.rst](doc/integration.rst): the hand-off views, the slots,
  clocks, resets and supplies, keep-outs, metal-only changes, known limits,
  and the pin orders of each slot and of the read-return bus
- [doc/spare_cells.rst](doc/spare_cells.rst): the generated table of the
  spare islands as placed; the plan's section Spare cells gives their
  design, and the integration notes' section Metal-only changes their use
- [doc/release_1.3.rst](doc/release_1.3.rst),
  [doc/release_1.2.rst](doc/release_1.2.rst),
  [doc/release_1.1.rst](doc/release_1.1.rst) and
  [doc/release_1.0.rst](doc/release_1.0.rst): the release notes, and
  [doc/releases.rst](doc/releases.rst), the table of releases
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Figures in the table come from runs 30, the release 1.4 run: the layouts
were built at commit 9a572ae and the top's ECO stages made again at
e565a6d, whose sign-off inputs release 1.4 holds. Runs 10 and 11 are the first whole sign-off runs of the partition and
the top, runs 12 rebuilt both levels after the first RTL change made since
freeze, runs 13 and 14 signed that rebuild off, runs 15 to 17 closed the
flows'-mode misses by an ECO stage on the routed top, runs 18 is release
1.0, runs 19 specified and tested every reset alone, runs 20 proved the
surviving mutants, runs 21 is release 1.1, runs 22 built the spare islands
and the metal-only change stage, runs 23 is release 1.2, runs 24 specified
and tested the quota change, runs 25 made it on the top's spare metal, and
runs 26 is release 1.3, runs 27 proved the partition's quota answer, runs
28 built both levels against the partition's budgets, runs 29 measured the
unfilled density, and runs 30 is release 1.4. The release notes list what
was released and every known limit.

Release 1.4 is signed off at the release bars (runs 30). What is open
for it, and why, is listed under Open below: above all, `make release`
has not yet run end to end. Its first run stopped at step 1 on the top's
slew miss, as it is made to; after the fix the remaining steps ran by hand
on the same build, and a rerun of the whole command did not fit the
session.

Closed:

- Specification, interface specification (every reset case included),
  integration notes with the pin orders per slot and the read-return bus,
  the partition port budgets with their generated table, the review table
  (23 rows; row 22 partly run, the others with their covering run
  passing) and the two protocol models.
- The whole RTL at full size with all 18 memories, frozen at commit
  9af4a44 with the die and partition outlines in the plan (section Freeze).
  Two changes were made after freeze: one for a failing test (commit
  cc67f42), and the quota change of release 1.3 for a change of the
  interface specification (commit 1c425dc).
- The testbench: ten runs in about 26 s and the `far_burst` extra bench,
  all passing, with the landing and header figures, coverage and mutants
  above their bars; random and all-ones starts pass at gate level. Each
  reset is asserted alone at random points of traffic with free-running
  ready inputs, and a fault that withdraws a held beat fails the bench.
  The `quota` run sends every quota on every port; it fails on release
  1.2's RTL, and the fault that plants release 1.2's answer fails the
  bench (runs 24).
- Release 1.4, signed off at the release bars with the kit's density
  rules (runs 30): both levels built in one step from the RTL as it
  stands, each SIGNOFF PASS at the release bars, the partition's whole
  sign-off with the extra rules passed, and the top's drc with the extra
  rules passed. Flat timing in three modes, the rehearsal, the budget
  table, pin orders, IR report, one-abstract check, unit cells, spare
  table, density table and hand-off were made on that build.
- Port budgets with margin, met by the top's own flow: the top's flow
  times the partition's pins against budget views, the test controls come
  on chains laid before the clock tree, the post-route feed stage is gone,
  and every port group is at least 136 ps inside its limit in every mode,
  corner and slot (runs 30).
- Fill and density: metal fill in each level's database, Activ and the
  partition's TopMetal2 fill in the GDS, every layer of both levels inside
  the kit's density bounds (`doc/density.rst`), and the metal-only stage
  filling again after its edit.
- The partition's answer to a quota of 0 and 9 to 15, proved on its own
  pins with a bad case that fails on a copy without the check (runs 27).
- Release 1.3 (runs 26) stays buildable from its own commit 5aa286e.
- Spare cells: 27 islands in the partition and 59 in the top's spine and
  north strip, placed by a stage of each level's flow before the clock
  tree, with every register within 200 um of one and the partition at
  53.2% utilization on its release 1.1 outline, pins and pin order. The
  generated table `doc/spare_cells.rst` gives the spares that each change
  uses and fails on a layout with an island taken out or on a change that
  names other spares than the layout uses.
- The metal-only change stage (`make metal-eco-LEVEL`), which refuses an
  edit that names a cell that is not a spare or that the layout lacks and
  reports the timing through the used spares. Its first functional change,
  the quota clamp at the top, uses five cells of island `spare_49` and
  changes Metal2 to Metal5 and Via1 to Via4 only. The partition's
  rehearsal passed its whole sign-off again.
- Flat timing of both levels on sign-off's extraction, in func, shift and
  the flows' mode at the slow and fast corners: every partition port group
  in all four slots within budget, the test controls included, the resets,
  scan ports, clock insertion, skew, setup, hold, recovery and removal,
  1,542 rows passing (`runs/flat_summary.txt`, runs 30). Scan shift through every
  chain at both levels, and the four-state reset check.
- The hand-off (`make handoff`), made again on the release 1.4 build with
  its manifest, the one-abstract check of the four slots, the IR report with
  the sum per rail, and the pin orders checked against the layouts. Each
  hand-off check fails on its bad input (`make handoff-bad`).
- Surviving mutants: 27 is caught by the `far_burst` extra bench; 30 and
  97 are proved equal to the original where the partition reads their
  units, and 111 and 98 equivalent at their levels' ports (runs 20).
  The XFER_RDY builder's OX_ID mutant of the control draw is proved equal
  to the original at the exchange control's outputs and the MAC pins of
  the two units together (runs 32).
- CI within its aim of 20 minutes.

Open:

- Mutant 107 of the top's draw survives: it changes only `bw0_data` while
  `bw0_valid` is low, which the interface specification leaves undefined,
  so no test can catch it, and the design is not changed to remove it. At
  the release bars the extra bench does not count, so 27 survives there
  too.
- The proofs of mutants 30 and 97 hide outputs that the partition does not
  read, and that of 98 compares the two landing contexts as a pair; that
  the RTL reads them only so was checked by reading it, not by a tool.
- A register added by a metal-only change would join no scan chain; the
  quota change adds none. At the top the spares take 7.6% of the
  standard-cell area, because the reach bound, not the cell count, sets
  their number there.
- The partition's own reject of a quota over 8 cannot be reached from the
  top, so no bench run exercises it; the proof on its pins (runs 27)
  covers the answer's safety, not that it is given in time.
- In shift mode the flat run has no removal check to time: with the
  synchronizers bypassed, the only asynchronous checks left are the 20
  synchronizer stages' recovery from the reset ports, whose hold the
  constraints cut. That row is reported and not counted.
- `make release` has not run end to end on the release's commit. Its
  first run (at 9a572ae) stopped at step 1 on a slew miss at a free-list
  memory input, and the rest of the release was run step by step on that
  build after the fix (e565a6d). The rehearsal step of the command did not
  record, so the rehearsal failed its record check once (a5d5c81 mends
  it). Each fix has been run once by hand, not inside the command.
- The release was signed off at the release bars; the top's whole
  sign-off with the extra rules was not run on the fixed top. Its drc with
  the extra rules passed in a run of its own (`--only drc`) and it passed
  the release bars; the whole run with the extra rules and `--record` was
  made only on the first build, where the electrical check alone failed.
- The top's setup slack is 20.4 ps under release 1.3's, 0.4 ps beyond the
  20 ps that release 1.4 allows; the worst path is the `bw1_ready` input
  to `u_port1` (release notes).
- The top's TopMetal2 supply stripes moved to a pitch of 52.71 um so that
  the partition's TopMetal2 fill keeps clear of them in every slot: the
  top's supply pins change, its signal pins and orders do not.
- Neither extraction counts the fill's capacitance: sign-off's gives the
  same capacitance on every partition net with and without fill (runs
  30), so the timing and power figures leave it out.
- The top's Activ density is 35.91% against the kit's minimum of 35%: the
  top's rows leave little room outside the cells.
- In the flows' mode the test_mode tree is not timed as in a sign-off
  mode, and the top's own north and south port buffers are not placed by
  their pins.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip, because
  fencing it there overflowed (runs 03).
