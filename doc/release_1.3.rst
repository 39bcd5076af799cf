Cedar-WBM release 1.3
=====================

Release 1.3 changes one answer of the top and makes the change on the
metal and via layers alone. A write with ``cmd_quota`` 9 to 15 is now
accepted and served exactly as one with quota 8, the most pages that an
exchange's page map holds, where release 1.2 rejected it and counted it in
REJECTS. A quota of 0 is still rejected, and nothing else changes. Its
sign-off inputs are those of commit 5aa286e.

What changed since 1.2
----------------------

- The interface specification gives ``cmd_quota`` as 1 to 15 and says, in
  section Write command, that 9 to 15 are served as 8. Section Partition
  ports says that the partition still rejects a quota over 8 on its own
  port and that the top never sends one. The reference model follows.
- ``rtl/wbm_command_dispatch.sv`` loads 8 into the quota register that
  holds the command for all four partitions while ``cmd_quota[3]`` is set
  (commit 1c425dc). It is the release's one RTL change, listed in the
  plan's section Freeze. The partition's RTL, layout, views and abstract
  are release 1.2's.
- The testbench has a new run, ``quota`` (seed 11), in both levels' run
  lists. It sends every quota from 0 to 15 on every port and checks each
  answer, each burst's page count and XFER_RDY length, and REJECTS. It
  fails on release 1.2's RTL and passes now (runs 24). The fault
  ``tests/cases/quota_reject_over_8.patch`` plants release 1.2's answer in
  the top and fails the bench.
- The top's layout starts from release 1.2's RTL: ``make
  synth-cedar_wbm_base`` synthesizes the RTL with
  ``rtl/patches/release_1_2_quota.patch`` applied, and the base top that the
  flow builds from it equals release 1.2's top (``make base-check``).
- ``make layout-cedar_wbm`` then runs the metal-only stage with
  ``flow/cedar_wbm/quota_clamp.edit``, which uses five cells of island
  ``spare_49``, and takes the changed top as the final one. The stage now
  reports the timing through every used spare.
- ``signoff/cedar_wbm.toml`` has a ``[frozen]`` table against the base
  top that keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
  ``outline``. ``logic`` is left out, because the function changes.
- The spare table lists the spares used by each change and those still
  free (``make spare-change-bad`` shows its cross-check failing), and
  ``make mask-diff`` lists the layers that differ from the base.
- The top's spare figures in the README, the release 1.2 notes, the plan
  and runs 23 now agree with the generated table (143.4 um, 7.3%).
- After the sign-off inputs, ``make unit-cells`` was taught to count spare
  cells as a group of their own; it had failed on every layout with
  spares, since release 1.2. Only that script and its generated table
  changed (runs 26).

Masks
-----

Eight masks change: Metal2 to Metal5 and Via1 to Via4. Activ, GatPoly,
Cont, Metal1, TopMetal1, TopMetal2 and their vias, and every other layer,
are release 1.2's (``make mask-diff``, runs 26). The partition's GDS is
release 1.2's in every slot.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Island
     - Cells
     - Free after it
   * - Write quota over 8 served as 8 (``flow/cedar_wbm/quota_clamp.edit``)
     - ``spare_49``, top
     - ``spare_49_inv0`` and ``spare_49_nor2a`` (bit 0), ``spare_49_inv1``
       and ``spare_49_nor2b`` (bit 1), ``spare_49_mux`` (bit 2, its
       ``A1`` on the island's own low tie)
     - top 58 islands and 1,116 cells, partition 27 islands and 513 cells

Sign-off
--------

From a clean checkout of commit 5aa286e beside the locked limits into an
empty build folder, ``make signoff`` built the partition, the base top and
the changed top, signed each level off with the kit's extra DRC rules and
ran the project's scripts. Each level was then signed off at the release
bars on the same build, and the partition's rehearsal was made and signed
off again (runs 26).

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
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 33 passed
     - rebuilt (and record with ``--record``)
   * - ``wbm_port_metal_eco``
     - SIGNOFF PASS, 31 passed
     -
     - rebuilt, levels (and record with ``--record``)

The top's ``[frozen]`` table applied and passed at both bars: 0 cells
added, removed, resized or moved, and 12 nets rerouted. ``equiv`` proved
the changed layout equal to the synthesis of the changed RTL, and ``rtl``
matched it to the RTL. The top's faults check planted release 1.2's answer
and the bench failed on it, as it must.

The project's scripts passed flat timing in three modes (1,542 rows),
scan shift through every chain at both levels with the chains of release
1.2, the four-state reset check, the spare table with its two bad cases,
the refused edits, the base comparison with its bad case and the mask
list with its bad case. The budget table, pin orders, IR report,
one-abstract check and hand-off were made again on this build.


Figures
-------

Every figure below comes from runs 26 at commit 5aa286e.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Release 1.2
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.424 ns, top +1.242 ns, flat +0.406 ns
     - the same
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.054 ns, top +0.106 ns, flat +0.036 ns
     - the same
   * - Paths through the new cells, func
     - 0 ns
     - setup +2.058 ns at the slow corner (``cmd_quota[3]`` to bit 2),
       hold +0.222 ns at the fast corner (``cmd_quota[0]`` to bit 0)
     - none
   * - Transfer-ready minimum in the flows' mode, fast corner
     - 0 ns
     - +0.012 to +0.022 ns over the four slots
     - the same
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
   * - Static IR drop per rail
     - 2.0% partition, 1.0% top, 3% summed
     - 0.126% and 0.112% partition, 0.093% and 0.094% top, sums 0.219%
       (``VDD``) and 0.206% (``VSS``)
     - sums 0.219% and 0.206%
   * - Power, typical workload
     - none
     - partition 25.1 mW, top 117.0 mW with its four partitions
     - 25.1, 117.1
   * - Spares used and free
     - none
     - top: 5 cells of ``spare_49`` used by the quota change, 58 islands
       and 1,116 cells free; partition: 27 islands and 513 cells free
     - all free
   * - Spare islands, reach
     - every register within 200 um
     - partition 178.5 um, top 143.4 um
     - the same
   * - Cells after synthesis
     - 32,000 partition, 26,000 top
     - 17,181 and 6,453 in the layouts (the changed RTL synthesizes to
       6,275 for the equivalence check)
     - 17,181 and 6,453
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
     - partition 28 of 30 and 18 of 20 at the release bars, top 30 of 30
       and 18 of 20
     - the same

No setup or hold figure of a level or of flat timing moved. The
partition's layout is release 1.2's, and the top's change touches only
the quota inputs' nets in the north, where the worst paths of the top do
not run.


Known limits and listed misses
------------------------------

- The partition's own reject of a quota over 8 cannot be reached from the
  top, so no bench run exercises it. A copy with that term removed passed
  every run (runs 24). No mutant of the current draw falls there, but one
  that did would survive.
- The clamp's function at the top rests on the bench and on sign-off's
  equivalence and RTL checks of the changed layout. The partition is
  signed off unchanged and does not see the clamp.
- A register added by a metal-only change would join no scan chain. The
  quota change adds none.
- At the top the spares take 7.3% of the standard-cell area, because the
  reach bound sets their number there.
- Sign-off holds ``scan_en`` and ``test_mode`` constant in both of its
  modes, so only the project's flat timing in the flows' mode times them.
- The test controls meet their budgets because of the feed stage on the
  routed top.
- Mutant 107 of the top's draw survives (undefined write data while
  ``bwP_valid`` is low). Mutant 27 is caught only by the extra bench.
- The proofs of mutants 30 and 97 hide outputs that the partition does not
  read, and the proof of 98 compares the two landing contexts as a pair.
  That the RTL reads those outputs only so was checked by reading it.
- No run checked metal density.
- In shift mode no removal check is left to time.
- The top is built against the partition's abstract rather than its
  budgets, so a rebuild of the top must be followed by flat timing.
- The top's grid has no Metal5 straps outside the free-list memories.

Reproducing the release
-----------------------

From a clean checkout of commit 5aa286e beside the locked limits, with an
empty build folder, ``make signoff`` builds the partition, the base top and
the changed top, signs both levels off with the kit's extra DRC rules, runs
the project's scripts and ends with ``signoff: every level and script
passed``. ``make signoff-wbm_port signoff-cedar_wbm
SIGNOFF_FLAGS=--release`` then signs both off at the release bars on the
same build, and ``make signoff-metal-eco`` makes and signs off the
partition's rehearsal.
