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

Release 1.2 hands over both levels, signed off, with spare cells designed
into both and a metal-only change stage rehearsed on them. Its sign-off
inputs are those of commit a8544d3, and its figures come from runs 23:
from a clean checkout of that commit into an empty build folder, `make
signoff` rebuilt both levels from the RTL, gave each a SIGNOFF PASS with
the kit's extra DRC rules and passed every one of the project's own
scripts. Each level then had a SIGNOFF PASS at the release bars on the
same build, and the rehearsal's change on the routed partition had a
SIGNOFF PASS of its own with the base layers and logic frozen. The RTL is
that of releases 1.0 and 1.1, and both layouts are new. The picture is the
routed top, and beside it its cells with the spare islands highlighted.
[doc/releases.rst](doc/releases.rst) lists the releases.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.424 ns; top +1.242 ns; flat +0.406 ns | runs 23, a8544d3 |
| Hold, fast corner | slack >= 0 | partition +0.054 ns; top +0.106 ns; flat +0.036 ns | runs 23, a8544d3 |
| Landing of a 2048-byte frame | 280 cycles | 265 | runs 23, a8544d3 |
| Header to first buffer write | 12 cycles | 8 | runs 23, a8544d3 |
| Partition port budgets, four slots | every group | all 1,542 flat rows pass in func, shift and the flows' mode | runs 23, a8544d3 |
| Skew across partition ports | 300 ps | 178 ps (worst group, `rsp_ready` input of `u_port0`, flat) | runs 23, a8544d3 |
| Partition cells | 16,000 planned (32,000 locked) | 17,181 after synthesis (16,245 logic cells); the layout adds 513 spare cells | runs 23, a8544d3 |
| Top cells | 13,000 planned (26,000 locked) | 6,453 after synthesis (6,083 logic cells); the layout adds 1,121 spare cells; 75,177 with four partitions | runs 23, a8544d3 |
| Partition utilization, cells over core less memories | 52% +- 2 | 53.2% after placement with the spares, at 2,420.16 x 612.36 um | runs 23, a8544d3 |
| Channels between partitions | 30 um at most | 20.16 um | runs 23, a8544d3 |
| Die outline | near-square, 7,845,300 um2 at most | 2,770.56 x 2,831.64 um (7,845,229 um2) | runs 23, a8544d3 |
| Static IR drop per rail | 2.0% partition, 1.0% top, 3% summed | partition 0.126%, top 0.094%, sum 0.219% (VDD) | runs 23, a8544d3 |
| Power, typical workload | none | partition 25.1 mW, top 117.1 mW | runs 23, a8544d3 |
| DRC and LVS | clean | both levels and the rehearsal clean, the kit's extra rules included | runs 23, a8544d3 |
| Spare islands, reach | every register within 200 um of an island | partition 27 islands, 178.5 um; top 59 islands, 143.4 um (`doc/spare_cells.rst`) | runs 23, a8544d3 |
| Metal-only rehearsal | SIGNOFF PASS with base layers, logic, ports, pins, pin order and outline frozen | SIGNOFF PASS, 31 checks; 0 cells added, removed, resized or moved, 4 nets rerouted, setup and hold as the base partition | runs 23, a8544d3 |
| Line and branch coverage | 90% | partition 99.4% and 99.3%; top 99.1% and 98.9% (all RTL) | runs 23, a8544d3 |
| Mutants caught | 85% of all, 70% of control | partition 29 of 30 and 18 of 20 (28 of 30 at the release bars, without the extra bench); top 30 of 30 and 18 of 20 | runs 23, a8544d3 |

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
| `make layout-wbm_port`, `make layout-cedar_wbm` | each level from placement to GDS and its views; on the top's routed database the hold ECO stage (`make eco-cedar_wbm`) runs, then the stage that gives each partition's test controls a chain of their own (`make eco-feeds-cedar_wbm`) |
| `make flat`, `make flat-modes` | flat timing of both levels against the partition's port budgets, in one mode (`FLAT_MODE=func`, `shift` or `flow`) or in all three with the summary `runs/flat_summary.txt` |
| `make eq-wbm_port`, `make eq-cedar_wbm` | equivalence of a netlist with the RTL |
| `make checks` | scan shift through every chain at both levels and the four-state reset check, each with its bad case |
| `make prove-mutants`, `make prove-flush-mutants` | the formal proofs of the surviving mutants 30, 97, 111 and 98, each with a bad case (`-bad`); `make show-flush-mutant-107` replays where 107 differs |
| `make handoff RUN_NAME="runs N"` | the hand-off of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, the budget table, flat timing, IR and one-abstract reports and the pin orders, with a manifest; it refuses layouts that differ from the signed ones |
| `make budget-table`, `make pin-order-check`, `make ir-report`, `make one-abstract`, `make unit-cells` | the generated budget table, the pin orders against the layouts, the IR drop of both levels with their sum per rail, the one-abstract check of the four slots, and the cells per unit |
| `make handoff-bad` | every hand-off check on a broken input, where each must fail |
| `make spare-table`, `make spare-table-bad` | the generated table of each level's spare islands, their cells, area and reach (`doc/spare_cells.rst`), and its bad case |
| `make metal-eco-wbm_port`, `make metal-eco-cedar_wbm` | a metal-only change on the spare cells of a routed level, from an edit file (`METAL_ECO_EDIT_LEVEL=FILE`, the partition's default is the rehearsal in `tests/cases/metal_eco`); `make metal-eco-bad` shows the refused edits |
| `make signoff` | both levels rebuilt from the RTL to GDS, each level's whole sign-off, then flat timing in three modes, scan shift, the four-state check, the spare table and the refused edits; it lists every step that failed |
| `make signoff-metal-eco` | the rehearsal's metal-only change on the routed partition and its whole sign-off |

`.ci/run` installs what CI needs and calls `make ci`, which runs sign-off's
lock, design, bench, coverage, mutants and faults checks at both levels,
synthesis and placement of the partition with its constraint, supply and
floorplan rule checks, equivalence of the placed netlist with the RTL, the
early sign-off of both levels, and the bad cases of the floorplan rule
check, its spare-flop rule and the spare table. A local run of `.ci/run`
with an empty HOME took 7 minutes 36 seconds (456 s, 11 of 11 passing) on
an otherwise idle machine at commit bef7d3b, within the 20 minutes that CI
aims at.

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files. In runs 23, `make signoff` with 12 sign-off threads took 60 minutes
(about 3 for the rebuild of both levels, 23 and 32 for the two sign-offs
with the kit's extra DRC rules, 2 for the project's scripts), the two
sign-offs at the release bars took 16 minutes together on the same build,
and the rehearsal's change and sign-off took 19 minutes.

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
- [doc/release_1.2.rst](doc/release_1.2.rst),
  [doc/release_1.1.rst](doc/release_1.1.rst) and
  [doc/release_1.0.rst](doc/release_1.0.rst): the release notes, and
  [doc/releases.rst](doc/releases.rst), the table of releases
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Figures in the table come from runs 23 at commit a8544d3, the release 1.2
run. Runs 10 and 11 are the first whole sign-off runs of the partition and
the top, runs 12 rebuilt both levels after the one RTL change made since
freeze, runs 13 and 14 signed that rebuild off, runs 15 to 17 closed the
flows'-mode misses by an ECO stage on the routed top, runs 18 is release
1.0, runs 19 specified and tested every reset alone, runs 20 proved the
surviving mutants, runs 21 is release 1.1, runs 22 built the spare islands
and the metal-only change stage, and runs 23 is release 1.2. The release
notes list what was released and every known limit.

Closed:

- Specification, interface specification (every reset case included),
  integration notes with the pin orders per slot and the read-return bus,
  the partition port budgets with their generated table, the review table
  (17 rows, each with its covering run passing) and the two protocol
  models.
- The whole RTL at full size with all 18 memories, frozen at commit
  9af4a44 with the die and partition outlines in the plan (section Freeze).
  One change was made after freeze, for a failing test (commit cc67f42).
  No test of releases 1.1 and 1.2 failed, so the RTL is unchanged and no
  functional ECO was needed.
- The testbench: nine runs in about 35 s and the `far_burst` extra bench,
  all passing, with the landing and header figures, coverage and mutants
  above their bars; random and all-ones starts pass at gate level. Each
  reset is asserted alone at random points of traffic with free-running
  ready inputs, and a fault that withdraws a held beat fails the bench.
- Release 1.2, signed off: from a clean checkout into an empty build
  folder, `make signoff` and then each level at the release bars gave both
  levels SIGNOFF PASS, the lock check included, and every project script
  passed (runs 23).
- Spare cells: 27 islands in the partition and 59 in the top's spine and
  north strip, placed by a stage of each level's flow before the clock
  tree, with every register within 200 um of one and the partition at
  53.2% utilization on its release 1.1 outline, pins and pin order. The
  generated table `doc/spare_cells.rst` fails on a layout with an island
  taken out.
- The metal-only change stage (`make metal-eco-LEVEL`), which refuses an
  edit that names a cell that is not a spare or that the layout lacks, and
  its rehearsal on the routed partition, signed off as a whole run with
  the base layers, logic, ports, pins, pin order and outline frozen (runs
  23).
- Flat timing of both levels on sign-off's extraction, in func, shift and
  the flows' mode at the slow and fast corners: every partition port group
  in all four slots within budget, the test controls included, the resets,
  scan ports, clock insertion, skew, setup, hold, recovery and removal,
  1,542 rows passing (`runs/flat_summary.txt`). Scan shift through every
  chain at both levels, and the four-state reset check.
- The hand-off (`make handoff`), made again on the release 1.2 build with
  its manifest, the one-abstract check of the four slots, the IR report with
  the sum per rail, and the pin orders checked against the layouts. Each
  hand-off check fails on its bad input (`make handoff-bad`).
- Surviving mutants: 27 is caught by the `far_burst` extra bench; 30 and
  97 are proved equal to the original where the partition reads their
  units, and 111 and 98 equivalent at their levels' ports (runs 20).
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
- No run checked metal density.
- A register added by a metal-only change joins no scan chain. Only a
  change that keeps the function has been rehearsed; a functional one
  would leave `logic` out of the `[frozen]` table and compare the layout
  with the resynthesized netlist. At the top the spares take 7.3% of the
  standard-cell area, because the reach bound, not the cell count, sets
  their number there.
- In shift mode the flat run has no removal check to time: with the
  synchronizers bypassed, the only asynchronous checks left are the 20
  synchronizer stages' recovery from the reset ports, whose hold the
  constraints cut. That row is reported and not counted.
- The top is built against the partition's abstract, not its budgets. The
  test controls meet theirs through the feed stage on the routed top, and
  a rebuild of the top must be followed by flat timing.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip, because
  fencing it there overflowed (runs 03).
