# Cedar-WBM

Cedar-WBM is the write-buffer manager of a four-port Fibre Channel target
adapter, built in IHP SG13G2 at 105 MHz. For each FCP write it sizes a
transfer-ready from free buffer pages and the exchange's quota, lands the
arriving data frames by relative offset into 4 KB buffer pages, and returns
a receive credit to the MAC as each frame leaves its slot. It is one top
level, `cedar_wbm`, with a free list of 4,096 pages, and one port
partition, `wbm_port`, hardened once and placed four times.

<img src="doc/images/cedar_wbm_placed.png" width="360" alt="The placed top level: four partitions stacked north to south, the free list in the north strip and the spine on the east side">

**The design is not signed off.** The figures below come from synthesis,
placement and the testbench; routing and the whole sign-off of either level
have not yet passed. What is open is listed under Status.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 9.524 ns, slack >= 0 | partition +0.276 ns after placement; top +0.725 ns at global placement | runs 02 and 03 |
| Landing of a 2048-byte frame | 280 cycles | 265 | testbench workload, dbcad08 |
| Header to first buffer write | 12 cycles | 8 | testbench workload, dbcad08 |
| Partition cells | 16,000 planned (32,000 locked) | 17,320 (16,345 logic cells) | runs 01, b78f0f8 |
| Top cells | 13,000 planned (26,000 locked) | 6,242 | runs 01, 0299ba4 |
| Partition utilization, cells over core less memories | 52% +- 2 | 51.9% | runs 02, 4c79406 |
| Channels between partitions | 30 um at most | 20.16 um | runs 03, 4f373ff |
| Die outline | near-square | 2,770.56 x 2,831.64 um | runs 03, 4f373ff |
| Hold, fast corner | >= 0 | not measured | |
| Static IR drop per rail | 2.0% partition, 1.0% top | not measured | |
| DRC and LVS | clean | not run | |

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

- Specification, interface specification, review table and protocol
  models.
- The whole RTL at full size with all 18 memories; `EXCHANGES` set to 16
  from the first synthesis.
- Both levels synthesized and placed at full size, within 5% of the period
  at the slow corner.

Open:

- Testbench runs that still fail are listed in `signoff/pending`.
- Clock trees, routing, GDS and the whole sign-off of both levels; flat
  timing across the levels; IR drop; RTL freeze.
