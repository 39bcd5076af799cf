Runs 33 and 34: release 1.6, the partition's spare reach met
============================================================

Release 1.5's ``make release`` (runs 31) stopped at its first step on the
spare table: the partition's farthest register lay 200.1 um from a spare
island, against the plan's bound of 200 um. This record gives the cause,
the change, the placement that judged it, and the two release runs.

Cause
-----

The spare stage lays a grid of about 150 um over the partition's core and
drops every grid point that falls on a memory or its 40 um halo. At the
west end both points of the second grid line (85.1 um and 235.1 um east,
232.5 um north) fall on the page map memory's halo, which reaches
242.7 um north. The nearest islands to the strip of logic just north of
that halo were ``spare_05`` and ``spare_06``, about 377 um north, and
``spare_01``, 386 um east. Release 1.5's placement put the page
requester's grant buffer registers (``u_page_request.fifo_page``) in that
strip, between 14 and 170 um east and 249 to 300 um north; the spare
table on its final DEF read::

   spare table: FAIL wbm_port: a register lies 200.1 um from its nearest island, over the bound of 200 um
   spare table: wbm_port: 27 islands, 513 cells, 8181 um2, farthest register 200.1 um

Another grid was not tried: the pitch sets both the count and every
island's place, so a change of pitch moves all 27 islands and the
rehearsal's edit on ``spare_20`` and ``spare_21``, and asking for 28
islands on the same grid only stops the stage (runs 31).

Change
------

Commit a4eac2b lets a level name points of its own (``SPARE_POINTS``),
placed after the grid's islands in the same way as a grid point, each
required to lie in a spare region and off every keep-out. The partition
adds (150 um, 255 um), just north of the page map's halo, whose island is
``spare_27`` at (129.6, 249.48) um on ``core_clk``. The grid's islands keep
their numbers and places.

Judged at placement, from release 1.5's synthesized netlist (the RTL is
unchanged) in the working build: the spare table on the placed DEF gave
28 islands, 532 cells and the farthest register at 155.1 um; utilization
53.3% (target 52 +- 2); placed setup slack +0.234 ns against +0.236 ns in
runs 31. Detailed routing was then left to the release run.

Runs 33: the first release run
------------------------------

``make release RUN_NAME="runs 33"`` from a clean clone of a4eac2b into an
empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - 1, ``make signoff`` with ``--record``
     - both levels SIGNOFF PASS (30 and 31 passed) with the extra and
       density rules; every project script passed, the spare table with
       the partition's farthest register at 158.5 um and the top's at
       146.7 um
     - 4,347 s
   * - 2, release bars
     - SIGNOFF PASS, 31 and 32 passed
     - 1,967 s
   * - 3, rehearsal
     - SIGNOFF PASS, 31 passed, frozen with 0 changes
     - 1,153 s
   * - 4, flat timing
     - 1,542 rows pass
     - 34 s
   * - 5, tables
     - FAIL at ``pin-order-check``
     - 2 s

::

   pin-order-check: FAIL /work/rel16/doc/pin_order.rst differs from the layouts in 12 lines, see /work/rel16/build/checks/pin_order/pin_order.diff

The 12 lines are the placement of the top's two read-return stages, which
the generated pin orders also give: the first stage's cells now span y
899.64 to 1005.48 um (was 884.52 to 1005.48), the second's 1821.96 to
1942.92 um (was 1825.74 to 1942.92); both still at 34% and 67% of the
height. The signal pin orders did not change. The file was written again
from these layouts (commit fab7589). Steps 5 and 6 then ran by hand on
the same build with it and passed (IR sums 0.169% and 0.197%; hand-off 47
files matching its manifest).

Runs 34: the release
--------------------

``make release RUN_NAME="runs 34"`` from a clean clone of fab7589 into an
empty build folder. Its final DEFs of both levels are byte for byte those
of runs 33 (the same MD5 sums), as the fixed thread count gives.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - 1, ``make signoff`` with ``--record``
     - both levels SIGNOFF PASS (30 and 31 passed) with the extra and
       density rules; every project script passed
     - 4,388 s
   * - 2, release bars
     - SIGNOFF PASS, 31 and 32 passed (drc 341 s and 1,558 s)
     - 2,018 s
   * - 3, rehearsal
     - SIGNOFF PASS, 31 passed, frozen with 0 changes; 2 spares used, 4
       nets rerouted
     - 1,206 s
   * - 4, flat timing
     - 1,542 rows pass in three modes
     - 35 s
   * - 5, tables
     - budget table, pin orders (PASS against the committed file), IR
       report, one-abstract check, unit cells, spare table, density table
     - 701 s
   * - 6, hand-off
     - 47 files matching the manifest and SHA-256 sums
     - 19 s

::

   release: every step passed for runs 34, layouts of commit fab7589fd683b3a24c8a49b1a874653faddb2d80

The recorded figures (``runs/signoff.csv``) and the flat summary equal
runs 33's.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (runs 34)
     - Release 1.5 (runs 31)
   * - Partition spare reach
     - 28 islands, 158.5 um
     - 27 islands, 200.1 um
   * - Setup, partition, top, flat
     - +0.454, +0.982, +0.324 ns
     - +0.306, +1.116, +0.485 ns
   * - Hold, partition, top, flat
     - +0.118, +0.118, +0.045 ns
     - +0.115, +0.109, +0.058 ns
   * - Least port-group margin, port skew
     - 133 ps, 266 ps
     - 114 ps, 200 ps
   * - Cells in the layouts, die
     - 110,220
     - 109,279
   * - Power, partition and top
     - 26.1 and 119.9 mW
     - 26.2 and 120.1 mW

The partition's worst setup path is now the command input ``cmd_sid[16]``
to ``u_command_intake.held_sid[16]`` (+0.454 ns); the page grant input
that bound release 1.5 (+0.306 ns) is no longer the worst. In the top the
partition's mean ``core_clk`` insertion now lies 0.051 to 0.180 ns after
the top's mean (0.028 to 0.080 ns before), most in ``u_port1``, which
raised the port skew and lowered flat setup; all rows pass.
