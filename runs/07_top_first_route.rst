Top to GDS and its first whole sign-off
=======================================

The top placed in run 03 was taken through its clock tree, routing and
GDS with the partitions' GDS merged (flow of commit 93fbc51), from the top's
netlist synthesized before commit dbcad08 and the partition's views of
run 04. Each stage took under a minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - clock tree and repair
     - +0.203
     - +0.101
     - ``core_clk`` trunk down the spine, balanced to the partitions'
       published insertion (1.494 ns slow, 0.679 ns fast)
   * - global route
     - -0.403 (``u_port0/test_mode`` only)
     - +0.100
     - free tracks on every over-capacity edge
   * - detailed route
     - -
     - -
     - 1,370 Metal1 faults against the partitions' obstruction on the first
       try; rows cut 0.96 um short of the partitions, then 0 violations
   * - sign-off timing
     - +1.407 (func, slow)
     - +0.058 (func, fast)
     - clock skew 0.110 ns, port skew 0.051 ns, latency 2.535 ns

The only failing endpoint in the flow is the free ``test_mode`` input,
which sign-off holds by case analysis. 1,956 diodes stand beside every
partition input and every gate a partition drives, and the stricter
antenna deck found no marker on the top's GDS in 32 minutes.

The whole sign-off passed lock, size, design, structure, antenna,
placement, grid, parasitics, electrical, slack, corners, routing, power
(120 mW), macros, clocks, constrained, exceptions, sdc, ir (0.12% on VDD,
0.09% on VSS, against 1.0%) and lvs. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - crossings
     - 118 with no scheme
     - No entries yet; they are now listed.
   * - equiv (macros)
     - ``u_port0/scan_in[0..3]``
     - The top's scan stitching rewires them on purpose.
   * - rtl, gatesim
     - 34 ring-node registers; 0 of 16 runs
     - The layout is older than the RTL of commit dbcad08.
   * - bench, coverage, mutants, goals
     - pages run
     - The bench was changed after the specification's abort rule; it
       passes since commit b826955.
   * - drc
     - M3.d 4, M4.d 1 (extra rules)
     - The partition router's minimum-area patches measure 0.1449 um2
       against 0.144 um2 once merged with the via enclosure, near the
       partitions' east pins; the partition's own DRC passes them, and the
       M4 marker stands in one copy of four, so a tile edge of the
       large-die run is suspected but not proved.

Both levels must now be rebuilt from the current RTL, and the top on the
taller partition of run 05.
