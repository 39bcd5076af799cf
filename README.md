# Cedar-WBM

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter, built in IHP SG13G2 at 105 MHz. For each FCP write it sizes a
transfer-ready from free buffer pages and the exchange's quota, lands the
arriving data frames by relative offset into 4 KB buffer pages, and returns
a receive credit to the MAC as each frame leaves its slot. It is one top
level, `cedar_wbm`, with a free list of 4,096 pages, and one port
partition, `wbm_port`, hardened once and placed four times.

<img src="doc/images/cedar_wbm_routed.png" width="360" alt="The routed top level: four partitions stacked north to south, the free list in the north strip and the spine on the east side">

**The design is not signed off.** Both levels have been taken to GDS once,
and the partition has had one whole sign-off run (SIGNOFF FAIL, with
every layout and deck check clean); the top's first whole run had not
finished when these figures were taken. What is open is listed under
Status and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.524 ns, slack >= 0 | partition +0.360 ns (sign-off timing, routed); both levels flat +0.389 ns | runs 05, 5d930fa; runs 08, 93fbc51 |
| Hold, fast corner | slack >= 0 | partition +0.060 ns; flat -0.025 ns on the read-return entry | runs 05; runs 08, 93fbc51 |
| Landing of a 2048-byte frame | 280 cycles | 265 | testbench workload, b826955 |
| Header to first buffer write | 12 cycles | 8 | testbench workload, b826955 |
| Partition port budgets, four slots | every group | all met, after two budgets moved in run 06 | runs 08, 93fbc51 |
| Skew across partition ports | 300 ps | 133 ps | runs 06 |
| Partition cells | 16,000 planned (32,000 locked) | 18,877 (17,790 logic cells) | runs 05, 5d930fa |
| Top cells | 13,000 planned (26,000 locked) | 6,242 | runs 01, 0299ba4 |
| Partition utilization, cells over core less memories | 52% +- 2 | 51.7% | runs 05, 5d930fa |
| Channels between partitions | 30 um at most | 20.16 um | runs 03, 4f373ff |
| Die outline | near-square | 2,770.56 x 2,892.12 um | flow settings, 93fbc51 |
| Static IR drop per rail | 2.0% partition, 1.0% top | partition 0.13%; top not measured | runs 04, f3f3270 |
| DRC and LVS | clean | partition clean; top not finished | runs 04, f3f3270 |
| Line and branch coverage | 90% | 99.1% and 98.9% | testbench of b826955 before its last three mutant tests |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; 3 of the 5 survivors caught by hand since | testbench of b826955 before its last three mutant tests |

Figures marked run 04 come from the first layout of the partition, built
from the RTL before commit dbcad08; the partition was rebuilt since (run
05) and has not had a whole sign-off run on its current layout.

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
| `make layout-wbm_port` | the partition from placement to GDS and its views |
| `make flat` | flat timing of both levels against the partition's port budgets |
| `make eq-wbm_port`, `make eq-cedar_wbm` | equivalence of a netlist with the RTL |
| `make checks` | scan shift through every chain, and the four-state reset check |

`.ci/run` installs what CI needs and calls `make ci`, which runs sign-off's
lock, design and bench checks at both levels, synthesis and placement of
the partition with its constraint, supply and floorplan rule checks,
equivalence of the placed netlist with the RTL, the early sign-off of both
levels, and the floorplan rule check on a bad floorplan.

`build/` is not part of the repository. Make it a link to a folder with
room for the layouts if you like; every result is rebuilt from committed
files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and
  clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour,
  enough to verify from
- [doc/budgets.rst](doc/budgets.rst): the partition's port budgets
- [doc/design_review.rst](doc/design_review.rst): the plan's review and
  the test or run that covers each finding
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Status

Closed:

- Specification, interface specification, review table (17 rows, each
  with its covering run passing) and the two protocol models.
- The whole RTL at full size with all 18 memories; `EXCHANGES` is 16 from
  the first synthesis.
- The testbench: eight runs, all passing, with the landing and header
  figures, coverage and mutants above their bars.
- Both levels synthesized and placed at full size within 5% of the period;
  the partition routed to GDS with its views; the top routed once.
- Flat timing of both levels against the partition's port budgets, the
  scan shift through every partition chain, and the four-state reset check.

Open:

- A whole sign-off of the partition on its current layout, and of the top;
  the top rebuilt on the taller partition (its die is now 2,892.12 um
  high). `signoff/pending` lists the known misses.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip, because
  fencing it there overflowed (runs 03).
- Two surviving mutants in the write path (the restart pointer after a
  flush with no landing started, and the land pointer never toggling),
  which show only when a receive-side flush falls in the one cycle
  between two landings. The three others of that draw are caught by tests
  added since, seen in hand runs; the next sign-off run measures them.
- RTL freeze, and the hand-off views and pin-order notes for integration.
