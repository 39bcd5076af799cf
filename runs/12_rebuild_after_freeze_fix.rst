Both levels rebuilt after the write-path fix
============================================

A phase added to the reset_rx run (commit 37e3d91) resets the receive
side in a landing that ``bw_ready`` does not hold back. It failed on every
port of the frozen RTL:

.. code-block:: text

   MISMATCH 198561.1 ns: port 0 flush beat addr 0a08032 data 0000000000000000, expected 0a08031 and 0

The write path's output register loaded the aligner's next address
whenever it went idle, so a flush that followed an accepted beat sent its
terminating beat with the next beat's address. Commit cc67f42 changes the
address only with a beat, and all eight runs pass.

Synthesis of the fixed RTL gave 17,181 cells (16,245 logic cells, 4,153
flops) against 18,877, with no other change to the partition, and the
placed cells fell from 428,091 to 413,064 um2. The partition of 627.48 um
then stood at 49.9% utilization and failed the floorplan rule, so it
returned to its first outline of 612.36 um and the die to 2,831.64 um
(commit 79b6a17).

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization (plan's definition)
     - Rule check
   * - 2420.16 x 627.48 um
     - 49.9%
     - fail
   * - 2420.16 x 612.36 um
     - 52.1%
     - pass

Flat timing on sign-off's extraction of the layouts of runs 10 and 11 put
``mac_xrdy_ready`` 0.006 to 0.023 ns ahead of the partition's mean at the
fast corner, against a minimum of 0 (492 passed, 4 failed), while every
other row passed. The flow now times those inputs early so that its hold
repair covers them.
At 0.1 ns the hold buffers took the maximum to 4.745 to 4.755 ns against
4.7, and at 0.05 ns both ends pass.

Both levels were rebuilt with ``make`` at the default 8 threads in a build
folder of their own, from the committed files of commit 79b6a17:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition structure, equiv, slack, clocks, constrained, sdc
       (sign-off, ``--only``)
     - all pass; setup +0.319 ns, hold +0.046 ns
   * - Top hold ECO
     - 223 hold buffers, 250 resized, 447 nets rerouted; fast hold
       +0.017 to +0.118 ns
   * - Flat timing, func, flows' extraction
     - 496 passed, 0 failed; setup +0.489 / +2.777 ns, hold +0.101 /
       +0.062 ns (slow / fast)
   * - ``core_clk`` offset of the partitions from the top
     - -0.041 to +0.044 ns
   * - ``mac_xrdy_ready`` arrival
     - 0.089 to 4.634 ns, budget 0 to 4.7
   * - Scan shift
     - partition 7 passed, top 15 passed
   * - Minimum metal area of the top's final GDS (``make min-area``)
     - 5 passed: no Metal1 to Metal5 shape under its minimum
   * - Four-state reset check (``make xcheck``)
     - 210 passed, 0 failed

No whole sign-off ran on these layouts in this run. Shift mode was not
timed flat.

A flat run that read the partition's sign-off extraction of its new run
and the top's flow extraction put the partitions' registers 0.230 to
0.251 ns after the top's at the slow corner (484 passed, 12 failed: the
four offset rows and eight ``cmd_*`` skew rows at up to 0.328 ns). The two
extractions differ by about that much in the partition's clock insertion,
and either one for both levels gives at most 0.083 ns, so ``make flat`` now
takes sign-off's extraction only when both levels have it (commit of this
record).
