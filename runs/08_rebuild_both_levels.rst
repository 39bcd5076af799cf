Both levels rebuilt from the current RTL, with flat timing
==========================================================

The partition of run 05 (current RTL, 2420.16 x 627.48 um) and the top
re-placed on it with the taller die (2770.56 x 2892.12 um, flow of commit
93fbc51) were built in a scratch build folder with ``make synth-cedar_wbm
place-cedar_wbm layout-cedar_wbm``, which took about 2.5 minutes after the
partition, and then timed flat with ``make flat`` on the flows' own
extraction (one SPEF per level for both corners).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top setup slack at global placement
     - +1.483 ns
   * - Top setup slack after placement repair
     - +1.000 ns
   * - Top antenna check after routing
     - 0 net and 0 pin violations
   * - Flat setup slack, slow / fast
     - +0.389 / +3.054 ns
   * - Flat hold slack, slow / fast
     - -0.023 / -0.025 ns
   * - ``mac_rx_*`` arrival, slow, worst slot
     - 4.558 ns against 4.6
   * - Flat checks
     - 476 passed, 4 failed

.. code-block:: text

   loaded nets without parasitics               all      4      0 FAIL
   design hold slack                            all -0.025  0.000 FAIL
   Startpoint: rr_in_data[16] (input port clocked by core_clk)
   Endpoint: u_read_return.u_stage_south.out_data[16]$_DFF_P_
               -0.023   slack (VIOLATED)

Every partition port group met its budget in all four slots at both
corners. The hold misses are on the read-return entry, from the south
pins into the first stage, where the top's hold repair used its own
extraction; four nets carried no parasitics in the flat run. Neither level
has had a whole sign-off on this build, which is the next run.
