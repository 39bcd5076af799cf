Cedar-WBM release 1.0
=====================

Release 1.0 hands over Cedar-WBM, the write-buffer manager of a four-port
Fibre Channel target adapter in IHP SG13G2 at 105 MHz, as two signed-off
levels: the top ``cedar_wbm`` and the port partition ``wbm_port``, which is
hardened once and placed four times. The release is the tag ``v1.0``.

What is released
----------------

- The RTL of both levels with their 18 memories, frozen at commit 9af4a44,
  with the one change made since then (commit cc67f42), and the testbench.
- The constraints, floorplans and layout scripts of both levels, from which
  ``make signoff`` builds the layouts.
- The layouts of both levels as runs 16 built them, from a clean checkout
  of commit d4e0999 into an empty build folder. They are identical to the
  layouts of runs 12, which runs 13 and 14 signed off.
- The hand-off views that ``make handoff`` collects from that build, with
  their manifest (integration notes, section Hand-off).
- The specification, the interface specification, the partition port
  budgets with their generated table, the integration notes with the pin
  orders, the review table and the protocol models.

The sign-off inputs of ``v1.0`` (RTL, testbench, constraints, layout
scripts, sign-off configurations and limits) are those of commit d4e0999.
The commits after it add the generated tables and summaries of runs 16,
the run records and these notes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL
and signed each off at the release bars (runs 16):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Not applicable
   * - ``wbm_port``
     - SIGNOFF PASS, release
     - 29 passed
     - lock, frozen, rebuilt, levels, faults
   * - ``cedar_wbm``
     - SIGNOFF PASS, release
     - 30 passed
     - lock, frozen, rebuilt, faults

Figures
-------

Every figure below comes from runs 16 at commit d4e0999. The sign-off
figures equal those of runs 13 and 14 on the same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.319 ns, top +1.198 ns, flat +0.413 ns
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.046 ns, top +0.113 ns, flat +0.032 ns
   * - Landing of a 2048-byte frame
     - 280 cycles
     - 265 cycles
   * - Header to first buffer write
     - 12 cycles
     - 8 cycles
   * - Partition port budgets, func and shift, four slots
     - every group
     - 1,006 of 1,006 flat rows pass
   * - Skew across partition ports
     - 300 ps
     - 225 ps flat (``cmd_*`` inputs of ``u_port0``)
   * - Static IR drop per rail
     - 2.0% partition, 1.0% top, 3% summed
     - 0.085% and 0.091% partition, 0.116% and 0.095% top, sums 0.202%
       (``VDD``) and 0.186% (``VSS``)
   * - Power, typical workload
     - none
     - partition 25.0 mW, top 115.3 mW with its four partitions
   * - Die
     - 7,845,300 um2
     - 2,770.56 x 2,831.64 um, 7,845,229 um2
   * - Cells after synthesis
     - 32,000 partition, 26,000 top
     - 17,181 and 6,453, 75,177 with four partitions
   * - DRC and LVS
     - clean
     - clean at both levels
   * - Line and branch coverage
     - 90%
     - 99.1% and 98.8% (top run, all RTL)
   * - Mutants caught, all and control
     - 85% and 70%
     - partition 28 of 30 and 18 of 20, top 30 of 30 and 18 of 20

Known limits and listed misses
------------------------------

- Flat timing in the flows' mode, the only mode in which ``scan_en`` and
  ``test_mode`` are free, fails 7 of 536 rows (``signoff/pending``). The
  test controls reach ``u_port0`` at 4.634 ns against their budget of
  4.286 ns. ``test_mode`` misses the crossing bound of one receive period
  at the receive resets of ``u_port0`` by 0.304 ns and ``scan_en`` at the
  receive scan enables of ``u_port2`` by 0.103 ns, because that bound
  counts the input's reference clock arrival of 3.06 ns. ``mac0_xrdy_ready``
  arrives 3 ps before its minimum under the flows' own 0.05 ns early
  margin, which func mode passes. The two fixes tried in runs 15 moved
  other budgets a few picoseconds short and were not kept. ``make signoff``
  reports ``flat-modes`` as failed for these rows.
- Sign-off holds ``scan_en`` and ``test_mode`` constant in both of its
  modes, so it times neither control. Change them only while the clocks
  are stopped.
- The lock check was not applicable in the release run, whose clean
  checkout stood outside the project folder. ``signoff lock`` at the same
  commit in the project folder passed, as did the check in runs 13 and 14.
- At the release bars DRC leaves out the kit's extra rules for a design of
  over 10,000 cells. They were clean on the same layouts in runs 13 and 14.
  No run checked metal density.
- Surviving mutants that no test catches: 27, 30, 97 and 111 in the
  partition's draw, and 98 and 107 in the top's. 30 and 97 were shown
  equivalent at the ports by a formal comparison of the unit, and 98, 107
  and 111 change nothing at the top's ports in a lockstep simulation.
- The interface specification leaves two receive-reset cases open (its
  section Resets), and the testbench holds ``bw_ready`` low around every
  receive reset.
- In shift mode no removal check is left to time, because the
  synchronizers are bypassed and the constraints cut hold from the reset
  ports.
- The top is built against the partition's abstract rather than its
  budgets, so a rebuild of the top must be followed by flat timing.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip.
- CI takes about 40 minutes against its aim of 20.

Reproducing the release
-----------------------

From a clean checkout of ``v1.0`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilds both levels, signs both off at
the release bars, runs the project's scripts and lists every step that
failed, which for this release is ``flat-modes``. ``make handoff
RUN_NAME="runs 16"`` then collects the hand-off views. The tools that the
machine needs are listed in the README.
