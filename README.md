# Cedar-WBM

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter, built in IHP SG13G2 at 105 MHz. For each FCP write it sizes a
transfer-ready from free buffer pages and the exchange's quota, lands the
arriving data frames by relative offset into 4 KB buffer pages, and returns
a receive credit to the MAC as each frame leaves its slot. It is one top
level, `cedar_wbm`, with a free list of 4,096 pages, and one port
partition, `wbm_port`, hardened once and placed four times.

<img src="doc/images/cedar_wbm_routed.png" width="360" alt="The routed top level: four partitions stacked north to south, the free list in the north strip and the spine on the east side">

Release 1.1 hands over both levels, signed off, with every reset specified
and tested alone. Its sign-off inputs are those of commit 8e7b420, and its
figures come from runs 21: from a clean checkout of that commit into an
empty build folder, `make signoff` rebuilt both levels from the RTL, gave
each a SIGNOFF PASS with the kit's extra DRC rules and passed every one of
the project's own scripts, and each level then had a SIGNOFF PASS at the
release bars on the same build. No test failed, so the RTL and both
layouts are those of release 1.0 (commit 3aeaad6), and the rebuild gave
byte-identical DEF files, netlists and views. The picture is that layout.
[doc/releases.rst](doc/releases.rst) lists the releases.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.319 ns; top +1.194 ns; flat +0.413 ns | runs 21, 8e7b420 |
| Hold, fast corner | slack >= 0 | partition +0.046 ns; top +0.113 ns; flat +0.032 ns | runs 21, 8e7b420 |
| Landing of a 2048-byte frame | 280 cycles | 265 | runs 21, 8e7b420 |
| Header to first buffer write | 12 cycles | 8 | runs 21, 8e7b420 |
| Partition port budgets, four slots | every group | all 1,542 flat rows pass in func, shift and the flows' mode | runs 21, 8e7b420 |
| Skew across partition ports | 300 ps | 226 ps (worst group, `cmd_*` inputs of `u_port0`, flat); top's port registers 61 ps | runs 21, 8e7b420 |
| Partition cells | 16,000 planned (32,000 locked) | 17,181 (16,245 logic cells) | runs 21, 8e7b420 |
| Top cells | 13,000 planned (26,000 locked) | 6,453 (6,083 logic cells); 75,177 with four partitions | runs 21, 8e7b420 |
| Partition utilization, cells over core less memories | 52% +- 2 | 52.1% at 2,420.16 x 612.36 um | runs 12, 79b6a17 |
| Channels between partitions | 30 um at most | 20.16 um | runs 21, 8e7b420 |
| Die outline | near-square, 7,845,300 um2 at most | 2,770.56 x 2,831.64 um (7,845,229 um2) | runs 21, 8e7b420 |
| Static IR drop per rail | 2.0% partition, 1.0% top, 3% summed | partition 0.091%, top 0.116%, sum 0.202% (VDD) | runs 21, 8e7b420 |
| Power, typical workload | none | partition 25.0 mW, top 115.3 mW | runs 21, 8e7b420 |
| DRC and LVS | clean | both levels clean, the kit's extra rules included | runs 21, 8e7b420 |
| Line and branch coverage | 90% | partition 99.4% and 99.3%; top 99.1% and 98.9% (all RTL) | runs 21, 8e7b420 |
| Mutants caught | 85% of all, 70% of control | partition 29 of 30 and 18 of 20 (28 of 30 at the release bars, without the extra bench); top 30 of 30 and 18 of 20 | runs 21, 8e7b420 |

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
| `make signoff` | both levels rebuilt from the RTL to GDS, each level's whole sign-off, then flat timing in three modes, scan shift and the four-state check; it lists every step that failed |

`.ci/run` installs what CI needs and calls `make ci`, which runs sign-off's
lock, design, bench, coverage, mutants and faults checks at both levels,
synthesis and placement of the partition with its constraint, supply and
floorplan rule checks, equivalence of the placed netlist with the RTL, the
early sign-off of both levels, and the floorplan rule check on a bad
floorplan. A local run of `.ci/run` with an empty HOME took 8 minutes 11 seconds
(491 s) on an otherwise idle machine at commit 677c7be, within the 20
minutes that CI aims at (runs 19 give the time of each check).

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files. In runs 21, `make signoff` with 12 sign-off threads took 67 minutes
(3 for the rebuild of both levels, 20 and 43 for the two sign-offs with the
kit's extra DRC rules, 4 for the project's scripts), and the two sign-offs
at the release bars took 5.5 and 11.6 minutes on the same build.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and
  clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour,
  enough to verify from
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets, and
  [doc/budget_table.rst](doc/budget_table.rst), the generated flat result of
  every port group in each slot
- [doc/integration.rst](doc/integration.rst): the hand-off views, the slots,
  clocks, resets and supplies, keep-outs, known limits, and the pin orders
  of each slot and of the read-return bus
- [doc/release_1.1.rst](doc/release_1.1.rst) and
  [doc/release_1.0.rst](doc/release_1.0.rst): the release notes, and
  [doc/releases.rst](doc/releases.rst), the table of releases
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Figures in the table come from runs 21 at commit 8e7b420, the release 1.1
run, except the partition's utilization, which the plan defines and runs 12
measured. Runs 10 and 11 are the first whole sign-off runs of the
partition and the top, runs 12 rebuilt both levels after the one RTL
change made since freeze, runs 13 and 14 signed that rebuild off, runs 15
to 17 closed the flows'-mode misses by an ECO stage on the routed top, runs
18 is release 1.0, runs 19 specified and tested every reset alone, runs 20
proved the surviving mutants, and runs 21 is release 1.1. The release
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
  No test of release 1.1 failed, so the RTL and layouts are unchanged and
  no functional ECO was needed.
- The testbench: nine runs in about 35 s and the `far_burst` extra bench,
  all passing, with the landing and header figures, coverage and mutants
  above their bars; random and all-ones starts pass at gate level. Each
  reset is asserted alone at random points of traffic with free-running
  ready inputs, and a fault that withdraws a held beat fails the bench.
- Release 1.1, signed off: from a clean checkout into an empty build
  folder, `make signoff` and then each level at the release bars gave both
  levels SIGNOFF PASS, the lock check included, and every project script
  passed (runs 21).
- Flat timing of both levels on sign-off's extraction, in func, shift and
  the flows' mode at the slow and fast corners: every partition port group
  in all four slots within budget, the test controls included, the resets,
  scan ports, clock insertion, skew, setup, hold, recovery and removal,
  1,542 rows passing (`runs/flat_summary.txt`). Scan shift through every
  chain at both levels, and the four-state reset check.
- The hand-off (`make handoff`), recorded on the release 1.0 build with its
  manifest, the one-abstract check of the four slots, the IR report with
  the sum per rail, and the pin orders checked against the layouts. Each
  hand-off check fails on its bad input (`make handoff-bad`). The views of
  release 1.1 are the same files, since the layouts did not change.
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
