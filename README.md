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

Release 1.6 hands over both levels laid out again with one more spare
island in the partition, beside the page map memory's halo, so that every
register of both levels lies within the plan's 200 um of a spare island.
The RTL, testbench, constraints, outlines, pins and pin orders are release
1.5's, whose RTL mends four faults against the requirements and the
interface specification (ABORT_DONE after the last XFER_RDY word, command
intake behind a stalled port, frame-store pointers and drop counts across
a reset). Its sign-off inputs are those of commit fab7589, and its figures
come from runs 34: `make release RUN_NAME="runs 34"` from a clean checkout
of that commit into an empty build folder, which passed every step: both
levels' whole sign-off with the kit's extra and density rules and every
project script (`make signoff`), both levels SIGNOFF PASS at the release
bars, the rehearsal, flat timing, the tables and the hand-off. The
pictures are the routed top, its cells with the spare islands
highlighted, and a filled corner of the partition.
[doc/releases.rst](doc/releases.rst) lists the releases.

<img src="doc/images/wbm_port_fill.png" width="360" alt="A corner of the filled partition: Activ fill squares and Metal5 fill beside the page map memory's halo, with the rows of cells on the left">

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.454 ns; top +0.982 ns; flat +0.324 ns in func, +0.189 ns in the flows' mode | runs 34, fab7589 |
| Hold, fast corner | slack >= 0 | partition +0.118 ns; top +0.118 ns; flat +0.045 ns | runs 34, fab7589 |
| Landing of a 2048-byte frame | 280 cycles | 266 | runs 34, fab7589 |
| Header to first buffer write | 12 cycles | 9 | runs 34, fab7589 |
| Partition port budgets, four slots | every group, 50 ps inside its limit | all 1,542 flat rows pass in func, shift and the flows' mode; least margin 133 ps (command, page grant and register inputs) | runs 34, fab7589 |
| Skew across partition ports | 300 ps | 266 ps (worst group, command, page grant and register inputs of `u_port1`, flat) | runs 34, fab7589 |
| Partition cells | 16,000 planned (32,000 locked) | 16,702 after synthesis (15,937 logic cells, 4,187 registers); the layout adds 532 spare cells | runs 34, fab7589 |
| Top cells | 13,000 planned (26,000 locked) | 6,275 after synthesis (5,899 logic cells); the layout adds 1,121 spare cells; 73,083 with four partitions after synthesis, 110,220 in the layouts | runs 34, fab7589 |
| Partition utilization, cells over core less memories | 52% +- 2 | 53.3% after placement with the spares, at 2,420.16 x 612.36 um | runs 34, fab7589 |
| Channels between partitions | 30 um at most | 20.16 um | runs 34, fab7589 |
| Die outline | near-square, 7,845,300 um2 at most | 2,770.56 x 2,831.64 um (7,845,229 um2) | runs 34, fab7589 |
| Static IR drop per rail | 2.0% partition, 1.0% top, 3% summed | partition 0.117%, top 0.080%, sum 0.197% (VSS, the larger sum) | runs 34, fab7589 |
| Density of each layer | the kit's bounds | every layer of both levels inside them; closest the partition's GatPoly at 15.50% (minimum 15%) and the top's Activ at 36.04% (minimum 35%) (`doc/density.rst`) | runs 34, fab7589 |
| Power, typical workload | none | partition 26.1 mW, top 119.9 mW | runs 34, fab7589 |
| DRC and LVS | clean, with the kit's density rules | both levels clean with the density and the kit's extra rules, and at the release bars; the rehearsal with the density and extra rules | runs 34, fab7589 |
| Spare islands, reach and use | every register within 200 um of an island | partition 28 islands, 158.5 um; top 59 islands, 146.7 um; all free | runs 34, fab7589 |
| Metal-only rehearsal on the partition | SIGNOFF PASS with base layers, logic, ports, pins, pin order and outline frozen | SIGNOFF PASS, 31 checks, with the density rules on the filled partition; 0 cells added, removed, resized or moved, 4 nets rerouted, the fill made again; setup and hold as the base partition | runs 34, fab7589 |
| Line and branch coverage | 90% | partition 99.4% and 98.9%; top 99.1% and 98.7% (all RTL) | runs 34, fab7589 |
| Mutants caught | 85% of all, 70% of control | at the release bars: partition 28 of 30 and 18 of 20; top 30 of 30 and 17 of 20 | runs 34, fab7589 |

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
| `make reset-window`, `make reset-window-bad` | the testbench with register probes bound into the RTL, in four states: resets asserted next to clock edges, with the flops that they catch keeping their old values and the drop counts' synchronizers taking mixed bits; and its bad cases, the two mended reset faults put back, on each of which it must fail |
| `make prove-mutants`, `make prove-flush-mutants` | the formal proofs of the surviving mutants (Status below gives their numbers in this release's draws), each with a bad case (`-bad`); `make show-flush-mutant-107` replays where the write path's toggle mutant differs |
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
and its bad case, the budget views, the reset-window check and its bad
cases, and the bad cases of the floorplan rule check, its spare-flop rule,
the spare table and the density table. A local run of `.ci/run` with an
empty HOME took 11 minutes 32 seconds (17 of 17 passing, the slowest check
688 s) at commit 2ac10bd, within the 20 minutes that CI aims at; a run at
a4eac2b, beside the first step of runs 33's release run, took 11 minutes
3 seconds, 17 of 17 passing.

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files. In runs 34, `make release` with 12 sign-off threads took 2 hours 19 minutes:
its first step (`make signoff`, both levels built and signed off with the
kit's extra DRC rules, and the project's scripts) took 73 minutes, the two
sign-offs at the release bars 34 minutes, and the rehearsal's change and
sign-off 20 minutes; the tables took 12 minutes, most of it in the
density deck.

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
- [doc/release_1.6.rst](doc/release_1.6.rst),
  [doc/release_1.5.rst](doc/release_1.5.rst),
  [doc/release_1.4.rst](doc/release_1.4.rst),
  [doc/release_1.3.rst](doc/release_1.3.rst),
  [doc/release_1.2.rst](doc/release_1.2.rst),
  [doc/release_1.1.rst](doc/release_1.1.rst) and
  [doc/release_1.0.rst](doc/release_1.0.rst): the release notes, and
  [doc/releases.rst](doc/releases.rst), the table of releases
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Figures in the table come from runs 34, the release 1.6 run, whose
layouts were built by `make release` at commit fab7589. Runs 10 and 11 are
the first whole sign-off runs of the partition and the top, runs 12
rebuilt both levels after the first RTL change made since freeze, runs 13
and 14 signed that rebuild off, runs 15 to 17 closed the flows'-mode
misses by an ECO stage on the routed top, runs 18 is release 1.0, runs 19
specified and tested every reset alone, runs 20 proved the surviving
mutants of that draw, runs 21 is release 1.1, runs 22 built the spare
islands and the metal-only change stage, runs 23 is release 1.2, runs 24
specified and tested the quota change, runs 25 made it on the top's spare
metal, runs 26 is release 1.3, runs 27 proved the partition's quota
answer, runs 28 built both levels against the partition's budgets, runs
29 measured the unfilled density, runs 30 is release 1.4, runs 31 is
release 1.5, runs 32 proved the transfer-ready builder's surviving
mutants, runs 33 laid out the partition with its own spare island beside
the page map, and runs 34 is release 1.6. The release notes list what was released and every known limit.

Closed:

- Release 1.6 (runs 33 and 34): the partition's spare reach, 158.5 um
  against the plan's 200 um, with one island of the partition's own just
  north of the page map memory's halo, where the grid drops its points.
  Both levels laid out again; `make release` passed every step in runs
  34, `make signoff` included, so no miss stands in `signoff/pending`.
- Release 1.5 (runs 31): the four faults of release 1.4's RTL mended,
  each with a test that fails on release 1.4's RTL and passes
  (`abort_xrdy`, `intake_stall`, and the reset-window check), and both
  levels laid out from the mended RTL. Both levels SIGNOFF PASS with the
  kit's extra and density rules and at the release bars, flat timing
  passes 1,542 rows in three modes, and the rehearsal, the tables and the
  hand-off were made on that build.
- The interface specification's corrections: the credits returned around
  a core reset, when a release is dropped, the ring's busy answer and
  status field, `macP_rx_err`, the frames freed by a core reset, the
  pages a burst is granted, the next burst of an aborted exchange,
  reports held back, repeated frames, BUF_BASE's width and when BUF_BASE
  and PORT_ID may change; and what the mends change at the pins.
- Specification, interface specification (every reset case included),
  integration notes with the pin orders per slot and the read-return bus,
  the partition port budgets with their generated table, the review table
  (23 rows; row 22 partly run, the others with their covering run
  passing) and the two protocol models.
- The whole RTL at full size with all 18 memories, frozen at commit
  9af4a44 with the die and partition outlines in the plan (section
  Freeze), which lists every change since and its reason: cc67f42,
  1c425dc, and release 1.5's mends aa1303c, 48e51e1 and 4d6296c.
- The testbench: 12 runs, the most that sign-off takes, and the
  `far_burst` extra bench, all passing, with the landing and header
  figures, coverage and mutants above their bars; random and all-ones
  starts pass at gate level. Each reset is asserted alone at random points
  of traffic with free-running ready inputs, and a fault that withdraws a
  held beat fails the bench. The `quota` run sends every quota on every
  port. Sign-off's faults check puts back release 1.5's abort and intake
  faults and sees the bench fail on each.
- The reset-window check (`make reset-window`), in CI with its bad cases,
  which put back each mended reset fault.
- Port budgets with margin, met by the top's own flow, and every port
  group inside its limit in every mode, corner and slot (at least 133 ps,
  runs 34).
- Fill and density: metal fill in each level's database, Activ and the
  partition's TopMetal2 fill in the GDS, every layer of both levels inside
  the kit's density bounds (`doc/density.rst`), and the metal-only stage
  filling again after its edit.
- The partition's answer to a quota of 0 and 9 to 15, proved on its own
  pins with a bad case that fails on a copy without the check (runs 27).
- Earlier releases stay buildable from their own commits: release 1.4
  from e565a6d, release 1.3 (with its quota edit and two-step build) from
  5aa286e. Release 1.6 needs no ECO script or metal-only edit beyond its
  flow's own stages.
- Spare cells: 28 islands in the partition (27 on its grid and one beside
  the page map's halo) and 59 in the top's spine and north strip, placed
  by a stage of each level's flow before the clock tree, every register
  within 200 um of one (runs 34). The generated table
  `doc/spare_cells.rst` gives the spares that each change uses and fails
  on a layout with an island taken out or on a change that names other
  spares than the layout uses.
- The metal-only change stage (`make metal-eco-LEVEL`), which refuses an
  edit that names a cell that is not a spare or that the layout lacks and
  reports the timing through the used spares, and the partition's
  rehearsal with its whole sign-off.
- Flat timing of both levels on sign-off's extraction, in func, shift and
  the flows' mode at the slow and fast corners, every partition port
  group in all four slots within budget (`runs/flat_summary.txt`, runs
  34). Scan shift through every chain at both levels, and the four-state
  reset check.
- The hand-off (`make handoff`) with its manifest, the one-abstract check
  of the four slots, the IR report with the sum per rail, and the pin
  orders checked against the layouts. Each hand-off check fails on its bad
  input (`make handoff-bad`).
- Surviving mutants of this release's draws (their numbers follow the
  RTL, so earlier records use other numbers for the same changes): in the
  partition, 30 and 99 are proved equal where the partition reads their
  units (runs 20's proofs, run again on this RTL), and 111, the
  transfer-ready builder's OX_ID load, is proved equal through the
  exchange control (runs 32); 93 is caught by case C of `intake_stall`,
  which release 1.6's sign-off inputs hold. In the top's draw, 99 (the write path's restart pointer) is
  proved equivalent at the level's ports (runs 20's proof, run again),
  and 98, the builder's length load, is proved equal through the exchange
  control (runs 32). The top's 108 is listed under Open.
- CI within its aim of 20 minutes.

Open:

- Setup fell against release 1.5 with the top's clock tree built again on
  the new partition views: the top from +1.116 ns to +0.982 ns and flat
  func from +0.485 ns to +0.324 ns (the partition alone rose from +0.306
  ns to +0.454 ns). The partition's mean `core_clk` insertion now lies up
  to 0.180 ns after the top's (`u_port1`), which raised the port skew from
  200 ps to 266 ps against the limit of 300 ps. All pass (release notes).
- `make release` checks the committed pin orders, which also give the
  placement of the top's read-return stage cells, against the layouts, so
  a new top layout needs that file written again and a second release
  run: runs 33 stopped there on 12 placement lines, and runs 34 rebuilt
  identical layouts from the commit with the new file and passed.
- Mutant 108 of the top's draw (the write path's land pointer toggle)
  survives: it changes only `bw0_data` while `bw0_valid` is low, which the
  interface specification leaves undefined, so no test can catch it, and
  the design is not changed to remove it.
- The proofs of the partition's survivors 30 and 99 hide outputs that the
  partition does not read, that of the top's 99 compares the two landing
  contexts as a pair, and those of the transfer-ready builder's survivors
  hold only with the exchange control as its only driver; that the RTL
  reads and drives them only so was checked by reading it, not by a tool.
- The reset-window check gives a mixed outcome only to the kept Gray
  pointers and to the count synchronizers' first stages; the mend's
  one-cycle request flops are tested with all old or all new values, not
  flop by flop. It runs beside sign-off's bench, which may not reach
  inside the design.
- A register added by a metal-only change would join no scan chain. At
  the top the spares take 7.6% of the standard-cell area, because the
  reach bound, not the cell count, sets their number there.
- The partition's own reject of a quota over 8 cannot be reached from the
  top, so no bench run exercises it; the proof on its pins (runs 27)
  covers the answer's safety, not that it is given in time.
- In shift mode the flat run has no removal check to time: with the
  synchronizers bypassed, the only asynchronous checks left are the 20
  synchronizer stages' recovery from the reset ports, whose hold the
  constraints cut. That row is reported and not counted.
- Neither extraction counts the fill's capacitance: sign-off's gives the
  same capacitance on every partition net with and without fill (runs
  30), so the timing and power figures leave it out.
- The top's Activ density lies near the kit's minimum of 35%
  (`doc/density.rst`): the top's rows leave little room outside the cells.
- In the flows' mode the test_mode tree is not timed as in a sign-off
  mode, and the top's own north and south port buffers are not placed by
  their pins.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip, because
  fencing it there overflowed (runs 03).
