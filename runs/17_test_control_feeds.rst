Test-control feeds and the transfer-ready input, by ECO on the routed top
========================================================================

Flat timing in the flows' mode left 7 rows failing on the layouts of runs
16 (``signoff/pending`` at that time). The two trials of runs 15 changed the
constraints and rebuilt the top, which moved the clock-tree repair and left
other budgets a few picoseconds short. This run leaves every stage up to
the top's hold repair as it was and adds an ECO stage on the routed
database (``make eco-feeds-cedar_wbm``, ``flow/eco_feeds.tcl``), so no
other path moves.

Cause
-----

The top's flow buffered ``scan_en`` and ``test_mode`` as one high-fanout
tree each, for the top's own scan flops and reset bypasses as well as the
four partitions. The path from the south test pins to ``u_port0`` ran
through 22 ``buf_16`` stages for ``test_mode`` and 7 stages for ``scan_en``,
and the branch to ``u_port2`` went north past ``u_port1`` and came back.
Nothing in the flow timed those branches against the partition's budget,
because the top is built against the partition's abstract.

``mac0_xrdy_ready`` enters at the west edge through a ``buf_1`` input
buffer placed 4 um from ``u_port0``'s pin. In func mode it arrives 0.047 ns
after the clock at the fast corner. The flows' mode sets its minimum input
delay 0.05 ns early, so the row failed by 0.003 ns.

Fix
---

The ECO stage reads the hold-repaired database and, for each control and
each slot, builds a chain of ``buf_8`` cells from the test pin straight up
the spine to the partition pin, one every 350 um (8 stages to ``u_port0``,
3 to ``u_port3``). The partition pin's antenna diode moves onto the chain,
and tree buffers left without a load are removed. Only the new cells are
legalized, the changed nets are routed again, and the rows are filled.

For the transfer-ready input, three variants were timed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Slow, arrival max (limit 4.700)
     - Fast, flows' mode, arrival min (limit 0.000)
   * - Signed layout (runs 16)
     - 4.599
     - -0.003
   * - ``buf_1`` added at the pin
     - 4.705, fails
     - 0.036
   * - input buffer moved 160 um south
     - 4.722, fails
     - 0.024
   * - input buffer moved 100 um south (kept)
     - 4.669
     - 0.013

The first attempt named each new net like its cell. Sign-off's extraction
then wrote node names that the timer read as cell pins (``STA-1652 pin
eco_feed_test_mode_u_port0_4:36 not found``), and the parasitics check
failed on all 43 new nets. The nets now end in ``_out``.

Results
-------

Each variant was rebuilt in a scratch folder from the layouts of commit
6f26baa, timed with ``signoff run --only timing`` at the top (and at the
partition, unchanged) and then with ``make flat-modes`` on sign-off's
extraction of both levels. Antenna, routing, placement and electrical
checks of the top passed on the first variant.

.. list-table::
   :header-rows: 1

   * - Figure (flat, sign-off extraction)
     - Runs 16
     - With the ECO
   * - Flows' mode, test controls at ``u_port0``, slow
     - 4.634, budget 4.286, FAIL
     - 3.547, PASS
   * - Flows' mode, receive-period bound, slow
     - -0.304 (``u_port0``), -0.103 (``u_port2``)
     - +0.668, +1.449
   * - Flows' mode, ``mac_xrdy_ready`` minimum at ``u_port0``, fast
     - -0.003
     - +0.013
   * - Func, ``mac_xrdy_ready`` maximum at ``u_port0``, slow
     - 4.599
     - 4.669
   * - Rows passing, all modes and corners
     - 1,535 of 1,542
     - 1,542 of 1,542
   * - Top setup slack, sign-off, slow
     - +1.198
     - +1.194
   * - Top hold slack, sign-off, fast
     - +0.113
     - +0.113
   * - Top cell area, wire length
     - 216,585 um2, 2,328,480 um
     - 217,545 um2, 2,340,343 um

The stage was committed at 3aeaad6 with the 100 um move, and the release
run that followed (runs 18) rebuilt and signed off both levels with it.
The scratch trials ran no DRC, LVS, IR or power checks; the release run
did.
