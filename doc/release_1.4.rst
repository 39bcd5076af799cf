Cedar-WBM release 1.4
=====================

Release 1.4 is a base-layer revision of both levels. Release 1.3 made the
quota change on the top's spare metal over release 1.2's base layers; at
this full-mask revision the change is in the logic, and the base layers'
known weaknesses are mended: the top is now built against the partition's
port budgets, both levels are filled and checked with the kit's density
rules, the partition's own quota answer has a check that can fail, and
one make target runs the release. The outlines, signal ports, pins and pin
orders of both levels are release 1.3's. Its sign-off inputs are those of
commit e565a6d; its figures come from runs 30.

What changed since 1.3
----------------------

The logic
~~~~~~~~~

- Both levels are synthesized and laid out in one step from the RTL as it
  stands, the quota clamp included. The base synthesis from a patch, the
  top's two-step build, the quota edit file and the base comparison have
  left the build, and the top's ``[frozen]`` table is removed (a new
  base-layer revision; the partition's rehearsal keeps its own). No RTL
  changed in this release; the plan's section Freeze asks a written reason
  for any change.
- The partition's answer to a write quota of 0 and of 9 to 15 on its own
  pins is proved (``make prove-quota-reject``), and the proof fails on a
  copy of the RTL without the quota check (runs 27).

Port budgets
~~~~~~~~~~~~

- The budgets are split again so that each side has room. The
  transfer-ready input's maximum arrival is 5.0 ns, and both ready inputs
  (``macP_xrdy_ready``, ``bwP_ready``) may arrive 0.2 ns before the mean
  clock arrival at the partition's registers, against which the partition
  holds itself, as it does for the MAC receive inputs. The partition port
  budgets document, both levels' constraints and the budget table changed
  together.
- The top's flow times every partition pin against the partition's
  budgets: it reads budget views of the partition in placement, the clock
  tree and hold repair (``make budget-views-check`` in CI). Sign-off still
  times the top against the partition's own views.
- The test controls come on chains laid after global placement, before
  the clock tree, placed, legalized and routed with the top's logic. The
  post-route feed stage is gone; no stage places a cell away from its
  logic for the sake of delay, and the partition's port buffers stand by
  their pins. The hold ECO stage runs on both routed levels, and at the
  top a second stage holds the memories' inputs under their slew limit at
  the slow corner (runs 30).

Fill and density
~~~~~~~~~~~~~~~~

- Metal1 to Metal5 and TopMetal1 at both levels, and TopMetal2 at the top,
  are filled in each level's database by the flow's density fill, from a
  run-time copy of the platform's fill rules with the project's shapes and
  spacings (``flow/fill_rules.py``), over the core and the margins. None
  stays over a memory on Metal1 to Metal4 or within 5 um of a partition.
- Activ at both levels, and the partition's TopMetal2, are filled in the
  GDS alone, flat in the level's own cell, by ``flow/gds_fill.py``: Activ
  squares of 4.5 um on a 5 um pitch 1.5 um clear of every cell and memory,
  and 10 x 10 um TopMetal2 squares between lanes under the top's
  TopMetal2 stripes. GatPoly is above its minimum without fill.
- The top's TopMetal2 stripes moved from a pitch of 50.4 um to 52.71 um
  per net (VDD and VSS every 26.355 um), so that they cross every slot at
  the same heights and the partition's TopMetal2 fill can keep clear of
  them in all four. This moves the top's supply pins; the signal pins and
  pin orders do not change.
- Sign-off's extraction does not see the fill: on the partition it gives
  the same capacitance on every net with and without the fill (runs 30).
  No timing, power or IR figure below counts the fill's capacitance.
- The metal-only stage takes the database fill away before its edit and
  makes it again after routing, and writes the GDS fill as the level's
  own flow does.
- ``[decks] density = true`` in ``signoff/wbm_port.toml``,
  ``signoff/cedar_wbm.toml`` and ``signoff/wbm_port_metal_eco.toml``.
  ``make density-table`` writes ``doc/density.rst`` from the kit's density
  deck and fails on a missing layer, an unread line or a layer out of
  bounds (``make density-table-bad`` in CI).

The release command
~~~~~~~~~~~~~~~~~~~

- ``make release RUN_NAME="runs N"`` runs, from a clean checkout into an
  empty build folder, ``make signoff`` with the extra rules and
  ``--record``, both levels at the release bars, the rehearsal and its
  sign-off, flat timing in three modes, the budget table, pin orders, IR
  report, one-abstract check, unit cells, spare table, density table and
  the hand-off, and stops at the first step that fails, naming it.

Sign-off
--------

Release 1.4 was built from a clean clone beside the locked limits into an
empty build folder (runs 30). ``make release`` at commit 9a572ae stopped
at its first step: the partition passed its whole sign-off with the
density and extra rules, and the top failed only its electrical check, on
one free-list memory input 23 ps over its slew limit. Commit e565a6d adds
a stage after the top's hold repair that sizes up the driver of any
memory input over 0.55 ns; the top alone was made again from its routed
database on the same build, and the release's remaining steps ran by hand
in the command's order.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Result
   * - ``wbm_port``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, levels, record not
       applicable)
   * - ``wbm_port``
     - release bars
     - SIGNOFF PASS, 31 passed
   * - ``cedar_wbm``
     - whole sign-off with the extra rules, ``--record``, first build
     - SIGNOFF FAIL on ``electrical`` alone (slew 0.6175 ns against
       0.5952 ns); 30 passed, drc among them
   * - ``cedar_wbm``
     - release bars, after the fix
     - SIGNOFF PASS, 32 passed
   * - ``cedar_wbm``
     - ``--only drc`` with the extra and density rules, after the fix
     - drc passed, 862 KLayout rules and the density rules, 0 markers
   * - ``wbm_port_metal_eco``
     - whole sign-off with the extra and density rules
     - first SIGNOFF FAIL on ``record`` alone (release 1.3's figures);
       then, with ``--record``, SIGNOFF PASS, 31 passed, base layers,
       logic, ports, pins, pin order and outline frozen with 0 changes

Flat timing passed 1,542 rows in func, shift and the flows' mode. The
budget table, pin orders (signal orders unchanged; the generated file
changed in the top's supply stripes and read-return placement), IR
report, one-abstract check, unit cells, spare table (all islands free) and
density table were made again, and the hand-off was made: 47 files and
its manifest, matching the manifest's SHA-256 sums.

Figures
-------

Every figure comes from runs 30: the partition from the first run's build
(commit 9a572ae, signed off at the release bars there), the top from the
same build after its ECO stages were made again at e565a6d. Release 1.3's
figures are those of runs 26.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.3
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.652 ns, top +1.222 ns, flat +0.620 ns
     - +0.424, +1.242, +0.406
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.106 ns, top +0.123 ns, flat +0.046 ns
     - +0.054, +0.106, +0.036
   * - Partition port budgets, four slots
     - every group, 50 ps inside its limit (this release's target)
     - 1,542 of 1,542 flat rows pass in func, shift and the flows' mode;
       the least margin of any group, mode, corner and slot is 136 ps
       (command inputs of ``u_port0``, hold at the fast corner)
     - 1,542 rows pass; least margin 49 ps (core scan inputs)
   * - Static IR drop per rail
     - 2.0% partition, 1.0% top, 3% summed
     - partition 0.087% (VDD) and 0.132% (VSS), top 0.110% and 0.085%,
       sums 0.198% and 0.217%
     - sums 0.219% and 0.206%
   * - Power, typical workload
     - none
     - partition 25.3 mW, top 116.9 mW with its four partitions
     - 25.1, 117.0
   * - Cells after synthesis
     - 32,000 partition, 26,000 top
     - partition 17,127, top 6,275 (the quota clamp in the logic); the
       die 74,783 after synthesis and 109,817 in the layouts
     - 17,181 and 6,453 (base layers without the clamp)
   * - Partition utilization, cells over core less memories
     - 52% +- 2
     - 53.1% after placement with the spares
     - 53.2%
   * - Spare islands
     - every register within 200 um
     - partition 27 islands, 195.3 um, top 59 islands, 139.9 um; all
       free (share of cell area 1.8% and 7.6%)
     - 178.5 and 143.4 um; top 5 cells used
   * - Density
     - the kit's global and 800 um window bounds
     - every layer of both levels inside its bounds; the closest are the
       top's Activ at 35.91% and the partition's TopMetal2 at 28.71%
       (``doc/density.rst``)
     - not checked; runs 29 read every metal and Activ under its minimum
   * - DRC and LVS
     - clean
     - clean at both levels and in the rehearsal, with the density rules,
       and with the kit's extra rules except at the release bars, which
       leave them out over 10,000 cells
     - clean, without the density rules
   * - DRC time with fill
     - none
     - top 3,743 s with the extra and density rules, 2,423 s at the
       release bars; partition 1,570 s and 549 s
     - top 2,314 s with the extra rules
   * - Line and branch coverage
     - 90%
     - partition 99.4% and 99.3%, top 99.1% and 98.9%
     - the same
   * - Mutants caught, all and control
     - 85% and 70%
     - at the release bars: partition 28 of 30 and 18 of 20, top 30 of 30
       and 18 of 20
     - the same

Least margin of each partition port group to its limit, in ps, over the
four slots, func and shift at both corners (the test controls in the
flows' mode), from the budget tables of runs 26 and runs 30
(``scripts/budget_margins.py``):

.. list-table::
   :header-rows: 1

   * - Port group
     - Release 1.3
     - Release 1.4
   * - MAC receive inputs
     - 184
     - 194
   * - Receive credit
     - 442
     - 440
   * - Transfer-ready outputs
     - 185
     - 300
   * - Transfer-ready ready
     - 62
     - 222
   * - Buffer write outputs
     - 147
     - 191
   * - Buffer write ready
     - 63
     - 164
   * - Command, page grant and register inputs
     - 100
     - 136
   * - Report ready
     - 217
     - 225
   * - Command, report, page, in-flight and register outputs
     - 133
     - 177
   * - Core scan inputs
     - 49
     - 170
   * - Receive scan input
     - 281
     - 283
   * - Core scan outputs
     - 139
     - 203
   * - Receive scan output
     - 315
     - 323
   * - Scan enable and test mode, flows' mode
     - 161
     - 224

The top's setup slack is 20.4 ps under release 1.3's, 0.4 ps beyond the
20 ps that this release allows. Its worst path is now the top's input
``bw1_ready`` to ``u_port1``'s ``bw_ready`` pin, which sign-off times
against the partition's own timing view; no further cause was read from
the reports. The slack stays 1.22 ns.


What the chip team receives
---------------------------

A new GDS of both levels, filled, with the same outlines, signal pins and
pin orders as release 1.3 (``make pin-order-check``, runs 30), new LEF,
Liberty and SPEF views, and the budget table with the changed budget rows
(the transfer-ready input's maximum of 5.0 ns, and the ready inputs'
minimum of -0.2 ns). The top's TopMetal2 supply stripes stand at a new
pitch (the integration notes, section Power), and the block must get no
chip-level fill over it (section Fill and density).

Known limits and listed misses
------------------------------

- ``make release`` has not run end to end on the release's commit: the
  first run stopped at step 1, as it is made to, and the rest was run by
  hand on the same build after the fix. The rehearsal step's missing
  ``--record`` was found the same way and is mended in a5d5c81, which
  changes only the release command.
- The top's whole sign-off with the extra rules was made on the first
  build only; on the fixed top, the release bars and a drc run with the
  extra rules passed.
- The top's setup slack is 20.4 ps under release 1.3's, 0.4 ps beyond the
  20 ps allowed; see Figures.
- The top's TopMetal2 supply stripes moved (52.71 um per net): the chip's
  connection to the top's supply pins changes.
- Neither sign-off's extraction nor the flows' counts the fill's
  capacitance.
- The top's Activ density, 35.91%, is 0.91 points over the kit's minimum.
- Sign-off holds ``scan_en`` and ``test_mode`` constant in both of its
  modes, so only the project's flat timing in the flows' mode times them,
  and there the test_mode tree is not timed as in a sign-off mode.
- The top's own north and south port buffers are not placed by their
  pins.
- The partition's own reject of a quota over 8 cannot be reached from the
  top; it is proved on the partition's pins (runs 27), for safety only.
- A register added by a metal-only change would join no scan chain.
- At the top the spares take 7.6% of the standard-cell area, because the
  reach bound sets their number there.
- Mutant 107 of the top's draw survives (undefined write data while
  ``bwP_valid`` is low). Mutant 27 is caught only by the extra bench,
  which the release bars do not count.
- The proofs of mutants 30 and 97 hide outputs that the partition does not
  read, and the proof of 98 compares the two landing contexts as a pair.
  That the RTL reads those outputs only so was checked by reading it.
- In shift mode no removal check is left to time.
- The top's grid has no Metal5 straps outside the free-list memories.

Reproducing the release
-----------------------

From a clean checkout of commit e565a6d beside the locked limits, with an
empty build folder, ``make release RUN_NAME="runs N"`` runs every step in
order. Release 1.4 itself was not made by one such run: the first run, at
9a572ae, stopped at its first step on the top's slew miss, and the release
was completed on that build after the fix, step by step (runs 30).
