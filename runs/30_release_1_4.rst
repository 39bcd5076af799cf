Runs 30: release 1.4, filled base layers of both levels
=======================================================

Release 1.4 rebuilds both levels from the RTL as it stands, with the port
budgets of runs 28, metal and Activ fill, and the kit's density rules in
every sign-off configuration. This record gives the fill's development
runs, the first ``make release`` (which stopped, as it is made to, at its
first failing step), the fix, and the steps that completed the release on
the same build.

Fill development (commits 37c34a9 and 9a572ae, working tree)
------------------------------------------------------------

On the layouts of ``make signoff-build`` in the working tree:

- The flow's density fill with the platform's shapes changed to 4 x 4 and
  2 x 2 um, 1.6 um apart, added 7.7 to 23.8 points to the partition's
  metals, which left Metal2 at 31.1% and Metal3 at 34.7%, under the kit's
  35%. Shapes of 5, 3, 2 and 1 um, 1.0 um apart and 0.45 um from metal,
  added 13.4 to 36.0 points; that is the committed rule.
- The partition with that fill and Activ squares of 4 um passed
  ``signoff run signoff/wbm_port.toml --only drc,lvs`` with the density
  and extra rules: lvs in 287 s, drc (3 items) in 1,409 s.
- The kit's density deck on the top with 4 um Activ squares read Activ
  35.16%, 0.16 points over the minimum, and no local-window marker. Activ
  squares became 4.5 um on the same 5 um pitch.
- A probe of the top's GDS found no TopMetal2, TopMetal1 or Activ fill
  closer to drawn shapes of its layer than the kit's 3.0, 3.0 and 0.42 um.
- Sign-off's extraction (OpenRCX with the platform's rules, as sign-off
  runs it in OpenROAD) on the partition's DEF with its 186,555 fill shapes
  and on a copy with the FILLS section removed gave the same total
  capacitance on every one of 23,936 nets: the fill is not in any timing,
  power or IR figure.
- The metal-only stage on the filled partition removed its 186,555 fill
  shapes, rerouted 4 nets and filled again with 186,483 (72 fewer where the
  new wires run); the timing through the used spares was +5.389 ns setup
  and +0.461 ns hold.

First release run (commit 9a572ae)
----------------------------------

From a clean clone of 9a572ae beside the locked limits into an empty build
folder, ``make release RUN_NAME="runs 30"`` started at 16:30 and stopped
at 18:10 at step 1 (``signoff``, exit 2 after 6,004 s), naming it:

- ``make signoff-build`` built both levels in about 12 minutes.
- ``wbm_port``: SIGNOFF PASS, 30 checks passed, with the density and extra
  rules (drc 1,570 s, the longest check). Setup +0.652 ns, hold +0.106 ns,
  17,127 cells after synthesis, 25.3 mW, IR drop 0.1315%.
- ``cedar_wbm``: SIGNOFF FAIL, 30 passed, failed ``electrical``: slew at
  ``u_free_list.u_bank0.u_macro/A_DIN[54]`` 0.6175 ns at the slow corner
  in func and shift, against the memory's 0.5952 ns. drc passed in 3,618
  s with the density and extra rules (0 markers counted; the partition is
  a black box passed in its own run). Setup +1.222 ns, hold +0.123 ns.
- Every project script passed on that build (flat timing 504, 502 and 536
  rows, scan shift, four-state check, spare table and its bad cases, the
  refused edits, the rehearsal's change and the mask list; the rehearsal
  changed Metal2 to Metal5, Via1 to Via4 and the fill of Metal2 to Metal5,
  and left Activ and its fill as they were).

The pin's driver was a buf_1 that the hold repair had added, 370 um from
the memory. The flow's extraction read 0.5945 ns on the final database and
0.554 ns after the hold repair, sign-off's 0.6175 ns. Commit e565a6d adds
a stage after the hold repair that sizes up the driver of every memory
input over 0.55 ns at the slow corner on the extracted wires; on this
build it changed that one buf_1 to a buf_2 and rerouted 4 nets, and
``signoff run signoff/cedar_wbm.toml --only electrical`` then passed on the
working tree's build (19 of 19 items).

Completing the release on the same build (commit e565a6d)
---------------------------------------------------------

The clone was moved to e565a6d, whose only change to the sign-off inputs
is the top's ECO stage, and the top alone was made again from its routed
database (``make eco-cedar_wbm gds-cedar_wbm views-cedar_wbm``); the
partition, its views and the top's placement and routing up to the ECO
are those of the first run. A full ``make release`` on e565a6d did not fit
the time left, so the remaining steps ran by hand, in the release's order,
with ``RUN_NAME="runs 30"``. ``build/build_commit.txt`` still names
9a572ae, the commit that built the layouts.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Started
     - Took
     - Result
   * - top rebuilt
     - ``make eco-cedar_wbm gds-cedar_wbm views-cedar_wbm``
     - 18:30
     - about 5 min
     - the slew stage sized ``rebuffer4865`` from buf_1 to buf_2 and
       rerouted 4 nets; the hold stage as in the first run
   * - release bars, top
     - ``make signoff-cedar_wbm SIGNOFF_FLAGS=--release``
     - 18:37
     - 43 min
     - SIGNOFF PASS, 32 passed (drc with density 2,423 s)
   * - extra rules, top
     - ``signoff run signoff/cedar_wbm.toml --only drc`` (own folder,
       beside the release bars)
     - 18:36
     - 3,743 s
     - drc passed: 862 KLayout rules and the density rules, 0 markers
   * - release bars, partition
     - ``make signoff-wbm_port SIGNOFF_FLAGS=--release``
     - 19:20
     - 583 s
     - SIGNOFF PASS, 31 passed (drc 549 s)
   * - rehearsal
     - ``make signoff-metal-eco``
     - 19:29
     - 1,700 s
     - SIGNOFF FAIL on ``record`` alone (31 passed): setup +0.652 ns
       against release 1.3's recorded +0.424 ns, outside its window of
       0.19 ns. The release's rehearsal step recorded nothing; commit
       a5d5c81 makes it record
   * - rehearsal, recorded
     - ``make signoff-metal-eco SIGNOFF_FLAGS=--record``
     - 20:01
     - about 23 min
     - SIGNOFF PASS, 31 passed, its figures recorded (setup +0.652 ns, hold +0.106 ns); base layers, logic, ports, pins, pin order and outline frozen with 0 changes; 2 spares used, 4 nets rerouted, 0 cells added, removed or moved; paths through the spares +5.389 ns setup and +0.461 ns hold
   * - flat timing
     - ``make flat-modes``
     - 20:00
     - 46 s
     - 1,542 rows passed in func, shift and the flows' mode
   * - tables
     - ``make budget-table pin-order-check ir-report one-abstract
       unit-cells spare-table density-table``
     - 20:01, again at 20:06
     - 770 s, most of it the density deck on the top
     - the first try failed at ``pin-order-check``: the committed
       ``doc/pin_order.rst`` still gave release 1.3's TopMetal2 stripes
       (50.4 um) and read-return placement. The signal pins and their
       orders were unchanged. The generated file was committed and the
       step passed
   * - hand-off
     - ``make handoff RUN_NAME="runs 30"``
     - 20:23
     - 21 s
     - 48 files in ``build/handoff`` matching the manifest and its SHA-256 sums

The times are the machine's clock on 22 December. The rehearsal and the
tables ran side by side, as did the top's two drc runs; no two whole
sign-off runs overlapped except the top's release bars with its
``--only drc`` run.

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

Density of each layer, global, in percent (the kit's density deck in the
tables step; the same figures as sign-off's drc runs read):

.. list-table::
   :header-rows: 1

   * - Layer
     - Bounds
     - ``wbm_port`` unfilled (runs 29)
     - ``wbm_port``
     - ``cedar_wbm`` unfilled (runs 29)
     - ``cedar_wbm``
   * - Activ
     - 35 to 55
     - 32.00
     - 38.00
     - 29.57
     - 35.91
   * - GatPoly
     - 15 or more
     - 15.54
     - 15.54
     - 15.93
     - 15.94
   * - Metal1
     - 35 to 60
     - 29.78
     - 43.30
     - 26.80
     - 43.02
   * - Metal2
     - 35 to 60
     - 21.95
     - 37.30
     - 19.51
     - 38.04
   * - Metal3
     - 35 to 60
     - 26.68
     - 39.26
     - 22.83
     - 40.18
   * - Metal4
     - 35 to 60
     - 24.24
     - 44.36
     - 22.69
     - 42.95
   * - Metal5
     - 35 to 60
     - 13.49
     - 49.13
     - 11.83
     - 48.73
   * - TopMetal1
     - 25 to 70
     - 5.61
     - 34.61
     - 6.73
     - 33.24
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 28.71
     - 23.35
     - 47.16

No density marker was reported at either level, the 800 um windows
included. The fill: partition 186,555 database shapes (Metal1 to
TopMetal1), 4,389 Activ and 4,440 TopMetal2 shapes in the GDS; top
316,063 database shapes (Metal1 to TopMetal2, 59,956 removed over
memories and within 5 um of the partitions) and 7,037 Activ shapes.

