# Cedar-WBM

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter, built in IHP SG13G2 at 105 MHz. For each FCP write it sizes a
transfer-ready from free buffer pages and the exchange's quota, lands the
arriving data frames by relative offset into 4 KB buffer pages, and returns
a receive credit to the MAC as each frame leaves its slot. It is one top
level, `cedar_wbm`, with a free list of 4,096 pages, and one port
partition, `wbm_port`, hardened once and placed four times.

<img src="doc/images/cedar_wbm_routed.png" width="360" alt="The routed top level: four partitions stacked north to south, the free list in the north strip and the spine on the east side">

Both levels have a SIGNOFF PASS on their final layouts: the partition,
`wbm_port`, in runs 13 and again in runs 14 under the current limits, and
the top, `cedar_wbm`, in runs 14. Flat timing of both levels on sign-off's
extraction passes every row in sign-off's two modes, but misses 7 rows in
the flows' mode, where the test controls are free (runs 14). The whole `make
signoff` in one run (rebuild from a clean folder, both sign-offs and the
scripts) has not been run; its parts were run one by one, and what is
still open is listed under Status.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.319 ns; top +1.198 ns; flat +0.413 ns | runs 13, 4f783f4, and runs 14, 7c5ce90; runs 14, fcfba43; runs 14, 7c7c638 |
| Hold, fast corner | slack >= 0 | partition +0.046 ns; top +0.113 ns; flat +0.032 ns | runs 13; runs 14; runs 14 |
| Landing of a 2048-byte frame | 280 cycles | 265 | runs 14, fcfba43 |
| Header to first buffer write | 12 cycles | 8 | runs 14, fcfba43 |
| Partition port budgets, four slots, three modes | every group | func and shift: all 1,006 flat rows pass; flows' mode: 531 pass, 7 fail (test controls at `u_port0` and `u_port2`, transfer-ready 3 ps early) | runs 14, 7c7c638 and 58967c8 |
| Skew across partition ports | 300 ps | 225 ps (worst group, `cmd_*` inputs of `u_port0`, flat); top's port registers 61 ps | runs 14, 7c7c638; runs 14, fcfba43 |
| Partition cells | 16,000 planned (32,000 locked) | 17,181 (16,245 logic cells) | runs 12, 79b6a17 |
| Top cells | 13,000 planned (26,000 locked) | 6,453 (77,243 at both levels) | runs 14, fcfba43 |
| Partition utilization, cells over core less memories | 52% +- 2 | 52.1% at 2,420.16 x 612.36 um | runs 12, 79b6a17 |
| Channels between partitions | 30 um at most | 20.16 um | runs 03, 4f373ff |
| Die outline | near-square, 7,845,300 um2 at most | 2,770.56 x 2,831.64 um (7,845,229 um2) | runs 14, fcfba43 |
| Static IR drop per rail | 2.0% partition, 1.0% top | partition 0.091%; top 0.116% | runs 13; runs 14 |
| DRC and LVS | clean | both levels clean | runs 13; runs 14 |
| Line and branch coverage | 90% | 99.1% and 98.8% (all RTL, top run) | runs 14, fcfba43 |
| Mutants caught | 85% of all, 70% of control | partition 28 of 30 and 18 of 20; top 30 of 30 and 18 of 20 | runs 13; runs 14 |

Runs 13 and 14 are the whole sign-off runs behind these figures, both on
the layouts that runs 12 built after the one RTL change since freeze. The
flat figures read each level's own sign-off extraction, never the flows'.
The landing and header figures come from the testbench's workload run; CI
measures them again on every landing.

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
| `make layout-wbm_port`, `make layout-cedar_wbm` | each level from placement to GDS and its views; the top's hold ECO stage (`make eco-cedar_wbm`) runs on its routed database |
| `make flat`, `make flat-modes` | flat timing of both levels against the partition's port budgets, in one mode (`FLAT_MODE=func`, `shift` or `flow`) or in all three with the summary `runs/flat_summary.txt` |
| `make eq-wbm_port`, `make eq-cedar_wbm` | equivalence of a netlist with the RTL |
| `make checks` | scan shift through every chain at both levels, the four-state reset check, and the minimum metal area of the top's final GDS, each with its bad case |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, with the pin orders checked against the layouts |
| `make signoff` | both levels rebuilt from the RTL to GDS, each level's whole sign-off, then flat timing in three modes, scan shift, the four-state check and the area check; it lists every step that failed |

`.ci/run` installs what CI needs and calls `make ci`, which runs sign-off's
lock, design, bench, coverage and mutants checks at both levels, synthesis
and placement of the partition with its constraint, supply and floorplan
rule checks, equivalence of the placed netlist with the RTL, the early
sign-off of both levels, and the floorplan rule check on a bad floorplan.
A local run took 39.5 minutes on a machine shared with a sign-off run,
against the 20 minutes that CI aims at.

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files. A whole sign-off takes about 75 minutes for the partition and 2
hours for the top on 8 cores, most of it in DRC.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and
  clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour,
  enough to verify from
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets
- [doc/integration.rst](doc/integration.rst): the hand-off views, the slots,
  clocks and supplies, and the west and east pin orders
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Figures in the table come from the runs and commits named there. Runs 10
and 11 are the first whole sign-off runs of the partition and the top;
runs 12 rebuilt both levels after the one RTL change made since freeze;
runs 13 and 14 are the SIGNOFF PASS of the partition and of the top on
that rebuild, and runs 14 also holds the flat timing of all three modes.

Closed:

- Specification, interface specification, integration notes with the pin
  orders, review table (17 rows, each with its covering run passing) and
  the two protocol models.
- The whole RTL at full size with all 18 memories, frozen at commit
  9af4a44 with the die and partition outlines in the plan (section Freeze):
  die 2,770.56 x 2,831.64 um, partition 2,420.16 x 612.36 um. One change
  was made after freeze, for a failing test (commit cc67f42).
- The testbench: eight runs, all passing, with the landing and header
  figures, coverage and mutants above their bars; random and all-ones
  starts pass at gate level.
- Both levels taken to GDS with their views, and a SIGNOFF PASS of each on
  its final layout in both modes at the slow, typical and fast corners
  (partition runs 13, top runs 14). The top's exceptions failure of runs
  11 came from a constraint file changed while that run was in progress;
  the bounds were kept and pass.
- Flat timing of both levels on sign-off's extraction, in func and shift
  mode at the slow and fast corners: every partition port group in all
  four slots within budget, the resets, scan ports, clock insertion, skew,
  setup, hold, recovery and removal, 1,006 rows passing
  (`runs/flat_summary.txt`). Scan shift through every chain at both
  levels, and the four-state reset check.
- `make signoff`, `make handoff` and the ECO stage on the routed top. A
  rebuild of both levels from an empty build folder gives layouts
  identical to the signed ones.

Open:

- The whole `make signoff` has not been run as one run; its rebuild, the
  two sign-offs and the flat timing were run one by one on the same
  commits' files.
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
- Flat timing in the flows' mode, the only one in which `scan_en` and
  `test_mode` are free (sign-off holds both constant in every mode), fails
  7 of 538 rows at the top's final layout (runs 14, listed in
  `signoff/pending`). At the slow corner `test_mode` reaches the
  receive-clock reset pins of `u_port0` 0.304 ns past its bound of one
  receive period, because the bound counts the input's 3.3 ns reference
  latency but not the partition's clock insertion, and `scan_en` misses
  the same bound by 0.103 ns at the receive-clock scan enables of
  `u_port2`. The group reaches `u_port0` at
  4.634 ns against its budget of 4.286 ns (45% of the period), through 22
  buffers on the spine from the south test pins. At the fast corner
  `mac0_xrdy_ready` is 3 ps early under the flows' own 0.05 ns input
  margin, which func mode passes. A fix moves the test controls' budget
  and bound in both levels' constraints and rebuilds both levels, which
  did not fit this session. Until then `make signoff-scripts` and `make
  signoff` report `flat-modes` as failed.
- In shift mode the flat run has no removal check to time: with the
  synchronizers bypassed, the only asynchronous checks left are the 20
  synchronizer stages' recovery from the reset ports, whose hold the
  constraints cut. That row is reported and not counted.
- CI takes about 40 minutes against the 20 it aims at; the testbench and
  the mutant draws at both levels take most of it.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip, because
  fencing it there overflowed (runs 03).
