Cedar-WBM release 1.0
=====================

Release 1.0 hands over Cedar-WBM, the write-buffer manager of a four-port
Fibre Channel target adapter in IHP SG13G2 at 105 MHz, as two signed-off
levels: the top ``cedar_wbm`` and the port partition ``wbm_port``, which is
hardened once and placed four times. The release is named by the commit
of its sign-off inputs, 3aeaad6.

What is released
----------------

- The RTL of both levels with their 18 memories, frozen at commit 9af4a44,
  with the one change made since then (commit cc67f42), and the testbench.
- The constraints, floorplans and layout scripts of both levels, from which
  ``make signoff`` builds the layouts, including the two ECO stages on the
  routed top: hold repair, and the feeds that give each partition's test
  controls a buffer chain of their own.
- The layouts of both levels as runs 18 built them, from a clean checkout
  of commit 3aeaad6 into an empty build folder. The partition's layout is
  identical to that of runs 12, which runs 13 signed off first.
- The hand-off views that ``make handoff`` collects from that build, with
  their manifest (integration notes, section Hand-off).
- The specification, the interface specification, the partition port
  budgets with their generated table, the integration notes with the pin
  orders, the review table and the protocol models.

The sign-off inputs of release 1.0 (RTL, testbench, constraints, layout
scripts, sign-off configurations and limits) are those of commit 3aeaad6.
The commits after it add the generated tables and summaries of runs 18,
the run records, the sign-off record and these notes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL,
signed each off at the release bars and ran the project's scripts, and
every step passed (runs 18). The design is therefore signed off as the
requirements define it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Not applicable
   * - ``wbm_port``
     - SIGNOFF PASS, release
     - 30 passed
     - frozen, rebuilt, levels, faults
   * - ``cedar_wbm``
     - SIGNOFF PASS, release
     - 31 passed
     - frozen, rebuilt, faults

The project's scripts passed flat timing in three modes (1,542 rows),
scan shift through every chain at both levels and the four-state reset
check (210 cases).

Figures
-------

Every figure below comes from runs 18 at commit 3aeaad6.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.319 ns, top +1.194 ns, flat +0.413 ns
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.046 ns, top +0.113 ns, flat +0.032 ns
   * - Landing of a 2048-byte frame
     - 280 cycles
     - 265 cycles
   * - Header to first buffer write
     - 12 cycles
     - 8 cycles
   * - Partition port budgets, four slots
     - every group
     - 1,542 of 1,542 flat rows pass in func, shift and the flows' mode
   * - Skew across partition ports
     - 300 ps
     - 226 ps flat (``cmd_*`` inputs of ``u_port0``)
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

- Sign-off holds ``scan_en`` and ``test_mode`` constant in both of its
  modes, so only the project's flat timing in the flows' mode times them.
  Change them only while the clocks are stopped.
- The test controls meet their budgets because of the feed stage on the
  routed top. A rebuild that leaves the stage out misses them at
  ``u_port0`` (runs 16). The transfer-ready input of ``u_port0`` keeps
  0.013 ns above its minimum in the flows' mode and 0.031 ns of its budget
  at the slow corner.
- At the release bars DRC leaves out the kit's extra rules for a design of
  over 10,000 cells. The sign-off run that wrote the record after the
  release ran them on the same layouts (runs 18). No run checked metal
  density.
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
- CI takes about 41 minutes against its aim of 20.

Reproducing the release
-----------------------

From a clean checkout of commit 3aeaad6 beside the locked limits, with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilds both
levels, signs both off at the release bars, runs the project's scripts and
ends with ``signoff: every level and script passed``. ``make handoff
RUN_NAME="runs 18"`` then collects the hand-off views. The tools that the
machine needs are listed in the README.
