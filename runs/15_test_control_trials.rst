Two trials against the flows'-mode test-control misses
======================================================

Flat timing in the flows' mode (runs 14) left the test controls with two
misses: their arrival at ``u_port0`` 4.634 ns against a budget of 4.286 ns
(45% of the period), and the crossing bound of one receive period from
``scan_en`` and ``test_mode`` to the receive-clock registers, missed by
0.304 ns at ``u_port0`` and 0.103 ns at ``u_port2``. Two fixes were tried on
rebuilds in scratch folders, on the files of 00d7575 (A) and d1c94ad (B),
whose layout inputs are the same, with the constraint change alone. Each
was then timed with sign-off's timing checks
(``signoff run --only timing``) and flat timing in all three modes. Neither
was kept.

Trial A: the test controls' share at 55%
----------------------------------------

The partition's constraints gave the top 55% of the period for ``scan_en``
and ``test_mode``, and the top's bound added the mean ``core_clk`` arrival.
The changed input delays moved the partition's timing-driven placement
(the repair inside timing-driven global placement added 8.26% of cell area
against 7.30%), and
the whole partition layout changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed layouts (runs 13, 14)
     - Trial A
   * - Partition setup slack, slow
     - +0.319
     - +0.044
   * - Partition hold slack, fast
     - +0.046
     - +0.068
   * - Top setup slack, slow
     - +1.198
     - +1.728
   * - Flat, func and shift
     - 1,006 of 1,006 rows pass
     - ``bw_ready`` of ``u_port1`` and ``u_port3`` 2 and 6 ps early at the
       fast corner
   * - Flat, flows' mode
     - 7 rows fail
     - the test controls pass; ``mac_xrdy_ready`` 29 to 37 ps early in
       every slot

Trial B: the bound alone
------------------------

The partition was left as signed, and it rebuilt with an identical DEF and
netlist. Only the top's bound changed: it adds the earliest corner's mean
``core_clk`` arrival, so that it limits the path from the controls' launch.
The top's placement came out identical, but the clock-tree stage's repair
saw other worst endpoints (``u_port1/scan_en`` had been the worst at
0.536 ns) and the top's layout changed from there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed layouts (runs 14)
     - Trial B
   * - Top setup slack, slow
     - +1.198
     - +1.488
   * - Top hold slack, fast
     - +0.113
     - +0.110
   * - Flat, func slow
     - 252 of 252 pass
     - ``mac_xrdy_ready`` of ``u_port0`` and ``u_port1`` at 4.703 and
       4.701 ns against 4.700
   * - Flat, flows' mode, slow
     - 262 pass, 6 fail
     - 264 pass, 4 fail: the bound passes, the test controls reach
       ``u_port0`` at 5.056 ns and ``u_port1`` at 4.322 ns against 4.286

Outcome
-------

Both fixes work where they aim and move other paths past their budgets by
a few picoseconds, because the top is built against the partition's
abstract and not against its budgets, so its flow never sees them. The
signed layouts were kept. The flows'-mode misses stay open in
``signoff/pending``, and a lasting fix needs the top's flow to time each
partition pin against its budget. The trials' databases were not kept.
