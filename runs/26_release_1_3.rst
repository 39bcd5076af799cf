Runs 26: release 1.3, the quota change on the top's spare metal
===============================================================

Release 1.3 was built and signed off from a clean clone of commit
5aa286e, placed beside the project folder so that the lock check could
read the locked limits, with an empty build folder. The steps were:

1. ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, which built
   the partition, the base top from release 1.2's RTL and the changed top,
   signed both levels off with the kit's extra DRC rules and ran the
   project's scripts;
2. ``make signoff-wbm_port signoff-cedar_wbm SIGNOFF_CORES=12
   SIGNOFF_FLAGS=--release`` on the same build;
3. ``make signoff-metal-eco SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, the
   partition's rehearsal and its whole sign-off;
4. ``make budget-table pin-order-check ir-report one-abstract unit-cells``
   and ``make handoff RUN_NAME="runs 26"``.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - 1
     - 03:30
     - 3,960 s (the top's DRC with the extra rules alone 2,314 s)
     - ``signoff: every level and script passed``
   * - 2
     - 04:36
     - 1,027 s
     - both levels SIGNOFF PASS at the release bars
   * - 3
     - 04:53
     - 1,155 s
     - SIGNOFF PASS for ``wbm_port_metal_eco``
   * - 4
     - 05:12
     - about 3 min
     - every table and check passed once repeated, see below

The times are the machine's clock on 22 December.

Base layers
-----------

``build/build_commit.txt`` named 5aa286e with a clean tree. The base top's
synthesis equals release 1.2's, and ``make base-check`` found the base top
and the whole partition equal to release 1.2's build of runs 23:

.. code-block:: text

   same cedar_wbm/6_final.def (build/flow/cedar_wbm/base_final/6_final.def)
   same cedar_wbm/6_final.v (build/flow/cedar_wbm/base_final/6_final.v)
   same cedar_wbm/6_final.gds (build/flow/cedar_wbm/base_final/6_final.gds)
   same cedar_wbm/6_final.spef (build/flow/cedar_wbm/base_final/6_final.spef)
   same wbm_port/6_final.def (build/flow/wbm_port/final/6_final.def)
   same wbm_port/6_final.v (build/flow/wbm_port/final/6_final.v)
   same wbm_port/6_final.gds (build/flow/wbm_port/final/6_final.gds)
   same wbm_port/6_final.spef (build/flow/wbm_port/final/6_final.spef)
   same wbm_port_views/wbm_port.lef (build/flow/wbm_port/views/wbm_port.lef)
   same wbm_port_views/wbm_port_slow.lib (build/flow/wbm_port/views/wbm_port_slow.lib)
   ...
   layout digest: PASS 15 files as released

Each GDS is compared with the dates of its library and structure records
set to zero, since the GDS writer stamps them. Every other byte is equal.
The changed top's DEF equals that of runs 25.

The change
----------

The metal-only stage made the change as in runs 25, and the changed
top's sign-off kept every item of its ``[frozen]`` table:

.. code-block:: text

   [INFO FLW-0981] Edit flow/cedar_wbm/quota_clamp.edit: 5 spare cells, 5 new nets, 19 pin changes.
   [INFO FLW-0983] Rerouting 12 nets: eco_quota0 eco_quota0_n eco_quota1 eco_quota1_n eco_quota2 net1845 net1846 net1847 net1848 spare_49_tiehi0 spare_49_tielo1 spare_49_tielo2
   [INFO FLW-0985] Metal-only change done: 5 spares used, 12 nets rerouted, no cell added, removed or moved.
   metal-eco timing: slow max worst slack 2.058 over 8 paths through 5 spare outputs
   metal-eco timing: fast min worst slack 0.222 over 8 paths through 5 spare outputs
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

with ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 12. ``make mask-diff`` found
Metal2 to Metal5 and Via1 to Via4 changed and every other layer as in the
base. The scan-shift check at the top passed every chain with the same
lengths as in runs 23 (15,740 flops on ``core_clk``, 567 on each receive
clock, 229 on ``ring_clk``, and the spare flops counted apart, 290 of them on
``core_clk``), so the change added no
register and left the chains as they were.

The changed RTL synthesizes to 6,275 cells (5,899 logic cells), 178 fewer
than the base synthesis of 6,453 from which the layout is built. That
netlist serves only the equivalence check, against which the changed
layout passed; synthesis lays out its logic anew after any change.

Sign-off
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   SIGNOFF PASS wbm_port: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS cedar_wbm: 32 passed; not applicable: rebuilt, record
   signoff-scripts: all passed
   signoff: every level and script passed

   release bars:
   SIGNOFF PASS wbm_port: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       5 of 5 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cedar_wbm: 33 passed; not applicable: rebuilt

   rehearsal:
   SIGNOFF PASS wbm_port_metal_eco: 31 passed; not applicable: rebuilt, levels, record

Both release reports say ``"release": true``, and the lock check passed at
both levels. The top's ``frozen`` check is now applicable, which makes its
count one higher than in runs 23. At the release bars the top's mutants
were 30 of 30 (all) and 18 of 20 (control, 98 and 107 surviving) and the
partition's 28 of 30 and 18 of 20, with line and branch coverage of
99.1% and 98.9% at the top and 99.4% and 99.3% in the partition, as in
runs 23. The rehearsal rerouted 4 nets and changed no cell, with the base
partition's slack.

``--record`` rewrote four figures of ``runs/signoff.csv``: the power of
each configuration (by under 0.1 mW, since the bench's activity now
includes the quota run), the top's wire length (+0.02%), and the top's
``synth_cells``, 6,275, which sign-off reads from ``files.synth``, now the
changed RTL's synthesis.

Setup and hold
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - partition setup, hold (ns)
     - +0.424, +0.054
     - +0.424, +0.054
   * - top setup, hold (ns)
     - +1.242, +0.106
     - +1.242, +0.106
   * - flat setup, hold in func (ns)
     - +0.406, +0.036
     - +0.406, +0.036
   * - transfer-ready minimum in the flows' mode, fast (ns)
     - +0.012 to +0.022
     - +0.012 to +0.022
   * - top power (mW)
     - 117.0
     - 117.1

No figure lost time. The flat tables of all three modes equal release
1.2's except for two rows, both in the top's north: the ``cmd_*`` arrival
at ``u_port1`` fell by 1 ps and the ``ring_clk`` insertion grew by 1 ps,
as the rerouted quota nets moved the wires beside them. The partition's
figures are those of its unchanged layout. Its power, 25.07 mW against
25.08 mW, moved because the bench's activity now includes the quota run.

Project scripts and hand-off
----------------------------

.. code-block:: text

   all: 1542 passed, 0 failed, 0 tables unread
   PASS core_clk: the chains hold 15740 flops, as many as the netlist
   PASS ring_clk: the chains hold 229 flops, as many as the netlist
   spare table: cedar_wbm: 59 islands, 1121 cells, 17877 um2, farthest register 143.4 um
   spare table: cedar_wbm: 1 island and 5 cells used by quota_clamp.edit, 58 islands and 1,116 cells free
   spare-change-bad: the edit for the wrong island failed, as it must
   layout digest: PASS 15 files as released
   base-check-bad: the changed top differs from release 1.2's, as it must
   mask diff: 8 of 40 layers differ: Metal2 10/0 Via1 19/0 Via2 29/0 Metal3 30/0 Via3 49/0 Metal4 50/0 Via4 66/0 Metal5 67/0
   mask-diff-bad: the base top compared with itself failed, as it must
   pin-order-check: PASS doc/pin_order.rst matches the layouts
   ir-report: 6 passed, 0 failed
   one-abstract: 29 passed, 0 failed
   handoff: runs 26, 48 files in build/handoff

Step 4 failed at first in two places, both in the sequence rather than the
design. ``make budget-table`` was called without a run name, and ``make
handoff`` refused the flat tables, which were older than the extraction
that the release runs of step 2 had written again. Flat timing was run
again on that extraction (the same 1,542 rows, the same summary), and the
tables and the hand-off were then made with ``RUN_NAME="runs 26"``.

``make unit-cells`` failed on both layouts: "wbm_port final: 432 cells
fall in no unit, such as spare_00_a21oi". It had not been run since the
spares were placed in runs 22, and runs 23 did not call it. The script now
counts spare cells as a group of their own and takes the top's synthesis
column from the base synthesis from which the layout is built; run again
on this build it wrote ``doc/unit_cells.rst`` (synthesis 17,181 and 6,453
cells, layout 23,951 and 14,277, 110,081 on the die).

The IR report sums 0.219% on VDD and 0.206% on VSS, as in runs 23. The
budget table changed in two rows, the ``cmd_*`` arrival at ``u_port1`` (1
ps earlier) and the ``ring_clk`` insertion (1 ps later). The budget table,
flat summary, spare table, unit-cell table and ``runs/signoff.csv`` were
written again from this build and committed, as were the pictures of the
routed top, its spares and the change.
