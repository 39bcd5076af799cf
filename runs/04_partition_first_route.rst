Partition to GDS and its first whole sign-off
=============================================

The partition placed in run 02 (RTL of commit f94423b, before the receive
inputs gained their second stage) was taken through the clock tree,
routing, fill and GDS, and its views were written, with the stages added
in commit f3f3270. Everything after placement took about 72 s on 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placed
     - +0.276
     - -0.512 (no tree)
     -
   * - clock tree and repair
     - +0.613
     - +0.100
     - 204 hold buffers
   * - global route
     - +0.572
     - +0.080
     - 35 gcell edges over the derated capacity, all with free tracks
   * - detailed route
     - -
     - -
     - 0 router violations, 0 antenna violations
   * - sign-off extraction
     - +0.597 (func, slow)
     - +0.064 (func, fast)
     - DRC 0, LVS pass, IR drop 0.13%, 26.3 mW

The first sign-off timing run failed setup by 0.048 ns on three paths
from ``u_command_intake.held_oxid`` where small inverters drove about
200 fF with 1.3 ns slews, which the flow's own timing passed at +0.64 ns.
A flow slew limit of 0.6 ns with a design repair ahead of timing repair
cleared it (+0.597 ns). The scan outputs were driven straight from the
last flop of each chain, which failed the port-buffer rule; the repair hook
now buffers every output that has no buffer of its own.

The whole sign-off took 53 minutes, nearly all of it DRC, and ended
SIGNOFF FAIL with 22 checks passed. The layout checks (placement, macros,
grid, routing, antenna, power, ir, drc, lvs), the timing checks but one,
size, equiv, rtl and structure passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - clocks
     - rx_clk port skew 0.873 ns at slow (limit 0.5)
     - The receive input registers sit on a short branch beside their
       pins on purpose. They are now listed as clocked apart.
   * - crossings
     - 4,602 crossings with no scheme
     - The configuration listed none. Entries now name the synchronized
       pointers and flags, the resets and the qualified slot descriptors,
       and the check passes on the same netlist.
   * - bench, coverage, mutants, goals
     - bench did not build
     - A testbench file was being edited during the run.
   * - gatesim
     - reset_rx and registers fail
     - reset_rx is the RTL fault fixed in commit dbcad08, after this
       layout's RTL. registers failed from one random start only and is
       still to be explained.
   * - record
     - no row
     - ``runs/signoff.csv`` has not been recorded yet.

The layout was then rebuilt from the current RTL (run 05).
