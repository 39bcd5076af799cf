Cedar-WBM release 1.1
=====================

Release 1.1 hands over the same two levels as release 1.0, ``cedar_wbm`` and
``wbm_port``, with every reset specified and tested alone. Its sign-off
inputs are those of commit 8e7b420. No test failed, so the RTL and both
layouts are those of release 1.0, and no functional ECO was needed. The
rebuild from commit 8e7b420 gave byte-identical DEF files, netlists and
views at both levels, and GDS files that differ only in their time stamps
(runs 21). The hand-off views of release 1.0 therefore serve release 1.1.

What changed since 1.0
----------------------

- The interface specification (section Resets) names the flush cycle of a
  receive reset and what the beat presented in it decides, says that a
  presented beat is never withdrawn, and gives the outcome of an access on
  the first edge after each reset. The reference model decides each
  landing in that cycle.
- The testbench has a tenth run, ``reset_mid``, which asserts every reset
  alone at random points of traffic on all four ports with every ready
  input running free, and cuts landings at chosen beats (runs 19). A patch
  that withdraws a held last beat during a flush is a fault of both
  sign-off configurations, and the bench fails on it.
- The ``far_burst`` run lands 1 MiB on one exchange and catches mutant 27.
  It is an extra bench of both configurations, because it takes 42 s.
- ``make prove-mutants`` and ``make prove-flush-mutants`` prove mutants 30,
  97, 111 and 98 equivalent where their level reads them (runs 20).
- The testbench builds in 37 s instead of 6 min 20 s, and a local run of
  CI takes 8 minutes instead of 41 (runs 19).
- The minimum-metal-area check left ``make checks`` and ``make signoff``:
  DRC is sign-off's.
- Releases are named by the commit of their sign-off inputs
  (``doc/releases.rst``).

Sign-off
--------

From a clean checkout of commit 8e7b420 beside the locked limits into an
empty build folder, ``make signoff`` rebuilt both levels, signed each off
with the kit's extra DRC rules and ran the project's scripts, and each
level was then signed off at the release bars on the same build (runs
21). Every step passed, so the design is signed off as the requirements
define it.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Not applicable
   * - ``wbm_port``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
     - frozen, rebuilt, levels
   * - ``cedar_wbm``
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
     - frozen, rebuilt

The project's scripts passed flat timing in three modes (1,542 rows), scan
shift through every chain at both levels and the four-state reset check
(210 cases).

Figures
-------

Every figure below comes from runs 21 at commit 8e7b420. The layout
figures equal those of release 1.0.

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
     - clean at both levels, the kit's extra rules included
   * - Line and branch coverage
     - 90%
     - partition 99.4% and 99.3%, top 99.1% and 98.9%
   * - Mutants caught, all and control
     - 85% and 70%
     - partition 29 of 30 and 18 of 20 (28 of 30 at the release bars),
       top 30 of 30 and 18 of 20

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
- Mutant 107 of the top's draw survives. It changes only the write port's
  data while ``bwP_valid`` is low, which the interface specification leaves
  undefined, so no test can catch it (runs 20). Mutant 27 is caught only by
  the extra bench, which the release bars do not count.
- The proofs of mutants 30 and 97 hide outputs that the partition does not
  read, and the proof of 98 compares the two landing contexts as a pair.
  That the RTL reads those outputs only so was checked by reading it.
- No run checked metal density.
- In shift mode no removal check is left to time, because the
  synchronizers are bypassed and the constraints cut hold from the reset
  ports.
- The top is built against the partition's abstract rather than its
  budgets, so a rebuild of the top must be followed by flat timing.
- The top's grid has no Metal5 straps outside the free-list memories, and
  the top's logic sits in the spine rather than the north strip.

Reproducing the release
-----------------------

From a clean checkout of commit 8e7b420 beside the locked limits, with an
empty build folder, ``make signoff`` rebuilds both levels, signs both off
with the kit's extra DRC rules, runs the project's scripts and ends with
``signoff: every level and script passed``. ``make signoff-wbm_port
signoff-cedar_wbm SIGNOFF_FLAGS=--release`` then signs both off at the
release bars on the same build.
