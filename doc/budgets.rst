Partition port budgets
======================

The port partition ``wbm_port`` is hardened alone and placed four times, so
it is timed against budgets at its own pins. Each budget is the top's budget
at the die edge with the top's share added: the port buffers and wires that
lie between the die edge and the partition pin, and the part of the cycle
that the top's own logic needs. Like every budget of the project, a figure
counts from the mean clock arrival at the registers of its clock. The
partition's constraints (``constraints/wbm_port_flow.sdc``, which the
sign-off file ``constraints/wbm_port.sdc`` reads) use exactly these figures,
so when you move a share, change the table and the constraints together.

Every partition port is registered inside the partition, so no path runs
from one partition pin to another. The ready inputs ``bw_ready``,
``mac_xrdy_ready`` and ``rsp_ready`` drive the hold enables of their own
output register and skid buffer, a fan-out of up to 200 pins, so their
budgets leave the partition a larger part of the cycle.

The flat result of every group in each of the four slots, against these
budgets, is given in the partition port budget table, which is generated
from the flat timing of the signed layouts (``make budget-table``).

Top's share
-----------

The shares are estimates from the floorplan at the slow corner (1.08 V,
125 C) with the 5% derate. They must be confirmed by flat timing of both
levels on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Share
     - Estimate (ns)
     - Basis
   * - West port buffer and wire
     - 0.3
     - One port buffer in the 30 um west strip and at most 60 um of wire to
       the partition's west edge.
   * - Spine crossing
     - 0.4
     - The buffer-write port buffer in the spine and about 350 um of Metal3
       or Metal5 across the 300 um spine to the east edge.
   * - Clock offset at ``core_clk`` ports
     - 0.2
     - The top balances its registers to the partition's published
       insertion delay, so the two means differ by a small amount only.
   * - Receive clock at the top
     - 1.2
     - The top has no ``rx_clk`` registers, so its credit budget counts
       from the clock edge at the die pin. The clock's own port buffer
       (0.3) and the partition's mean ``rx_clk`` insertion (at most 0.9)
       come before the credit register. The routed partition publishes a
       mean of 1.128 ns at the slow corner, which is more than the share
       assumed. The credit still meets its budget with 1.56 ns of slack
       in every slot (runs 14).

Budgets
-------

Delays are in ns. "Inside" is what the partition keeps of the cycle after
the 0.3 ns setup uncertainty: from the pin to the capturing register for an
input, and from the clock edge to the pin for an output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top at the die edge
     - Top's share
     - Partition max
     - Partition min
     - Inside
   * - ``mac_rx_valid``, ``mac_rx_sof``, ``mac_rx_eof``, ``mac_rx_err``,
       ``mac_rx_data`` (in)
     - ``rx_clk`` pin
     - 4.2
     - 0.4
     - 4.6
     - -0.2
     - 4.51
   * - ``mac_credit`` (out)
     - ``rx_clk``
     - 4.3
     - 1.5
     - 5.8
     - 0.0
     - 3.31
   * - ``mac_xrdy_valid``, ``mac_xrdy_last``, ``mac_xrdy_data`` (out)
     - ``core_clk``
     - 4.3
     - 0.5
     - 4.8
     - 0.0
     - 4.42
   * - ``mac_xrdy_ready`` (in)
     - ``core_clk``
     - 4.2
     - 0.8
     - 5.0
     - -0.2
     - 4.22
   * - ``bw_valid``, ``bw_last``, ``bw_addr``, ``bw_be``, ``bw_data`` (out)
     - ``core_clk``
     - 3.8
     - 0.6
     - 4.4
     - 0.0
     - 4.82
   * - ``bw_ready`` (in)
     - ``core_clk``
     - 3.8
     - 0.6
     - 4.4
     - -0.2
     - 4.82
   * - ``cmd_*``, ``alloc_gnt_*``, ``reg_valid``, ``reg_write``,
       ``reg_addr``, ``reg_wdata`` (in)
     - ``core_clk``
     - one cycle
     - 6.7
     - 6.7
     - 0.0
     - 2.52
   * - ``rsp_ready`` (in)
     - ``core_clk``
     - one cycle
     - 5.2
     - 5.2
     - 0.0
     - 4.02
   * - ``cmd_ready``, ``rsp_*``, ``alloc_req``, ``alloc_count``,
       ``infl_*``, ``reg_ack``, ``reg_rdata`` (out)
     - ``core_clk``
     - one cycle
     - 6.7
     - 6.7
     - 0.0
     - 2.52
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 20% of the period in shift
     - 4.0 in shift
     - 45% of the period, 14.0 in shift
     - 0.0
     - 55% of the period
   * - ``scan_in[4]`` (in)
     - ``rx_clk`` pin
     - 20% of the period in shift
     - 4.0 in shift
     - 45% of the period, 14.0 in shift
     - -0.2
     - 55% of the period
   * - ``scan_out[4]`` (out)
     - ``rx_clk``
     - 20% of the period in shift
     - 4.0 in shift
     - 45% of the period, 14.0 in shift
     - 0.0
     - 55% of the period

The ports at the die edge (``mac_*`` and ``bw_*``) take the top's locked
budget and add the shares above: the west share and the clock offset for
the transfer-ready outputs, the spine crossing and the clock offset for the
buffer-write ports, and the west share and the receive clock for the
credit. An output's share is added because the partition must deliver its
data that much earlier, and an input's share because the data reaches the
partition pin that much later. The receive inputs take the west share and
0.1 ns more, because the first flat timing on extracted parasitics
measured 0.31 ns of port buffer and wire and the top's reference register
0.07 ns behind the mean of the partition's receive registers, which missed
the first budget of 4.5 ns by 0.08 ns.
Their clock also passes a port buffer at the top and the partition's tree,
so they arrive earlier than the budget says, relative to the registers.

The transfer-ready input ``mac_xrdy_ready`` gives the top 0.8 ns rather
than the 0.5 ns of the west share and the clock offset. At 4.7 ns the top
kept only 78 to 109 ps of it at the slow corner (runs 26), while the
partition had about 1.9 ns of its inside part to spare, so 0.3 ns moved to
the top. Its minimum is -0.2 ns, as at the receive inputs: the input comes
through one port buffer at the west edge, which delivers it as early as
0.05 ns before the mean at the fast corner, and a minimum of 0.0 ns left
only 12 to 22 ps there, reached by moving that buffer 200 to 300 um away
from its pin. The partition's hold repair now covers the early data, and
the top's buffer stays by its pin.

The buffer-write ready ``bw_ready`` has the same minimum of -0.2 ns. It
crosses the spine from the east edge in about 0.06 ns at the fast corner,
and 0.27 ns of its maximum is left at the slow corner. A first top built
against the budgets held it to a minimum of 0.0 ns with a delay cell,
which cost 0.66 ns at the slow corner and broke the maximum by 0.40 ns,
because a cell's delay is about three times as long there. The partition
had about 0.57 ns of hold to spare at this input.

The ports that face the top's own logic (``cmd_*``, ``rsp_*``,
``alloc_*``, ``infl_*``, ``reg_*``) are registered on both sides, so one
``core_clk`` cycle of 9.224 ns (after uncertainty) is split between the two
levels. The top's part is the longer one. For the southmost partition it
holds about 2.2 mm of spine to the north strip, the command dispatch, the
report merge, the quota arbiter and the one-cycle check of a release against
``infl_*``, about 3.5 ns at the slow corner. The partition launches or
captures at registers near its east edge in about 0.8 ns. The top receives
6.7 ns and the partition 2.52 ns. The report ready ``rsp_ready`` leaves a
register at the top and drives the hold enables of the partition's report
register and skid buffer, so the partition keeps 4.02 ns of its cycle and
the top 5.2 ns.

Scan ports get 14 ns in shift, which is the top's 20% of 50 ns and 4 ns for
the top's chain wiring between the south test pins and the partition's
east edge. The first flat timing measured 1.3 to 2.0 ns of that wiring in
functional mode and 12.05 ns of arrival in shift at the northmost
partition, against a first budget of 12 ns. In functional mode the scan
ports get 45% of the period, and in the flow that share at the functional
clocks closes the shift paths, because
``scan_en`` and ``test_mode`` are left free there. These two controls are
timed on ``core_clk``, and their paths to ``rx_clk`` registers fall under
the crossing bound below. Sign-off holds both at a constant in every mode.

Hold at the receive inputs
--------------------------

The top has no ``rx_clk`` registers, so a hold requirement that the
partition's abstract publishes at ``mac_rx_*`` would have to be met with
delay cells on the top's 36 inputs of each port. The partition therefore
absorbs its own hold. Its input registers sit on a short branch of the
``rx_clk`` tree at the west edge.

The receive inputs (``mac_rx_*`` and ``scan_in[4]``) count from the clock
edge at the partition's ``rx_clk`` pin, not from the mean arrival at its
registers, because the top sends them beside the clock and not from a
register. The first budgets counted from the mean with a minimum of -0.6
ns, which assumed a mean insertion of at most 0.6 ns. The routed tree
measured 0.53 ns at the fast corner and 1.22 ns at the slow corner, and
flat timing found the data 1.04 ns ahead of the mean at the slow corner
(runs 09). No single figure from the mean fits both corners, while from
the pin the data arrives within 0.05 ns of the edge at both. The minimum
of -0.2 ns covers the top's port buffers, and hold repair in the
partition then holds every input register against data that changes
just before the edge reaches the pin.

Resets and crossings
--------------------

``core_rst_n`` and ``rx_rst_n`` are asynchronous. Each is bounded by a
maximum delay of one period of its own clock to the first stage of its
synchronizer, with hold cut. The crossings between ``core_clk`` and
``rx_clk`` inside the partition are bounded by one period of the capturing
clock, with hold cut. No clock groups are used, because they would remove
these bounds.

In the flows' mode the test controls reach the ``rx_clk`` registers too, so
the top bounds them like a crossing, by one receive period, with hold cut.
Their input delay counts from the ``core_clk`` arrival at a register near
the mean, which a bound that ignores clock latency still counts while it
drops the partition's receive insertion. The bound is therefore about 3 ns
tighter at the top than its reason says (3.06 ns of arrival at the slow
corner). The top's flow buffered each control as one tree for the whole
die, and that tree reached ``u_port0`` past both the bound and the budget
(runs 14). Each partition's controls therefore come on a chain of their own
from the south test pins, one ``buf_8`` every 350 um up the spine, and the
bound stays as it is. The chains are laid right after global placement,
before the clock tree, legalized with the top's logic and routed with it,
and repair leaves them alone.

How the top meets these budgets
-------------------------------

Sign-off times the top against the partition's timing views, whose checks
at an input pin are the partition's own needs, which are looser than its
budget. The top's flow therefore reads budget views instead: copies of the
partition's views in which every input pin's setup and hold checks against
its budget clock are those that its budget sets, with 0.08 ns of margin on
each side (``flow/budget_views.py``, made by ``make
budget-views-cedar_wbm`` from the partition's flow constraints and its
published mean insertion). A pin counted from the mean arrival gets a hold
check of the insertion plus the minimum, and a setup check of the period
less the insertion and the maximum, each corrected for the clock
uncertainty that the timer adds. A pin counted from the clock pin gets the
same without the insertion. Placement, the clock tree's repair, global
routing and the hold ECO on the routed top all see these checks, so the
top's own repair keeps every partition input inside its budget.

Shift mode
----------

In shift every clock runs at 50 ns and every partition port gets 12 ns,
the scan ports 14 ns, with the same minimum delays as in functional mode.
