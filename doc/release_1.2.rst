Cedar-WBM release 1.2
=====================

Release 1.2 hands over the same two levels, ``cedar_wbm`` and ``wbm_port``,
rebuilt with spare cells, together with a metal-only change stage that has
been rehearsed on them. Its sign-off inputs are those of commit a8544d3.
The RTL is that of releases 1.0 and 1.1. Both layouts are new, because
the spare islands are placed before the clock tree and routing, and the
partition keeps the outline, pins and pin order of release 1.1.

What changed since 1.1
----------------------

- A stage of each level's layout flow places islands of 19 spare cells on
  a grid of about 150 um after the first global placement: 27 in the
  partition and 59 in the top's spine and north strip (the plan, section
  Spare cells). Each island has two scan flops held in reset on the clock
  tree of its region, a multiplexer, NAND, NOR, AOI, OAI and XOR gates,
  two inverters, a buffer and its own tie cells. No register lies more
  than 200 um from an island.
- ``make metal-eco-LEVEL`` makes a metal-only change on a routed level from
  a short edit file. It connects only existing spare cells, reroutes only
  the nets that it touches and refuses an edit that names a cell that is
  not a spare or that the layout lacks (the integration notes, section
  Metal-only changes).
- The rehearsal ``tests/cases/metal_eco/rehearsal.edit`` puts two spare
  inverters in front of one register of the partition's translation stage.
  Its own sign-off configuration, ``signoff/wbm_port_metal_eco.toml``,
  keeps the routed partition's base layers, logic, ports, pins, pin order
  and outline frozen.
- After the sign-off inputs, commit 66c88cd made the stage write the changed
  level's timing views and abstract as well. On the rehearsal it gives the
  same DEF and netlist as those signed off in runs 23.
- The partition's checks moved to ``signoff/wbm_port.checks.toml``, which
  both partition configurations include.
- ``doc/spare_cells.rst`` is generated from the final layouts, and the
  floorplan rule check keeps the spare flops off the scan chains.
- The top's feed stage now delays the transfer-ready input of every slot,
  not only of ``u_port0``, and fixes the cell of its buffer, because repair
  gave those buffers a stronger cell once the spares were placed (runs 23).
- The scan-shift check leaves the spare flops out of its count.
- The ``core_rst_n`` row of the interface specification's reset table is
  mended.

Sign-off
--------

From a clean checkout of commit a8544d3 beside the locked limits into an
empty build folder, ``make signoff`` rebuilt both levels, signed each off
with the kit's extra DRC rules, wrote the new figures to
``runs/signoff.csv`` and ran the project's scripts. Each level was then
signed off at the release bars on the same build, and the rehearsal's
change was made on the routed partition and signed off as a whole run
(runs 23).

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - Release bars
     - Not applicable
   * - ``wbm_port``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - frozen, rebuilt, levels (and record with ``--record``)
   * - ``cedar_wbm``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - frozen, rebuilt (and record with ``--record``)
   * - ``wbm_port_metal_eco``
     - SIGNOFF PASS, 31 passed
     -
     - rebuilt, levels (and record with ``--record``)

The project's scripts passed flat timing in three modes (1,542 rows), scan
shift through every chain at both levels, the four-state reset check, the
spare table with its bad case and the refused edits. The budget table,
pin orders, IR report, one-abstract check and hand-off (48 files) were
made again on the new layouts and pass. No sign-off check needed an entry
for the spare cells: the tied inputs, open outputs and spare flops passed
the equivalence, RTL, structure, constraint, clock and electrical checks
as they stand.

Figures
-------

Every figure below comes from runs 23 at commit a8544d3.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Release 1.1
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.424 ns, top +1.242 ns, flat +0.406 ns
     - +0.319, +1.194, flat +0.413
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.054 ns, top +0.106 ns, flat +0.036 ns
     - +0.046, +0.113, flat +0.032
   * - Landing of a 2048-byte frame
     - 280 cycles
     - 265 cycles
     - 265
   * - Header to first buffer write
     - 12 cycles
     - 8 cycles
     - 8
   * - Partition port budgets, four slots
     - every group
     - 1,542 of 1,542 flat rows pass in func, shift and the flows' mode
     - the same
   * - Skew across partition ports
     - 300 ps
     - 178 ps flat (``rsp_ready`` input of ``u_port0``)
     - 226 ps
   * - Static IR drop per rail
     - 2.0% partition, 1.0% top, 3% summed
     - 0.126% and 0.112% partition, 0.093% and 0.094% top, sums 0.219%
       (``VDD``) and 0.206% (``VSS``)
     - sums 0.202% and 0.186%
   * - Power, typical workload
     - none
     - partition 25.1 mW, top 117.1 mW with its four partitions
     - 25.0, 115.3
   * - Spare islands
     - every register within 200 um
     - partition 27 islands, 513 cells, 8,181 um2, farthest register
       178.5 um; top 59 islands, 1,121 cells, 17,877 um2, 143.4 um
     - none
   * - Partition utilization after placement
     - 52% +- 2
     - 53.2%
     - 52.1%
   * - Cell area in the layout
     - none
     - partition 453,791 um2, top 244,906 um2
     - 446,361, 217,545
   * - Die
     - 7,845,300 um2
     - 2,770.56 x 2,831.64 um, 7,845,229 um2
     - the same
   * - Cells after synthesis
     - 32,000 partition, 26,000 top
     - 17,181 and 6,453, 75,177 with four partitions
     - the same
   * - DRC and LVS
     - clean
     - clean at both levels and in the rehearsal, the kit's extra rules
       included
     - clean
   * - Line and branch coverage
     - 90%
     - partition 99.4% and 99.3%, top 99.1% and 98.9%
     - the same
   * - Mutants caught, all and control
     - 85% and 70%
     - partition 29 of 30 and 18 of 20 (28 of 30 at the release bars),
       top 30 of 30 and 18 of 20
     - the same

No setup or hold figure of a level or of flat timing lost more than 20 ps
against release 1.1. The top's hold lost 7 ps and flat setup 7 ps, both in
the noise of a new placement. The partition gained 105 ps of setup. The
transfer-ready input's minimum arrival in the flows' mode did lose up to
50 ps, because repair chose a stronger input buffer once the spares were
placed. The feed stage now fixes that buffer and delays it, which leaves 12
to 22 ps, against 13 to 48 ps in release 1.1 (runs 23).

The rehearsal used two inverters of ``spare_20`` on a path with about 8 ns
of setup slack. The change rerouted 4 nets and added, removed,
resized and moved no cell. Every kept item of its ``[frozen]`` table
showed no change, and its worst setup and hold slack (+0.424 and +0.054
ns) are those of the base partition, whose worst paths it does not touch.
Its layout is not the release's.

Known limits and listed misses
------------------------------

- A register added by a metal-only change joins no scan chain, so a
  change that adds registers lowers the scan coverage by those bits.
- The rehearsal keeps the function. No functional metal-only change has
  been made yet, and its sign-off would leave ``logic`` out of the
  ``[frozen]`` table and compare the layout with the resynthesized
  netlist.
- At the top the spares take 7.3% of the standard-cell area, because the
  top's registers are spread thinly and the reach bound sets the count.
- Sign-off holds ``scan_en`` and ``test_mode`` constant in both of its
  modes, so only the project's flat timing in the flows' mode times them.
  Change them only while the clocks are stopped.
- The test controls meet their budgets because of the feed stage on the
  routed top. A rebuild that leaves the stage out misses them at
  ``u_port0`` (runs 16).
- Mutant 107 of the top's draw survives. It changes only the write port's
  data while ``bwP_valid`` is low, which the interface specification leaves
  undefined, so no test can catch it (runs 20). Mutant 27 is caught only by
  the extra bench, which the release bars do not count.
- The proofs of mutants 30 and 97 hide outputs that the partition does not
  read, and the proof of 98 compares the two landing contexts as a pair.
  That the RTL reads those outputs only so was checked by reading it.
- No run checked metal density.
- In shift mode no removal check is left to time, because the
  synchronizers are bypassed and the constraints cut hold from the reset
  ports.
- The top is built against the partition's abstract rather than its
  budgets, so a rebuild of the top must be followed by flat timing.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip.

Reproducing the release
-----------------------

From a clean checkout of commit a8544d3 beside the locked limits, with an
empty build folder, ``make signoff`` rebuilds both levels, signs both off
with the kit's extra DRC rules, runs the project's scripts and ends with
``signoff: every level and script passed``. ``make signoff-wbm_port
signoff-cedar_wbm SIGNOFF_FLAGS=--release`` then signs both off at the
release bars on the same build, and ``make signoff-metal-eco`` makes and
signs off the rehearsal. Commit a8544d3 still holds the
``runs/signoff.csv`` of release 1.1, which the spares moved away from, so
its first ``make signoff`` needs ``SIGNOFF_FLAGS=--record``, as in runs
23. The file committed after it holds release 1.2's figures, and with
that file in place no ``--record`` is needed.
