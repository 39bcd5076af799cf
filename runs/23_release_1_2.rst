Runs 23: release 1.2, with spare cells and the metal-only rehearsal
===================================================================

Release 1.2 was built and signed off from a clean clone of commit
a8544d3, placed beside the project folder so that the lock check could
read the locked limits, with an empty build folder. The steps were:

1. ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, which rebuilt
   both levels from the RTL, signed each off with the kit's extra DRC rules,
   wrote the moved figures to ``runs/signoff.csv`` and ran the project's
   scripts;
2. ``make signoff-wbm_port signoff-cedar_wbm SIGNOFF_CORES=12
   SIGNOFF_FLAGS=--release`` on the same build;
3. ``make signoff-metal-eco SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``,
   which made the rehearsal's change on the routed partition and signed it
   off as a whole run.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - 1
     - 00:47
     - 3,582 s (rebuild 2.5 min, partition about 23 min, top about 32
       min, scripts under 2 min)
     - ``signoff: every level and script passed``
   * - 2
     - 01:47
     - 973 s
     - both levels SIGNOFF PASS at the release bars
   * - 3
     - 02:03
     - 1,124 s
     - the change made in 10 s, then SIGNOFF PASS for ``wbm_port_metal_eco``

The times are the machine's clock on 22 December; step 1's split is read
from file times and the log, so it is approximate.

First attempt
-------------

A first clone, of commit e1c997d, gave both levels SIGNOFF PASS in step 1
but three of the project's scripts failed, so the sign-off inputs were
mended and the whole sequence ran again from a new clone.

.. list-table::
   :header-rows: 1

   * - Failed
     - Cause
     - Fix
   * - ``scan-shift-wbm_port``, ``scan-shift-cedar_wbm``: "the chains hold
       3586 flops, the netlist has 3634" and the like in every domain
     - the check counted every flop behind each clock, the spare flops
       included, which join no chain
     - a8544d3 counts spare flops apart by their prefix
   * - ``flat-modes``: ``mac_xrdy_ready`` arrival at the fast corner in the
       flows' mode, -0.007, -0.004 and -0.000 ns at ``u_port0`` to
       ``u_port2`` against a minimum of 0
     - with the spares placed, the top's repair gave the four
       transfer-ready input buffers ``sg13g2_buf_2`` instead of
       ``sg13g2_buf_1``: 0.094 ns against 0.146 ns at ``u_port0``, so
       every slot's input came 0.05 ns earlier. The feed stage moved only
       ``u_port0``'s buffer
     - 24f8d0e moves all four buffers and fixes their cell as
       ``sg13g2_buf_2``, at 300 um for ``u_port0`` and 200 um for the
       others, chosen from flat timing on sign-off's extraction (table
       below)

.. list-table:: Transfer-ready input in the flows' mode, worst of the four slots
   :header-rows: 1

   * - Feed stage
     - Minimum at fast (ns)
     - Maximum at slow against 4.7 ns
   * - ``buf_2`` as repaired, no move
     - -0.007
     - 4.531
   * - ``buf_1``, 100 um
     - +0.050
     - 4.833 (fails)
   * - ``buf_2``, 200 um
     - +0.006
     - 4.622
   * - ``buf_2``, 300 um
     - +0.012
     - 4.715 (fails at ``u_port1``)
   * - ``buf_2``, 300 um for ``u_port0``, 200 um for the others (kept)
     - +0.012
     - 4.622

Sign-off
--------

``build/build_commit.txt`` named a8544d3 with a clean tree. The layouts
are new at both levels. The partition keeps the outline, pins and pin
order of release 1.1: the pin-order check against the committed pin
orders passed, and only the two read-return stages' mean positions in the
top's table moved, by up to 4 um. The one-abstract check passed all 29 rows.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record:
   SIGNOFF PASS wbm_port: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS cedar_wbm: 31 passed; not applicable: frozen, rebuilt, record
   signoff-scripts: all passed
   signoff: every level and script passed

   release bars:
   SIGNOFF PASS wbm_port: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cedar_wbm: 32 passed; not applicable: frozen, rebuilt
   PASS  faults       1 of 1 items passed
   PASS  record       18 of 18 items passed, 0 s

Both release reports say ``"release": true``, and the lock check passed at
both levels. No check needed an entry for the spare cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wbm_port``
     - ``cedar_wbm``
     - release 1.1
   * - setup slack, slow (ns)
     - +0.424
     - +1.242
     - +0.319, +1.194
   * - hold slack, fast (ns)
     - +0.054
     - +0.106
     - +0.046, +0.113
   * - power (mW)
     - 25.1
     - 117.1
     - 25.0, 115.3
   * - IR drop, worst rail
     - 0.126%
     - 0.094%
     - 0.091%, 0.116%
   * - cell area (um2)
     - 453,791
     - 244,906
     - 446,361, 217,545
   * - port-register skew, slow (ps)
     - 69
     - 58
     - -
   * - line and branch coverage
     - 99.4%, 99.3%
     - 99.1%, 98.9%
     - the same
   * - mutants, ``make signoff``
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - the same
   * - mutants, release bars
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - the same

The partition's worst IR point moved to the west edge's input diodes
(``input_diode_129`` at 12.24, 385.56 um), beside island ``spare_05``,
whose two flops are clocked. The drop is 1.5 mV.

Project scripts and hand-off
----------------------------

.. code-block:: text

   all: 1542 passed, 0 failed, 0 tables unread
   PASS ring_clk: the chains hold 229 flops, as many as the netlist
   spare table: wbm_port: 27 islands, 513 cells, 8181 um2, farthest register 178.5 um
   spare table: cedar_wbm: 59 islands, 1121 cells, 17877 um2, farthest register 143.4 um
   metal-eco-bad: both bad edits refused
   ir-report: 6 passed, 0 failed
   one-abstract: 29 passed, 0 failed
   handoff: runs 23, 48 files in build/handoff

Flat timing in the func mode gives setup +0.406 ns (release 1.1: +0.413)
and hold +0.036 ns (+0.032). The worst skew across partition ports is 178
ps (``rsp_ready`` of ``u_port0``), against 226 ps. The IR report sums
0.219% on VDD and 0.206% on VSS. The budget table, pin orders, flat
summary and spare table were written again from this build and
committed. The hand-off was made after flat timing had run again on the
release runs' extraction, which gave the same summary.

Rehearsal
---------

Step 3 ran the stage on the routed partition of this build, as in runs 22,
and signed the result off as a whole run with the kit's extra DRC rules:

.. code-block:: text

   [INFO FLW-0983] Rerouting 4 nets: _05080_ eco_rehearsal_a eco_rehearsal_b spare_20_tielo2
   [INFO FLW-0985] Metal-only change done: 2 spares used, 4 nets rerouted, no cell added, removed or moved.
   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
           pass logic: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   SIGNOFF PASS wbm_port_metal_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 4
   * - setup slack, slow (ns)
     - +0.424, as the base partition
   * - hold slack, fast (ns)
     - +0.054, as the base partition
   * - power (mW)
     - 25.1
   * - DRC, LVS, equivalence with the synthesized netlist and the RTL
     - clean, clean, 4,153 of 4,153 registers proved

Commit 66c88cd, after the release, made the stage write the changed level's
timing views and abstract too. Run again on the routed partition of the
working build (the same layout), it gave a DEF and netlist byte-identical
to the ones signed off here, the same LEF abstract as the base partition
and the same mean clock insertion (0.634 ns on ``core_clk`` at the fast
corner).

The run wrote the rehearsal's figures to ``runs/signoff.csv`` under
``wbm_port_metal_eco``, as a record of its own. The rehearsal's layout is
not the release's, and the top takes the base partition.

Not checked
-----------

No functional metal-only change was made, and the stage was not run on
the top. Metal density was not checked.

