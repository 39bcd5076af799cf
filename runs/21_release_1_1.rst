Release 1.1: make signoff from a clean checkout, then the release bars
======================================================================

Release 1.1 was built and signed off from a clean clone of commit 8e7b420,
placed beside the project folder so that the lock check could read the
locked limits, with an empty build folder. ``make signoff
SIGNOFF_CORES=12`` rebuilt both levels from the RTL, signed each off with
the kit's extra DRC rules and ran the project's scripts, in 67 minutes: 3
for the rebuild, 20 for the partition's sign-off, 43 for the top's and 4
for the scripts. ``make signoff-wbm_port signoff-cedar_wbm
SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` then signed both levels off at
the release bars on the same build, in 5.5 and 11.6 minutes. Every step
passed.

Rebuild
-------

``build/build_commit.txt`` named 8e7b420 with a clean tree. The final DEF
files, netlists, partition SPEF, LEF views and Liberty views of both levels
are byte-identical to those of runs 18, and the GDS files hold the same
records except their time stamps. The layouts of release 1.0 therefore
stand: no test failed, and the RTL did not change.

Sign-off
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS wbm_port: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cedar_wbm: 32 passed; not applicable: frozen, rebuilt
   PASS  drc          3 of 3 items passed, 1170 s   (partition, 862 KLayout rules)
   PASS  drc          3 of 3 items passed, 2586 s   (top, 862 KLayout rules)
   signoff-scripts: all passed
   signoff: every level and script passed

   release bars:
   SIGNOFF PASS wbm_port: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cedar_wbm: 32 passed; not applicable: frozen, rebuilt
   PASS  faults       withdraw_last_beat caught by bench:run/test=reset_mid,seed=9
   PASS  record       18 of 18 items passed, 0 s

Both release reports say ``"release": true``, and the lock check passed at
both levels. The faults check, new in this release, ran at both levels in
both runs. Every recorded figure matched ``runs/signoff.csv`` exactly, so
the record was not rewritten.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wbm_port``
     - ``cedar_wbm``
   * - setup slack, slow (ns)
     - +0.319
     - +1.194
   * - hold slack, fast (ns)
     - +0.046
     - +0.113
   * - power (mW)
     - 25.0
     - 115.3
   * - IR drop, worst rail
     - 0.091%
     - 0.116%
   * - line and branch coverage
     - 99.4%, 99.3%
     - 99.1%, 98.9%
   * - mutants caught, all and control, ``make signoff``
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - mutants caught at the release bars
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20

At the release bars the ``far_burst`` extra bench does not count, so
mutant 27 survives there. The other survivors are 30, 97 and 111 in the
partition and 98 and 107 in the top, which runs 20 dealt with.

Project scripts
---------------

.. code-block:: text

   signoff-scripts: flat-modes
   all: 1542 passed, 0 failed, 0 tables unread
   signoff-scripts: flat-summary-bad
   flat-summary-bad: the cut table failed, as it must
   signoff-scripts: scan-shift-wbm_port
   7 passed, 0 failed
   signoff-scripts: scan-shift-cedar_wbm
   15 passed, 0 failed
   signoff-scripts: xcheck
   210 passed, 0 failed
   signoff-scripts: all passed

The flat summary differs from the committed one only in its commit line.

Not run
-------

- At the release bars DRC leaves out the kit's extra rules for a design of
  over 10,000 cells; ``make signoff`` before it ran them clean at both
  levels. No run checked metal density.
- The hand-off was not collected again, because its layouts and views are
  the files of runs 18.
