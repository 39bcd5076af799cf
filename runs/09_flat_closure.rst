Flat timing closed on the rebuilt levels
========================================

Both levels were rebuilt in ``build/`` from the RTL and flow of this run's
commits, and timed flat with ``make flat`` on the flows' own extraction
before the whole sign-off of either level. Five faults came out of the
first flat run of run 08 and of a structure check, and each was fixed
where it arose.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix, commit
   * - Structure: loop through ``load_slew8850`` and ``output_buffer_0``,
       two drivers on ``rsp_oxid[8]``; 4 loaded nets without parasitics in
       flat timing
     - The partition's output buffering moved the port to a new net and
       left a net named ``rsp_oxid[8]`` inside.
     - The driver moves to the new net and the port keeps its own, fe91a85
   * - Hold -0.025 ns at fast on ``rr_in_data`` into the south read-return
       stage
     - The flow's hold repair ran with both corners loaded. The flat run
       also timed the top's ports from the mean of every register.
     - ECO stage on the routed top with the fast corner alone (859960a);
       the top's ports count from the top's own registers in flat timing
       (c812f29)
   * - ``mac_rx_*`` arrival min -1.038 ns against -0.6 at slow, four slots
     - The budget counted from the partition's mean ``rx_clk`` arrival,
       which is 1.22 ns at slow and 0.53 ns at fast. The top has no
       ``rx_clk`` registers.
     - The receive inputs count from the ``rx_clk`` pin, minimum -0.2 ns
       (fa02dc4)
   * - ``scan_in[0]`` arrival max 4.514 ns against 4.286 at ``u_port0``
     - The core chains entered ``u_port0`` in the north straight from the
       test pins on the south edge.
     - Chains run from ``u_port3`` up to ``u_port0`` and back south
       through the top's flops (9af4a44)
   * - ``core_clk`` offset of the partitions from the top's registers
       -0.159 to -0.229 ns at slow (limit 0.2); ``cmd_*`` output skew
       0.301 ns (limit 0.3)
     - The top's tree was balanced to the latest partition register that
       the timing view publishes (1.458 ns), not to the mean (1.408 ns).
     - One buffer ahead of each partition's ``core_clk`` pin (2bed53c)

The ECO stage (``make eco-cedar_wbm``) read the filled top, extracted it
and repaired hold with only the fast views loaded: 566 hold buffers and
259 resized cells, 1,067 nets rerouted, 0 routing violations after the
router's third pass, and the fast hold slack in its own timing went from
+0.006 to +0.098 ns. The top's clock
hook reported, at the slow corner:

.. code-block:: text

   u_port0 core_clk: 1 buffers ahead of the pin, top registers +0.021 ns after the partition's mean at slow.
   u_port3 core_clk: 1 buffers ahead of the pin, top registers -0.052 ns after the partition's mean at slow.

Flat timing on the rebuilt levels, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - This run
   * - Checks, both corners
     - 476 passed, 4 failed
     - 496 passed, 0 failed
   * - Design setup slack, slow / fast (ns)
     - +0.389 / +3.054
     - +0.676 / +2.706
   * - Design hold slack, slow / fast (ns)
     - -0.023 / -0.025
     - +0.136 / +0.064
   * - ``mac_rx_*`` arrival, worst slot, slow (ns)
     - -1.038 to 4.558 (from the mean)
     - -0.003 to 4.550 (from the pin), budget -0.2 to 4.6
   * - ``core_clk`` offset from the top, slow (ns)
     - -0.229 worst
     - -0.067 worst
   * - Loaded nets without parasitics
     - 4
     - 0

Shift mode was not timed flat. The flat run read the flows' extraction,
not sign-off's, because neither level had a whole sign-off on this build;
``make flat`` takes sign-off's once it exists. The tightest margin left is
the ``mac_rx_*`` maximum, 50 ps inside its budget at the slow corner.
