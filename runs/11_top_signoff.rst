Top whole sign-off on the layout of runs 09
===========================================

The top of runs 09 (scan chains from the south, partitions' clock pins
buffered to the top's mean, hold ECO on the routed database), built on the
partition of runs 10, went through the whole sign-off with ``make
signoff-cedar_wbm SIGNOFF_FLAGS=--record`` (8 cores, 2 hours, of which its latch-up rule deck alone took 100 minutes) at commit
dc97588. That commit cleared the pending rows that the rebuilt top no
longer needed.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  exceptions   2 of 3 items passed
           fail paths: 10 of 32 exceptions match no path in any mode: set_max_delay at constraints/cedar_wbm_flow.sdc:147, set_false_path at constraints/cedar_wbm_flow.sdc:148, ...
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 7216 s
   OPEN  levels       0 of 1 items passed
           fail wbm_port: build/signoff/wbm_port/report.json says FAIL, but changed since: rtl/wbm_write_path.sv
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cedar_wbm (not signed off): 28 passed; failed: exceptions; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (first top layout)
     - This run
   * - Setup slack, slow (ns)
     - +1.407
     - +0.875
   * - Hold slack, fast (ns)
     - +0.058
     - +0.110
   * - Static IR drop, VDD / VSS
     - 0.12% / 0.09%
     - 0.11% / 0.09%, limit 1.0%
   * - LVS
     - pass
     - pass (partitions as black boxes, passed in their own run)
   * - Gate-level runs
     - 0 of 16
     - 16 of 16, from random and all-ones starts
   * - DRC
     - M3.d 4, M4.d 1 (extra rules)
     - pass, partitions as black boxes
   * - Power
     - 120 mW
     - 116.3 mW (101.4 mW in memories and partitions)
   * - Cells at both levels
     - -
     - 77,243 (6,453 at the top)

The setup slack is lower than in run 07 because the partitions' clock
pins now have a buffer each, which moves the partitions' registers onto
the top's mean, and because the scan chains now return through the top.

The exceptions check names the reset bounds of the top's constraints
(``set_max_delay -ignore_clock_latency`` from each reset port, with hold
cut). The same bounds passed in run 07, and the timing reports of this run
show recovery paths from ``core_rst_n``; the cause was not found in this
run, and the item is listed in ``signoff/pending``.

The DRC check passed with the partitions as black boxes (each passed in
its own run). Its extra-rule deck still wrote two Metal4 area markers
(M4.d), at wire ends inside ``u_port0`` and ``u_port1`` beside their pins.
The GDS that the check prepares leaves out the partitions' via cells at
those ends (their Metal4 enclosures and cuts), which the top's final GDS
has. With them the merged Metal4 is 0.149 um2. A first version of the
project's own area check, merged over the whole hierarchy of this run's
final GDS, found no Metal3 or Metal4 shape under 0.144 um2 and no Metal1
shape under 0.09 um2; Metal2 and Metal5 were not measured on this layout.
``make min-area`` was written from it and runs on the layouts of runs 12.
Run on the GDS that this sign-off run prepared for its DRC, it finds the
same two shapes:

.. code-block:: text

   FAIL Metal4: 2 of 28050 polygons under 0.144 um2
     0.1040 um2 at (2457.980, 2145.405) to (2458.180, 2145.925)
     0.1359 um2 at (40.695, 1739.075) to (40.905, 1739.740)

The levels item is open because the partition's run of runs 10 was not a
SIGNOFF PASS, and because its RTL changed after it (runs 12). The run
recorded its figures in ``runs/signoff.csv``, the first row of the top.

Flat timing on sign-off's extraction of this layout and of runs 10 (both
levels' SPEF of these runs) passed 492 rows and failed 4: ``mac_xrdy_ready``
arrived 0.006 to 0.023 ns ahead of the partition's mean at the fast
corner, against a minimum of 0 (runs 12 fixes it in the flow).
