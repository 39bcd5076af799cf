# Cedar-WBM

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter, built in IHP SG13G2 at 105 MHz. For each FCP write it sizes a
transfer-ready from free buffer pages and the exchange's quota, lands the
arriving data frames by relative offset into 4 KB buffer pages, and returns
a receive credit to the MAC as each frame leaves its slot. It is one top
level, `cedar_wbm`, with a free list of 4,096 pages, and one port
partition, `wbm_port`, hardened once and placed four times.

<img src="doc/images/cedar_wbm_routed.png" width="360" alt="The routed top level: four partitions stacked north to south, the free list in the north strip and the spine on the east side">

Release 1.0 (tag `v1.0`) hands over both levels, signed off. Its figures
come from runs 18: `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 3aeaad6 into an empty build folder, which rebuilt both
levels from the RTL, gave each a SIGNOFF PASS at the release bars and
passed every one of the project's own scripts, flat timing of both levels
in all three modes included.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.319 ns; top +1.194 ns; flat +0.413 ns | runs 18, 3aeaad6 |
| Hold, fast corner | slack >= 0 | partition +0.046 ns; top +0.113 ns; flat +0.032 ns | runs 18, 3aeaad6 |
| Landing of a 2048-byte frame | 280 cycles | 265 | runs 18, 3aeaad6 |
| Header to first buffer write | 12 cycles | 8 | runs 18, 3aeaad6 |
| Partition port budgets, four slots | every group | all 1,542 flat rows pass in func, shift and the flows' mode | runs 18, 3aeaad6 |
| Skew across partition ports | 300 ps | 226 ps (worst group, `cmd_*` inputs of `u_port0`, flat); top's port registers 61 ps | runs 18, 3aeaad6 |
| Partition cells | 16,000 planned (32,000 locked) | 17,181 (16,245 logic cells) | runs 18, 3aeaad6 |
| Top cells | 13,000 planned (26,000 locked) | 6,453 (6,083 logic cells); 75,177 with four partitions | runs 18, 3aeaad6 |
| Partition utilization, cells over core less memories | 52% +- 2 | 52.1% at 2,420.16 x 612.36 um | runs 12, 79b6a17 |
| Channels between partitions | 30 um at most | 20.16 um | runs 18, 3aeaad6 |
| Die outline | near-square, 7,845,300 um2 at most | 2,770.56 x 2,831.64 um (7,845,229 um2) | runs 18, 3aeaad6 |
| Static IR drop per rail | 2.0% partition, 1.0% top, 3% summed | partition 0.091%, top 0.116%, sum 0.202% (VDD) | runs 18, 3aeaad6 |
| Power, typical workload | none | partition 25.0 mW, top 115.3 mW | runs 18, 3aeaad6 |
| DRC and LVS | clean | both levels clean (the kit's main rules at the release bars, and its extra rules in the record run that followed) | runs 18, 3aeaad6 |
| Line and branch coverage | 90% | 99.1% and 98.8% (all RTL, top run) | runs 18, 3aeaad6 |
| Mutants caught | 85% of all, 70% of control | partition 28 of 30 and 18 of 20; top 30 of 30 and 18 of 20 | runs 18, 3aeaad6 |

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
Debian's `rumur`.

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
| `make checks` | scan shift through every chain at both levels, the four-state reset check, and the minimum metal area of the top's final GDS, each with its bad case |
| `make handoff RUN_NAME="runs N"` | the hand-off of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, the budget table, flat timing, IR and one-abstract reports and the pin orders, with a manifest; it refuses layouts that differ from the signed ones |
| `make budget-table`, `make pin-order-check`, `make ir-report`, `make one-abstract`, `make unit-cells` | the generated budget table, the pin orders against the layouts, the IR drop of both levels with their sum per rail, the one-abstract check of the four slots, and the cells per unit |
| `make handoff-bad` | every hand-off check on a broken input, where each must fail |
| `make signoff` | both levels rebuilt from the RTL to GDS, each level's whole sign-off, then flat timing in three modes, scan shift, the four-state check and the area check; it lists every step that failed |

`.ci/run` installs what CI needs and calls `make ci`, which runs sign-off's
lock, design, bench, coverage and mutants checks at both levels, synthesis
and placement of the partition with its constraint, supply and floorplan
rule checks, equivalence of the placed netlist with the RTL, the early
sign-off of both levels, and the floorplan rule check on a bad floorplan.
A local run of `.ci/run` with an empty HOME took 41 minutes on an
otherwise idle machine at commit 6f26baa, against the 20 minutes that CI
aims at.

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files. A whole `make signoff` at the release bars took 68 minutes with 12
sign-off threads (runs 18): 4 for the rebuild of both levels, 26 and 27
for the two sign-offs and 10 for the project's scripts. Without
`--release` the kit's extra DRC rules run too, and take longer.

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
- [doc/release_1.0.rst](doc/release_1.0.rst): the release notes of
  release 1.0
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Figures in the table come from runs 18 at commit 3aeaad6, the release run,
except the partition's utilization, which the plan defines and runs 12
measured. Runs 10 and 11 are the first whole sign-off runs of the
partition and the top, runs 12 rebuilt both levels after the one RTL
change made since freeze, runs 13 and 14 signed that rebuild off, runs 15
tried two fixes for the flows'-mode misses, runs 16 was a first release
run with those misses open, runs 17 fixed them by an ECO stage on the
routed top, and runs 18 is release 1.0. The release notes list what was
released and every known limit.

Closed:

- Specification, interface specification, integration notes with the pin
  orders per slot and the read-return bus, the partition port budgets with
  their generated table, the review table (17 rows, each with its covering
  run passing) and the two protocol models.
- The whole RTL at full size with all 18 memories, frozen at commit
  9af4a44 with the die and partition outlines in the plan (section Freeze).
  One change was made after freeze, for a failing test (commit cc67f42).
- The testbench: eight runs, all passing, with the landing and header
  figures, coverage and mutants above their bars; random and all-ones
  starts pass at gate level.
- Release 1.0, signed off: `make signoff SIGNOFF_FLAGS=--release` from a
  clean checkout into an empty build folder gave both levels a SIGNOFF PASS
  at the release bars, the lock check included, and passed every project
  script (runs 18).
- Flat timing of both levels on sign-off's extraction, in func, shift and
  the flows' mode at the slow and fast corners: every partition port group
  in all four slots within budget, the test controls included, the resets,
  scan ports, clock insertion, skew, setup, hold, recovery and removal,
  1,542 rows passing (`runs/flat_summary.txt`). Scan shift through every
  chain at both levels, and the four-state reset check.
- The hand-off (`make handoff`), recorded on the release build with its
  manifest, the one-abstract check of the four slots, the IR report with
  the sum per rail, and the pin orders checked against the layouts. Each
  hand-off check fails on its bad input (`make handoff-bad`).

Open:

- No run checked metal density. At the release bars sign-off also leaves
  the kit's extra DRC rules out for a design of over 10,000 cells; the
  record run that followed ran them clean on the top's released GDS, and
  runs 13 on the partition's.
- In shift mode the flat run has no removal check to time: with the
  synchronizers bypassed, the only asynchronous checks left are the 20
  synchronizer stages' recovery from the reset ports, whose hold the
  constraints cut. That row is reported and not counted.
- Surviving mutants: in the partition's draw 27 (a burst start beyond 1
  MiB, too long for the run list), 30 and 97 (proved equivalent at the
  ports by a formal comparison of the unit), 111; in the top's draw 98 and
  107. The three write-path mutants (98, 107, 111) were shown to change
  nothing at the top's ports in a lockstep simulation, and 111 changes only
  which in-flight entry lists a page. No test catches them.
- The interface specification leaves two cases of a receive reset open: a
  landing whose last beat is already presented when the flush starts, and
  the cycle from which a receive reset counts on the core side. The bench
  holds `bw_ready` low around those resets.
- The top is built against the partition's abstract, not its budgets. The
  test controls meet theirs through the feed stage on the routed top, and
  a rebuild of the top must be followed by flat timing.
- CI takes about 41 minutes against the 20 it aims at; the testbench and
  the mutant draws at both levels take most of it.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip, because
  fencing it there overflowed (runs 03).
