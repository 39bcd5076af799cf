First flat timing across both levels
====================================

``make flat`` linked the top's routed netlist (flow extraction, one SPEF
for both corners, since the top had no sign-off extraction yet) with the
partition's netlist from its first sign-off (run 04, one SPEF per corner)
in all four slots, and held every partition port group to its budget.
Both levels were routed from the RTL before commit dbcad08. Each corner
took about 20 s.

.. code-block:: text

   mac_rx_* in arrival max      u_port0  4.580  4.500 FAIL  budget 4.500
   scan_in[4] in arrival max    u_port0  3.928  2.259 FAIL  budget 2.259
   design setup slack           all      0.583  0.000 PASS
   design hold slack            all      0.117  0.000 PASS
   flat slow: 232 passed, 8 failed
   flat fast: 236 passed, 4 failed

Every path across a partition boundary had positive setup and hold slack
in all four slots, and the skew between registers on both sides of a port
was at most 0.133 ns against the 0.3 ns limit. Two budgets were missed:

.. list-table::
   :header-rows: 1

   * - Ports
     - Measured
     - Budget
     - Cause
     - Fix
   * - ``mac_rx_*``, slow, all slots
     - 4.58 ns
     - 4.5 ns
     - The top's port buffer and wire took 0.31 ns and its reference
       register was 0.07 ns behind the mean of the receive registers.
     - The partition's budget is 4.6 ns; it keeps 1.79 ns of slack there.
   * - ``scan_in[4]``, both corners
     - 2.5 to 3.9 ns
     - 2.26 ns (24% of the period)
     - The chain's wire from the south test pins takes up to 2 ns.
     - Scan ports take 45% in func and 14 ns in shift (12.05 ns measured
       in shift).

Insertion at the slow corner was 2.46 ns on the top's ``core_clk``, 2.42 ns
on the partitions' and 1.41 ns on their ``rx_clk``, above the 0.6 ns that
the receive inputs' minimum delay assumes; flat hold there was still
+1.79 ns at slow and +0.71 ns at fast. The top's netlist leaves out its
antenna diodes, so their pin loads were not annotated. The flat timing
must be run again on both rebuilt levels with sign-off's extraction.
