Release 1.0: make signoff from a clean checkout, at the release bars
====================================================================

Release 1.0 was built and signed off in one run of ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit d4e0999 with an
empty build folder, on 8 cores. It took 2 hours 4 minutes: 12 minutes for
the rebuild of both levels from the RTL, 54 minutes for the partition's
sign-off, 55 minutes for the top's and 3 minutes for the project's own
scripts. A first attempt, which added ``--record``, stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``, so the release compared its figures with the
record of runs 13 and 14 instead.

Rebuild
-------

``build/build_commit.txt`` named d4e0999 with a clean tree. The final DEF,
netlist and SPEF of both levels are identical to those of runs 12, which
runs 13 and 14 signed off, and so are the partition's three Liberty views
and LEF, which the top's sign-off recorded by their checksums. The GDS of
each level holds the same records as that of runs 12 except the time
stamps of the library and of its structures (``BGNLIB`` and ``BGNSTR``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wbm_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cedar_wbm: 30 passed; not applicable: lock, frozen, rebuilt, faults
   N/A   lock         (no locked limits beside the clone, so nothing was compared)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed

Both reports say ``"release": true``. Every figure of both levels equals
the figure of runs 13 and 14 (only the simulation's own time differs).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wbm_port``
     - ``cedar_wbm``
   * - setup slack, slow (ns)
     - +0.319
     - +1.198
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
     - 99.4%, 99.1%
     - 99.1%, 98.8%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - cells after synthesis
     - 17,181
     - 6,453 (71,063 logic cells at both levels)

Three checks were not as complete as in runs 13 and 14:

- The lock check found no locked limits beside the clean clone, which
  stood outside the project folder, and was not applicable. ``signoff
  lock`` in the project folder at the same commit gave ``LOCK PASS``, and
  runs 13 and 14 passed the check.
- At the release bars DRC leaves out the kit's extra rules for a design of
  over 10,000 cells. The extra rules were clean on the same GDS in runs 13
  and 14.
- DRC did not check density, as in every earlier run.

Project scripts
---------------

.. code-block:: text

   all: 1535 passed, 7 failed, 0 tables unread
   flat-modes: failed: flow summary
   flat-summary-bad: the cut table failed, as it must
   scan-shift-wbm_port: 7 passed, 0 failed
   scan-shift-cedar_wbm: 15 passed, 0 failed
   xcheck: 210 passed, 0 failed
   min-area: 5 passed, 0 failed
   signoff: failed: signoff-scripts

Flat timing gave the same rows as runs 14 in all three modes: func and
shift pass all 1,006, and the flows' mode fails the 7 rows listed in
``signoff/pending``. So ``make signoff`` ends with ``flat-modes`` as its
one failed step, as the README says.

Hand-off
--------

``make handoff RUN_NAME="runs 16"`` ran on the release build at commit
f8d5a87 (the release commit plus the generated tables of this run) and
wrote 48 files, 270 MB, in 42 s.

.. code-block:: text

   handoff: wbm_port SIGNOFF PASS, release run, 2 layout files match
   handoff: cedar_wbm SIGNOFF PASS, release run, 7 layout files match
   handoff: flat flow slow on sign-off's extraction, 262 passed, 6 failed
   handoff: flat flow fast on sign-off's extraction, 267 passed, 1 failed
   pin-order-check: PASS doc/pin_order.rst matches the layouts
   handoff: the budget table has failing rows, handed off as they are
   one-abstract: slot pitch 632.52 um
   one-abstract: 29 passed, 0 failed
   handoff: 47 files and MANIFEST.txt match the manifest and SHA256SUMS

The IR report of the hand-off:

.. code-block:: text

   Rail  wbm_port cedar_wbm   Sum (%)  Sum (mV) Limit (%)  Verdict
   VDD     0.0854    0.1163    0.2017     2.420       3.0  PASS
   VSS     0.0911    0.0952    0.1862     2.235       3.0  PASS

The one-abstract check compared the top's single ``wbm_port`` structure
with the partition's own GDS on every layer (335 cells, 19 of them
flattened where the merged memories' hierarchy differs) and found the same
drawing. In 121 memory cells the merged copy holds duplicate shapes, which
the report notes without failing.

Every hand-off check was also run on its bad input on the layouts of runs
12 (``make handoff-bad``), and each failed as it must: two swapped pins for
the pin orders, a damaged figure and a missing corner for the budget table,
a missing rail and a drop above the limit for the IR report, a slot turned
upside down for the one-abstract check, and a missing and a stray file for
the manifest.

Release 1.0 was not tagged at this commit. The 7 flows'-mode rows were
fixed first by an ECO stage on the top (runs 17), and the release run was
made again on the fixed layouts (runs 18).
