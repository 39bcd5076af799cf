Cedar-WBM release 1.6
=====================

Release 1.6 lays the partition out again so that it meets the plan's spare
reach, and lays the top out again on the new partition. The RTL, the
testbench, the constraints, the outlines, the signal ports, the pins and
the pin orders are release 1.5's. Its sign-off inputs are those of commit
fab7589; its figures come from runs 34, made by ``make release`` from a
clean checkout of that commit into an empty build folder, which passed
every step.

What changed since 1.5
----------------------

Layout
~~~~~~

- The spare stage places, after the grid's islands, islands at points of
  a level's own (``SPARE_POINTS``), each from a point inside a spare region
  and off every keep-out, in the same way as a grid point. The partition
  adds one at (150 um, 255 um), just north of the page map memory's halo:
  the grid drops both of its points over that memory, and in release
  1.5's layout the page requester's grant buffer registers there lay up to
  200.1 um from an island. The partition now has 28 islands (532 cells,
  8,484 um2) and its farthest register lies 158.5 um from an island. The
  grid's 27 islands keep their numbers and places; the new one is
  ``spare_27``, on ``core_clk``. The top's islands are release 1.5's.
- The spare table's bad case takes its expected count from the level's
  configuration (the layout with island 05 taken out must fail with 27
  islands where 28 are planned).
- Nothing else changed in the flow. No ECO script or metal-only edit is
  needed beyond the flow's own stages. Release 1.3's quota edit and its
  two-step build run at release 1.3's commit 5aa286e.

Checks
~~~~~~

- Sign-off's inputs now include case C of ``intake_stall`` (every
  exchange index of port 0 aborted with its frame in either landing
  context), which release 1.5's sign-off inputs predated; the partition's
  control mutant 93 is caught at the release bars.

Documents
~~~~~~~~~

- The plan's section Spare cells and the integration notes give the
  partition's own island, its 28 islands and the four ``rx_clk`` islands
  (``spare_13``, ``spare_17``, ``spare_20``, ``spare_23``).
- The generated pin orders were written again from the new layouts. The
  signal pin orders are unchanged; only the cells of the top's two
  read-return stages moved inside their regions.

Sign-off
--------

Release 1.6 was built from a clean clone of commit fab7589 beside the
locked limits into an empty build folder (runs 34). ``make release``
passed every step in order: ``make signoff`` (both levels rebuilt, each
level's whole sign-off with the kit's extra and density rules and
``--record``, and every project script, the spare table included), both
levels at the release bars, the rehearsal and its sign-off, flat timing
in three modes, the tables and the hand-off.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Result
   * - ``wbm_port``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, levels, record not
       applicable)
   * - ``cedar_wbm``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 31 passed (frozen, rebuilt, record not applicable)
   * - ``wbm_port``
     - release bars
     - SIGNOFF PASS, 31 passed
   * - ``cedar_wbm``
     - release bars
     - SIGNOFF PASS, 32 passed
   * - ``wbm_port_metal_eco``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 31 passed; base layers, logic, ports, pins, pin
       order and outline frozen with 0 changes

Flat timing passed 1,542 rows in func, shift and the flows' mode. The
budget table, pin orders, IR report, one-abstract check, unit cells,
spare table and density table were made, and the hand-off: 47 files and
its manifest, matching the manifest's SHA-256 sums.

Figures
-------

Every figure comes from runs 34, on the build that ``make release`` made
at commit fab7589. Release 1.5's figures are those of runs 31.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.6
     - Release 1.5
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.454 ns, top +0.982 ns, flat +0.324 ns in func and
       +0.189 ns in the flows' mode
     - +0.306, +1.116, +0.485 and +0.382
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.118 ns, top +0.118 ns, flat +0.045 ns
     - +0.115, +0.109, +0.058
   * - Landing of a 2048-byte frame, header to first buffer write
     - 280 and 12 cycles
     - 266 and 9
     - 266 and 9
   * - Partition port budgets, four slots
     - every group, 50 ps inside its limit
     - 1,542 of 1,542 flat rows pass in func, shift and the flows' mode;
       the least margin of any group, mode, corner and slot is 133 ps
       (command, page grant and register inputs)
     - 1,542 rows pass; least margin 114 ps
   * - Skew across partition ports
     - 300 ps
     - 266 ps (command, page grant and register inputs of ``u_port1``,
       flat)
     - 200 ps
   * - Static IR drop per rail
     - 2.0% partition, 1.0% top, 3% summed
     - partition 0.079% (VDD) and 0.117% (VSS), top 0.090% and 0.080%,
       sums 0.169% and 0.197%
     - sums 0.194% and 0.187%
   * - Power, typical workload
     - none
     - partition 26.1 mW, top 119.9 mW with its four partitions
     - 26.2, 120.1
   * - Cells
     - 32,000 partition, 26,000 top
     - partition 16,702 after synthesis (15,937 logic cells, 4,187
       registers), top 6,275 (5,899 logic cells); the die 73,083 after
       synthesis and 110,220 in the layouts
     - the same after synthesis; 109,279 in the layouts
   * - Partition utilization, cells over core less memories
     - 52% +- 2
     - 53.3% after placement with the spares
     - 53.3%
   * - Spare islands
     - every register within 200 um (the plan's target)
     - partition 28 islands, 158.5 um; top 59 islands, 146.7 um; all
       free
     - partition 27 islands, 200.1 um; top 145.2 um
   * - Density
     - the kit's global and 800 um window bounds
     - every layer of both levels inside its bounds; the closest are the
       partition's GatPoly at 15.50% (minimum 15%) and the top's Activ
       at 36.04% (minimum 35%) (``doc/density.rst``)
     - 15.51% and 36.06%
   * - DRC and LVS
     - clean
     - clean at both levels with the density and extra rules, and at the
       release bars; the rehearsal with the density and extra rules
     - the same
   * - DRC time with fill, at the release bars
     - none
     - partition 341 s, top 1,558 s
     - 367 s and 1,619 s
   * - Line and branch coverage
     - 90%
     - partition 99.4% and 98.9%, top 99.1% and 98.7%
     - the same
   * - Mutants caught by the testbench, all and control
     - 85% and 70%
     - at the release bars, partition 28 of 30 and 18 of 20, top 30 of
       30 and 17 of 20
     - partition 28 of 30 and 17 of 20, top 30 of 30 and 17 of 20

The RTL is release 1.5's, so the mutant draws are too. The survivors at
the release bars and what covers each:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Covered by
   * - partition, all
     - 27, a bit of an exchange's burst start beyond 1 MiB stuck at 0
     - caught by the ``far_burst`` extra bench, which the release bars do
       not count
   * - partition, all
     - 30, translation's ``stage_len[10]`` held at 0 between takes
     - proved equal where the partition reads translation
       (``make prove-mutants``)
   * - partition, control
     - 99, a header field stored from an idle word
     - proved equal where the partition reads the receive side
   * - partition, control
     - 111, the transfer-ready builder's OX_ID loaded while idle
     - proved equal through the exchange control (runs 32)
   * - top, control
     - 98, the transfer-ready builder's length loaded while idle
     - proved equal through the exchange control (runs 32)
   * - top, control
     - 99, the write path's restart pointer with ``kept[land_pointer]``
       stuck at 1
     - proved equivalent at the level's ports (``make
       prove-flush-mutants``)
   * - top, control
     - 108, the write path's land pointer toggle inverted
     - not covered: it changes only ``bw0_data`` while ``bw0_valid`` is
       low, which the interface specification leaves undefined

What the chip team receives
---------------------------

A new GDS of both levels, filled, with the same outlines, signal pins and
pin orders as release 1.5 (``make pin-order-check``, runs 34), and new
LEF, Liberty and SPEF views. The behaviour at the pins is release 1.5's.

Known limits and listed misses
------------------------------

- The top's setup slack fell from +1.116 ns to +0.982 ns, and flat setup
  from +0.485 ns to +0.324 ns in func (a path inside ``u_port2`` from the
  slot crossing's read pointer to translation's exchange start), with the
  top's clock tree built again on the new partition views: the partition's
  mean ``core_clk`` insertion now lies 0.051 to 0.180 ns after the top's
  mean (0.028 to 0.080 ns in release 1.5), most in ``u_port1``. The skew
  across ``u_port1``'s command inputs rose from 200 ps to 266 ps against
  the limit of 300 ps. All pass, with the least port-group margin at
  133 ps.
- ``make release`` compares the generated pin orders, which also give the
  placement of the top's read-return stage cells, with the committed
  file. A new top layout therefore needs that file written again and a
  second release run from the commit that holds it: runs 33 stopped at
  the tables step on those 12 lines, and runs 34 rebuilt the same
  layouts (identical final DEFs of both levels) and passed.
- The first step's DRC times with the extra rules are not kept: each
  level's sign-off log is written again by the release bars.
- Carried from release 1.5: the reset-window check stands beside
  sign-off's bench and mixes outcomes only for the kept Gray pointers and
  the count synchronizers; ``intake_stall`` finds the landing context
  from the write path's fill order; the proofs of survivors 30, 99, 111
  and 98 rest on reading the RTL for which outputs the level reads and who
  drives the builder; neither extraction counts the fill's capacitance;
  the top's Activ density lies near the kit's minimum; in the flows' mode
  the test_mode tree is not timed as in a sign-off mode and the top's own
  north and south port buffers are not placed by their pins; the top's
  grid has no Metal5 straps outside the free-list memories; a register
  added by a metal-only change would join no scan chain; the partition's
  own reject of a quota over 8 cannot be reached from the top; in shift
  mode the flat run has no removal check to time.
