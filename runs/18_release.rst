Release 1.0: make signoff from a clean checkout, at the release bars
====================================================================

Release 1.0 was built and signed off in one run of ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a clean clone of commit
3aeaad6, placed beside the project folder so that the lock check could
read the locked limits, with an empty build folder. It took 68 minutes: 4
for the rebuild of both levels from the RTL (layout at 8 threads, as
pinned), 26 for the partition's sign-off, 27 for the top's and 10 for the
project's own scripts. Every step passed, so by the requirements' rule
(one such run with SIGNOFF PASS at every level and the scripts passing)
the design is signed off.

Rebuild
-------

``build/build_commit.txt`` named 3aeaad6 with a clean tree. The partition's
final DEF and netlist are identical to those of runs 12 to 16. The top's
final DEF and netlist are identical to those of the ECO variant of runs 17
that was kept, and differ from runs 16 only by the feed chains and the
moved input buffer.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wbm_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cedar_wbm: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1092 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s

Both reports say ``"release": true``. The lock check, not applicable in
runs 16, passed at both levels. The record check compared the top's figures
with the rows of runs 14, which they match within 2% (setup slack 1.194
against 1.198 ns, cell area 217,545 against 216,585 um2).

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
   * - port skew (ns)
     - 0.059
     - 0.061
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - cells after synthesis
     - 17,181
     - 6,453 (71,063 logic cells at both levels)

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
   signoff-scripts: min-area
   5 passed, 0 failed
   signoff: every level and script passed

Flat timing on sign-off's extraction passes every row in func, shift and
the flows' mode, at both corners: setup +0.413 ns (func, slow), hold +0.032
ns (fast), port-path skew 226 ps (``cmd_*`` inputs of ``u_port0``), and in
the flows' mode the test controls within budget in every slot, with 0.668
ns left on the receive-period bound.

Hand-off
--------

``make handoff RUN_NAME="runs 18"`` on this build, at commit bc6700d (the
generated tables of this run; no sign-off input changed), wrote 48 files
and exited 0.

.. code-block:: text

   handoff: wbm_port SIGNOFF PASS, release run, 2 layout files match
   handoff: cedar_wbm SIGNOFF PASS, release run, 7 layout files match
   handoff: flat flow slow on sign-off's extraction, 268 passed, 0 failed
   handoff: flat flow fast on sign-off's extraction, 268 passed, 0 failed
   pin-order-check: PASS doc/pin_order.rst matches the layouts
   one-abstract: 29 passed, 0 failed
   handoff: 47 files and MANIFEST.txt match the manifest and SHA256SUMS

   Rail  wbm_port cedar_wbm   Sum (%)  Sum (mV) Limit (%)  Verdict
   VDD     0.0854    0.1163    0.2017     2.421       3.0  PASS
   VSS     0.0911    0.0952    0.1862     2.235       3.0  PASS

Record
------

The release bars leave the kit's extra DRC rules out, and a release run may
not write the record. A whole sign-off of the top with ``--record`` on the
same build followed (``signoff run signoff/cedar_wbm.toml --record -j 12``,
78 minutes, 70 of them in DRC). It gave SIGNOFF PASS with 30 checks, the
extra rules included, and its figures equal those of the release run. It
rewrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4186 s
           note: black boxes, not checked inside: wbm_port (passed in build/signoff/wbm_port/report.json)
           note: density was not checked
   SIGNOFF PASS cedar_wbm: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's extra rules were clean on the same partition GDS in runs
13. No run checked metal density.
