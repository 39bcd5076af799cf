Runs 28: both levels against the partition's budgets
====================================================

Release 1.3 met every partition port budget, but the top was built against
the partition's timing views, whose checks are the partition's own needs
and looser than its budgets. The transfer-ready input reached its minimum
by 12 to 22 ps in the flows' mode only because a post-route stage moved its
input buffer 200 to 300 um from its pin, and the test controls met theirs
through a post-route feed stage. These runs build both levels from the RTL
as it stands (the quota clamp in the top's logic) with the budgets split
again and the top's flow held to them.

Changes
-------

- ``mac_xrdy_ready`` gives the top 0.8 ns instead of 0.5 ns (maximum 5.0
  ns), and both ready inputs, ``mac_xrdy_ready`` and ``bw_ready``, hold
  themselves against data 0.2 ns early. The partition's flow repairs hold
  for that, and the top's flow constraints no longer time the
  transfer-ready input 0.05 ns early.
- The top's flow reads budget views (``flow/budget_views.py``): the
  partition's own views with each input pin's setup and hold checks set
  from its budget, its published mean insertion and 0.08 ns of setup
  margin. The hold margin is the flow's 0.1 ns.
- The test controls come on ``buf_8`` chains, one per control and slot,
  laid right after global placement and marked don't-touch, so that the
  resizer, the tree and repair leave them. The post-route feed stage and
  the input-buffer move are gone.
- The partition gets the top's hold ECO stage on its routed database
  (``make eco-wbm_port``).
- The partition's port buffers go back beside their pins after global
  placement, which had pulled them up to 960 um toward their logic.
- The test-feed hook also gives each gate behind a test control's port
  buffer at the top a chain of its own: ``test_mode``'s two reset bypasses
  and ``scan_en``'s inverter.

What failed on the way
----------------------

The first top against the budget views broke ``bw_ready``'s maximum by 0.33
to 0.40 ns in every slot. Its budget then still had a minimum of 0.0 ns,
which the top met at the fast corner only with a ``dlygate4sd3`` after the
input buffer. That cell gave 0.66 ns at the slow corner, where only 0.27
ns of the maximum was left. The minimum moved to -0.2 ns, which the
partition holds with 0.57 ns to spare.

The first sign-off timing of the rebuilt partition gave hold +0.021 ns,
on ``u_land_tally.burst_start[8]`` into the context memory's ``A_DIN[28]``,
and flat timing +0.004 ns on the same path. The flow had repaired hold on
estimated wires to +0.100 ns. The hold ECO stage on the routed partition,
with the wires extracted, brought it to +0.116 ns at sign-off and +0.056
ns flat.

The first run of the test-feed hook failed with ``ODB-0373``, because a
net marked don't-touch refuses new pins: the chains are now marked once
whole, and the antenna hook of global routing lifts the mark for the diode
it adds at each partition pin.

The partition's setup then fell to +0.316 ns, on the page grant input
``alloc_gnt_page[5]``, whose pin drove 211 fF of wire through two
``buf_2`` slew buffers to a port buffer beside the register 900 um away.
With the port buffers by their pins it is +0.652 ns. Moving the top's port
buffers as well broke the flat skew rows of ``cmd_*`` inputs and
``scan_out`` outputs at ``u_port0`` (0.326 and 0.323 ns against 0.300 ns),
so the top keeps its placement. Its input buffers of the ports that feed a
partition stand within 57 um of their pins.

In the flows' mode the flat recovery of the top's free-list registers from
``test_mode`` fell to +0.011 ns: repair had strung about 20 small buffers
between the south test pins and the two reset bypasses 1.9 and 2.4 mm to
the north. With chains to those gates too it is +0.476 ns.

Results
-------

Flat timing on sign-off's extraction (``signoff run --only timing`` at both
levels, then ``make flat-modes``) passed 1,542 of 1,542 rows. The least
margin of each group over func, shift and the flows' mode, both corners
and all four slots:

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Runs 26 (ps)
     - Runs 28 (ps)
   * - ``mac_rx_*``
     - max / min
     - 222 / 164
     - 387 / 188
   * - ``mac_xrdy_ready``
     - max / min
     - 78 / 12
     - 525 / 219
   * - ``bw_ready``
     - max / min
     - 221 / 63
     - 337 / 172
   * - ``cmd_*``, ``alloc_*``, ``reg_*`` in
     - max / min
     - 1,868 / 100
     - 2,624 / 124
   * - ``rsp_ready``
     - max / min
     - 3,783 / 217
     - 3,600 / 136
   * - ``scan_in[3:0]``
     - max / min
     - 1,878 / 49
     - 1,572 / 169
   * - ``scan_in[4]``
     - max / min
     - 523 / 281
     - 828 / 286
   * - ``scan_en``, ``test_mode`` (flows' mode)
     - max / min
     - 438 / 161
     - 673 / 203
   * - ``mac_credit`` out
     - max / min
     - 1,757 / 442
     - 1,708 / 441
   * - ``mac_xrdy_valid`` and the other transfer-ready outputs
     - max / min
     - 3,049 / 185
     - 3,043 / 300
   * - ``bw_valid`` and the other buffer-write outputs
     - max / min
     - 2,301 / 147
     - 2,553 / 196
   * - ``cmd_*`` and the other spine outputs
     - max / min
     - 404 / 133
     - 610 / 181
   * - ``scan_out[3:0]``
     - max / min
     - 3,614 / 139
     - 3,644 / 202
   * - ``scan_out[4]``
     - max / min
     - 3,572 / 315
     - 3,605 / 323

.. list-table::
   :header-rows: 1

   * - Figure (sign-off extraction)
     - Runs 26
     - Runs 28
   * - Partition setup / hold (ns)
     - +0.424 / +0.054
     - +0.652 / +0.106
   * - Top setup / hold (ns)
     - +1.242 / +0.106
     - +1.039 / +0.117
   * - Flat setup / hold, func (ns)
     - +0.406 / +0.036
     - +0.620 / +0.036
   * - Flat setup, flows' mode (ns)
     - +0.406
     - +0.476

The top's setup is 203 ps lower. Its worst paths are now the north inputs
with the 5.2 ns budget (``cmd_rsp_ready`` into the report merge,
``rel_valid`` into the release queue), whose pins drive about 155 fF of
wire before the first buffer. Across the rebuilds of these runs that
figure moved between +0.960 and +1.198 ns.

These layouts were built from the working tree of commit ccc49e4 in one
build folder. Metal fill was not yet in them. The release run (runs 30)
builds them again with fill.
