Runs 22: spare islands and the metal-only change stage
======================================================

Both levels were rebuilt from placement with the spare-island stage of
commit 5e75368 (the plan, section Spare cells), in the working build of
the project, and the metal-only change stage of b149caf was tried on the
routed partition. Each level took under a minute from the placed database
to GDS and views. The runs below were made on uncommitted versions of
those commits while the stage was written, and every fault that they
showed is mended in the commits.

Faults found and mended
-----------------------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - ``ODB-0373`` at the first island
     - the tie nets were marked don't-touch before their loads were joined
     - mark them once the island is wired
   * - ``FLW-0965``, 59 islands where 56 were planned (top)
     - the planned count was worked out by hand for 16 columns, but the
       north strip is 2,750 um wide and gives 18, with 7 points east of the
       memories rather than 6
     - the plan and ``SPARE_ISLANDS`` give 59; the stop on a wrong count
       stays
   * - ``DPL-0033`` at the top's detailed placement, 209 locked cells under
       a placement blockage
     - the free-list memories' halo blockages reach into the row band
       south of them, and the stage saw only macros
     - the stage keeps islands off every placement blockage, and drops a
       grid point only on a macro or its halo
   * - frozen check stopped by the netlist reader (``Cannot add cell
       spare_00_hi0``)
     - each tie net had the name of its tie cell, which Verilog cannot hold
       in one module
     - tie nets are named ``spare_NN_tieloK`` and ``spare_NN_tiehiK``
   * - early sign-off of the placed partition: ``constrained`` failed on
       54 register clock pins with no clock
     - the kit's LEF marks CLK as a clock pin, and the wiring loop skipped
       every pin that is not a signal, so no spare flop was clocked
     - CLK is joined before that filter. The ``clocks`` and ``slack``
       checks had passed on the build without it, because they judge only
       clocked registers
   * - ``ODB-0370`` on the first rehearsal edit
     - the used spares and their tie nets are don't-touch
     - the stage lifts the mark on what the edit touches and sets it again
       after the edit

Islands as placed
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Area
     - Clocks of the spare flops
     - Farthest register
   * - ``wbm_port``
     - 27
     - 513
     - 8,181 um2
     - 24 ``core_clk``, 3 ``rx_clk``
     - 178.5 um
   * - ``cedar_wbm``
     - 59
     - 1,121
     - 17,877 um2
     - 47 ``core_clk``, 12 ``ring_clk``
     - 148.1 um

The top's 148.1 um above is in no kept log of this run. The release
layouts of runs 23 give 143.4 um, and the table in ``doc/spare_cells.rst``
is that run's output.

The partition's floorplan rule check read 53.2% utilization after
placement (52.1% in runs 21), with 4,153 scan flops on the chains and 54
spare flops off them:

.. code-block:: text

   PASS utilization: 53.2 % (21708 cells, 421253 um2 over 792100 um2 of core outside the memories), target 52 +- 2
   PASS chains: lengths 888 887 897 914 567 over 4153 scan flops, 54 spare flops off the chains, scan_en net fanout at most 8

``make spare-table-bad`` took island ``spare_05`` out of the partition's
DEF and failed as it must, on the count and on a register 325.9 um from
its nearest island. ``make check-floorplan-spare-bad`` named the flops of
``u_port_registers`` as spares and failed the chain rule.

Sign-off of the rebuilt levels, in parts
----------------------------------------

With the flops clocked, sign-off ran every check but bench, coverage,
mutants, faults, drc and the record on both levels (``--only``, own
output folders). All passed, except the top's ``lvs`` and ``levels``, which
need a whole passing run of the partition first, and ``goals``, which need
the bench. The early sign-off of the placed partition and the
equivalence of its placed netlist with the RTL passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wbm_port``, runs 21
     - ``wbm_port``, with spares
     - ``cedar_wbm``, runs 21
     - ``cedar_wbm``, with spares
   * - setup slack, slow (ns)
     - +0.319
     - +0.424
     - +1.194
     - +1.242
   * - hold slack, fast (ns)
     - +0.046
     - +0.054
     - +0.113
     - +0.106
   * - power (mW)
     - 25.0
     - 25.1
     - 115.3
     - 117.1

Rehearsal
---------

``make metal-eco-wbm_port`` put the two inverters of ``spare_20`` in
front of ``u_landing.u_translate.stage_ro[10]``, about 230 um from the
island, in 10 s:

.. code-block:: text

   [INFO FLW-0981] Edit .../rehearsal.edit: 2 spare cells, 2 new nets, 5 pin changes.
   [INFO FLW-0983] Rerouting 4 nets: _05080_ eco_rehearsal_a eco_rehearsal_b spare_20_tielo2
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0985] Metal-only change done: 2 spares used, 4 nets rerouted, no cell added, removed or moved.

Its sign-off with ``lock``, ``frozen``, ``equiv``, ``slack`` and ``lvs``
passed, ``frozen`` with no change in any kept item. That was before the
flops were clocked. The whole run of the rehearsal is in runs 23. ``make
metal-eco-bad`` refused both bad edits before changing anything:

.. code-block:: text

   [ERROR FLW-0980] Edit refused: line 2: u_landing.u_frame_store.u_even.u_macro is not a spare cell
   [ERROR FLW-0980] Edit refused: there is no cell eco_new_buffer, and the change may add none
