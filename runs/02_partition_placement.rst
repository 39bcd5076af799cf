Partition placement at EXCHANGES 16
===================================

The partition was synthesized again with ``EXCHANGES`` at 16 (17,320
cells, of which 16,345 are logic cells, 4,117 flops and 321,909 um2 of
cells) and placed with ``make place-wbm_port`` on the floorplan of the
plan: the four memories in one mirrored strip along the south edge, 40 um
halos, MAC pins on the west edge and the rest on the east edge.

The outline was set from the synthesis so that utilization after
placement, as the plan defines it, lands on 52%. Placement grew the cell
area 1.28 times over synthesis (scan flops, port buffers and repair),
more than the plan's 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2420.16 x 612.36 um
   * - Core less the memories
     - 792,100 um2
   * - Placed cell area
     - 410,706 um2 (21,367 cells)
   * - Utilization (plan's definition)
     - 51.9%
   * - Worst setup slack, global placement
     - -0.18 ns
   * - Worst setup slack after placement repair
     - +0.276 ns, TNS 0
   * - Scan chains
     - 888, 887, 891 and 920 on ``core_clk``, 531 on ``rx_clk``

The slack is taken at the slow corner with the 5% derates and 0.3 ns
setup uncertainty, with ideal clocks. The worst paths run from the frame
store's read data into the write path's capture register::

  u_landing.u_frame_store.u_even.u_macro/B_DOUT -> u_landing.u_write_path.capture_data[35]   +0.276
  u_landing.u_frame_store.u_even.u_macro/B_DOUT -> u_landing.u_write_path.capture_data[39]   +0.277

Those paths keep 0.28 ns against the plan's estimate of about 1 ns, so the
capture flops must stay at the memory's pins and the clock tree must not
clock them early. Hold at the fast corner was not judged here, since no
clock tree was built. The floorplan rule check passed all seven rules, and
the placed netlist was proved equal to the RTL.
