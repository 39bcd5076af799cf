Partition whole sign-off on the final layout
============================================

The partition of runs 12 (write-path fix, 2420.16 x 612.36 um) went
through the whole sign-off with ``make signoff-wbm_port
SIGNOFF_FLAGS=--record`` (8 cores, 77 minutes) at commit 4f783f4, whose
pending file no longer held the partition's record row.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4582 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wbm_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 10
     - This run
   * - Setup slack, slow (ns)
     - +0.487
     - +0.319
   * - Hold slack, fast (ns)
     - +0.066
     - +0.046
   * - Static IR drop, worst rail
     - 0.106%
     - 0.091% (1.09 mV), limit 2.0%
   * - Power
     - 25.2 mW
     - 25.0 mW (5.2 mW clock)
   * - Cells, synthesis
     - 18,877
     - 17,181
   * - Coverage, lines and branches
     - 99.4% and 99.1%
     - 99.4% and 99.1%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

This is the partition's first SIGNOFF PASS, and its figures are the
partition's rows of ``runs/signoff.csv``. The survivors of the mutant draw
are those of runs 10 (27, 30, 97 and 111), listed in the README. The top
has not yet been run on this partition.
