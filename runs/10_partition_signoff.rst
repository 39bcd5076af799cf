Partition whole sign-off on its current layout
==============================================

The partition was rebuilt from synthesis at commit fa02dc4 (receive inputs
counted from the ``rx_clk`` pin, output ports on their own nets) and run
through the whole sign-off with ``make signoff-wbm_port`` (8 cores, 74
minutes) at commit 359c85c, whose testbench asserts every reset after
power-up. The layout is the one that the flat timing of runs 09 used.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      16 of 17 items passed
           fail pending/*: nothing fails under the pending row wbm_port:gatesim: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4412 s
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL wbm_port (not signed off): 28 passed; failed: gatesim; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (first layout)
     - This run
   * - Setup slack, slow (ns)
     - +0.597
     - +0.487
   * - Hold slack, fast (ns)
     - +0.064
     - +0.066
   * - Port skew (ns)
     - 0.873 (``rx_clk``, failed)
     - 0.057
   * - Static IR drop, worst rail
     - 0.13%
     - 0.106% (1.27 mV), limit 2.0%
   * - Power
     - 26.3 mW
     - 25.2 mW (5.2 mW clock)
   * - DRC violations
     - 0
     - 0
   * - Cells, synthesis / placed
     - 17,320 / -
     - 18,877 / 25,706 with fill and diodes

Every gate-level run passed from three random starts and from all ones on
the synthesized and the final netlist, after the testbench fix of commit
359c85c. The only failure is the pending row for gatesim, which still
described the first layout and had to be removed, and the record check is
open until a whole run writes the partition's row with ``--record``.

The mutants check passed its bars, and four mutants of this draw survived:
27 (a high bit of a burst's start offset stuck at 0), 30 (bit 10 of a
frame length stuck at 0 in translation), 97 (the receive side's word_next
stuck at 1 in the header store) and 111 (the write path's restart pointer
after a flush). They are listed in the README until tests catch them.
