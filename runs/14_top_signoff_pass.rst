Top whole sign-off on the final layout, and flat closure in both modes
=====================================================================

The top of runs 12 (write-path fix, die 2,770.56 x 2,831.64 um), built on
the partition of runs 12 and 13, went through the whole sign-off with
``make signoff-cedar_wbm SIGNOFF_FLAGS=--record`` (8 cores, 2 hours, of
which DRC took 121 minutes), started at commit fcfba43, and gave the top's
first SIGNOFF PASS. The commits made while it ran changed only the flat
timing scripts, their summary and the sign-off makefile, none of which the
run reads. Flat timing of both levels then read each level's sign-off
extraction in both modes.

Exceptions failure of runs 11
-----------------------------

Run 11 failed its exceptions check on the ten reset bounds of
``constraints/cedar_wbm_flow.sdc``, which it listed by their lines at the
start of the run (147 to 154). Its timing sessions, an hour later, found
the same ten bounds covering paths, but at other lines:

.. list-table::
   :header-rows: 1

   * - Source
     - ``core_rst_n`` bound at line
   * - The file at dc97588, the run's commit
     - 147
   * - Run 11's audit, func mode
     - 156 (the file of commit 95e2f9a)
   * - Run 11's audit, shift mode
     - 155 (an edit between the two)
   * - This run's audit, both modes
     - 157 (the file at fcfba43, unchanged since 79b6a17)

Two commits of the runs-12 work moved the reset section down while run 11
was still running, so no covered path matched a listed line. The run
records the constraint file that sign-off reads (``constraints/cedar_wbm.sdc``)
among its inputs, but not the flow constraints that it sources, so the
change did not show. Nothing in the design or the constraints was wrong.
The partition's Liberty view gives ``core_rst_n`` a setup check against
``core_clk`` and ``rx_rst_n`` one against ``rx_clk``, and this run's audit
counts the bounds' covered pins as in run 07: 10 from ``core_rst_n``, 2
from ``ring_rst_n`` and 2 from each receive reset, in both modes. The
bounds stay as they were, and the pending row was removed. A first attempt
of this run, started before the row was removed, failed only on that stale
row (``nothing fails under the pending row cedar_wbm:exceptions``) and was
stopped after 37 minutes. Sign-off inputs must not change while a run is
in progress.

Whole sign-off
--------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 7237 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cedar_wbm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 11 (layout of runs 09)
     - This run (layout of runs 12)
   * - Setup slack, slow (ns)
     - +0.875
     - +1.198
   * - Hold slack, fast (ns)
     - +0.110
     - +0.113
   * - Static IR drop, VDD / VSS
     - 0.11% / 0.09%
     - 0.116% / 0.095%, limit 1.0%
   * - Port skew, ``core_clk``, slow
     - -
     - 0.061 ns over 497 port registers, limit 0.5 ns
   * - Power, typical corner, workload run
     - 116.3 mW
     - 115.3 mW (100.6 mW in memories and partitions, 2.7 mW clock)
   * - Die area
     - 8,012,790 um2
     - 7,845,229 um2, goal 7,845,300 um2
   * - DRC, LVS, gate-level runs
     - pass, pass, 16 of 16
     - pass (862 rules), pass (296,625 instances), 16 of 16
   * - Coverage, lines and branches
     - 99.1% and 98.8%
     - 99.1% and 98.8%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (98 and 107 survive)

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Level, check
     - Start and end
     - Slack (ns)
     - What dominates
   * - Top, setup, slow
     - ``rel_valid`` to ``u_release_queue.queue_page[2]``
     - +1.198
     - 5.2 ns of north input budget from the registers' mean arrival
       (3.06 ns), then the input buffer (0.34 ns) and a NAND2 on a long
       wire (0.46 ns) ahead of 11 more stages of release decode
   * - Top, hold, fast
     - ``u_free_list.combine[25]`` to ``u_free_list.u_bank0.u_macro``
       (``A_DIN[33]``)
     - +0.113
     - the memory's hold time against a register on the same tree, with
       two hold buffers in the path
   * - Partition, setup, slow (runs 13)
     - ``alloc_gnt_page[3]`` to ``u_page_request.grant_page[3]``
     - +0.319
     - 6.7 ns of input budget, then four repeaters (1.42 ns) from the pin
       to the register
   * - Partition, hold, fast (runs 13)
     - ``u_landing.u_rx_side.store_write_data[8]`` to
       ``u_landing.u_frame_store.u_odd.u_macro`` (``A_DIN[8]``)
     - +0.046
     - the memory's hold time (0.343 ns) against clock-to-output (0.176
       ns) and two inverters (0.141 ns)

At the top, setup is limited by the north interface budget, which leaves
the top 4.3 ns for its own logic after a 3 ns clock tree. In the
partition it is limited by the distance from its pins to the registers
that their budgets reach. Hold at both levels is limited by the
memories' hold time on data pins driven straight from a register.

Flat timing
-----------

``make flat-modes`` read the partition's extraction of runs 13 (equal to
that of its second run below) and the top's of this run, with both
netlists from sign-off's own export, and generated
``runs/flat_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Rows passed
     - Rows failed
     - Worst slack (ns)
   * - func, slow
     - 252
     - 0
     - setup +0.413 (``u_port3``, slot crossing to translation)
   * - func, fast
     - 252
     - 0
     - hold +0.032 (``u_port0``, receive store to its memory)
   * - shift, slow
     - 251
     - 0
     - setup +35.519
   * - shift, fast
     - 251
     - 0
     - hold +0.032
   * - flows' mode, slow
     - 262
     - 6
     - recovery -0.304 (``test_mode`` into ``u_port0``)
   * - flows' mode, fast
     - 267
     - 1
     - ``mac0_xrdy_ready`` arrival 0.003 early

Every partition port group meets its budget in all four slots in both
modes, with the resets' bounds (recovery +4.679 ns, removal +0.290 ns in
func mode), the scan and test controls, and each partition's clock
insertion within 0.165 ns of the top's registers. In shift mode the
synchronizers are bypassed, so the only asynchronous checks are the 20
synchronizer stages' recovery from the reset ports, whose hold the
constraints cut; that row is reported and not counted. Flat hold inside a
partition is 0.014 ns worse than in the partition's own run (0.032 against
0.046 ns).

Sign-off holds ``scan_en`` and ``test_mode`` constant in both of its
modes, so a third mode, with the flows' constraints, was added to time
them across the levels (commit fc32b57). It fails 7 of its 536 counted
rows (529 pass):

.. code-block:: text

   FAIL scan_en... in setup slack u_port0 -0.304 ns
   FAIL scan_en... in arrival max u_port0 4.634 ns (budget 4.286, pin from 4.625)
   FAIL scan_en... in setup slack u_port2 -0.103 ns
   FAIL design recovery slack all -0.304 ns (recovery, test_mode to
        u_port0/u_landing.u_rx_side.closed_drop_gray[12]$_DFFE_PP0P_/RESET_B)
   FAIL mac_xrdy_ready in arrival min u_port0 -0.003 ns (pin up to 0.002)

The worst path leaves ``test_mode`` at 5.214 ns (1.905 ns of input delay
counted from the top registers' mean arrival of 3.309 ns), crosses the
spine through 22 buffers in 2.85 ns, and reaches the receive-clock reset
pins of ``u_port0`` at 9.470 ns, against the flows' bound of one receive
period (9.412 ns less 0.246 ns of recovery). That bound ignores clock
latency, so it counts the input's reference latency but not the
partition's receive-clock insertion, which its timing view folds in at
the top; the top's own flow therefore passed the same path. The arrival
of 4.634 ns at ``u_port0`` still misses the test controls' budget of 45%
of the period. The ``u_port2`` row (-0.103 ns) is ``scan_en`` into the
scan enables of the partition's receive-clock registers
(``no_credit_count[6]``), under the same bound. The transfer-ready row fails only under the 0.05 ns of early
margin that the flows' constraints add to the top's input; func mode
passes it. A fix moves the test controls' budget and bound in both
levels' constraints (or feeds the controls nearer the north) and rebuilds
and signs off both levels, so it was left to a later run. The rows are
listed in ``signoff/pending``.

Clean rebuild
-------------

``make signoff-build`` into an empty build folder first placed the top on
the partition's placed abstract, because one make read the top's makefile
before the partition's views existed. With the top in a make of its own
(commit 03aede2), the rebuild gave both levels' DEF, netlist, SPEF, timing
views and GDS (dates aside) identical to the layouts signed here, at 8
threads. The whole ``make signoff`` (rebuild, both sign-offs and the
scripts in one run) was not run.

Partition under the current limits
----------------------------------

The partition's whole sign-off ran again after the top's, on the same
layout and with the die-area goal now locked (``make signoff-wbm_port
SIGNOFF_FLAGS=--record``, 8 cores, 68 minutes, at commit 7c5ce90). It gave
SIGNOFF PASS with 29 checks and goals 3 of 3 (die area 1,482,009 um2
against 1,482,100), and every recorded figure equal to runs 13: setup
+0.319 ns, hold +0.046 ns, IR 0.091%, 25.0 mW, mutants 28 of 30 and 18 of
20. Its rows in ``runs/signoff.csv`` were written again unchanged.

Project scripts
---------------

``make signoff-scripts`` on the signed layouts, at commit a926a09, passed
all six of its steps: flat timing in both modes (1,006 rows), the flat
summary's bad case (a table cut before its count fails), scan shift
through every chain (7 checks in the partition, 15 at the top), the
four-state reset check (210) and the minimum metal area of the top's
final GDS (5 layers).
