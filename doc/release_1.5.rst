Cedar-WBM release 1.5
=====================

Release 1.5 is a base-layer revision of both levels that mends four faults
of the RTL against the requirements and the interface specification: an
abort's ABORT_DONE that left before the MAC had taken the exchange's last
XFER_RDY word, command intake that a stalled MAC or buffer port stopped
for every port, frame-store pointers that a reset asserted next to a clock
edge could split, and drop counts that a receive reset could show as a
value the port never held. Both levels are laid out again from the mended
RTL. The outlines, signal ports, pins and pin orders are release 1.4's.
Its sign-off inputs are those of commit 74c47a7; its figures come from
runs 31, made by ``make release`` from a clean checkout of that commit.

What changed since 1.4
----------------------

The logic
~~~~~~~~~

- The transfer-ready builder reports idle only once the MAC has taken the
  last word of an XFER_RDY, so an abort's ABORT_DONE comes after it
  (interface specification, section Abort).
- The exchange sequencer takes a finished grant only while the builder is
  idle, and an abort only once no frame of the exchange is in a landing
  context and the tally and the builder are idle. It therefore never waits
  on ``macP_xrdy_ready`` or ``bwP_ready``, and commands for every port are
  still taken and answered while an exchange waits for its MAC or buffer
  port (section Where requests meet). The sequencer's other waits are on
  the command processor's own ``cmd_rsp_ready`` and on internal arbiters.
- Each frame-store pointer is one register kept through a reset
  (``write_gray`` on the receive side, ``read_pointer`` and ``free_gray``
  on the core side), decoded where its binary value is compared, and moved
  only by step and clear requests held one cycle in flops without a reset.
  A reset's assertion can no longer change a kept pointer's input near a
  clock edge or leave two views of a pointer apart. The free pointer's
  Gray code reaches the receive side one core cycle later than before, and
  translation takes a slot one cycle later per frame.
- The receive side's Gray drop counts keep their value through a receive
  reset, stand still until the flush handshake, and are then loaded with
  the counts since the reset; the receive side drops its in-reset flag a
  cycle after the load, and the core side reads NO_CREDIT and CLOSED_DROP
  as 0 while it sees that flag. A read returns the old count, 0, or the
  count since the reset.

Checks
~~~~~~

- Two testbench runs, ``abort_xrdy`` (an abort at each of 40 edges of an
  XFER_RDY whose MAC takes words in about half the cycles and then holds
  the last) and ``intake_stall`` (commands for every port behind a MAC
  that holds ``macP_xrdy_ready`` low, and behind an abort whose frames
  ``bwP_ready`` holds back), fail on release 1.4's RTL and pass. The
  testbench has 12 runs, the most that sign-off takes.
- ``make reset-window`` builds the testbench with register probes bound
  into the RTL and runs it in four states. It asserts receive resets at
  frames' last edges and core resets in landings, lets a kept pointer keep
  its old value at the edge that the assertion moved, puts a mix of old
  and new bits into a drop count's synchronizer whenever its input moves
  by more than one step, and requires every port to open again with four
  credits and every count read to be the old count, 0 or a count since
  the reset. It fails on release 1.4's RTL. ``make reset-window-bad`` puts
  each of the two mended reset faults back into a copy of the RTL and
  must see the check fail on both; CI runs both.
- Sign-off's faults check puts the two other mended faults back (an early
  idle of the builder, a sequencer that waits on a stalled port) and sees
  the bench fail on each.

Documents
~~~~~~~~~

- The interface specification corrects two sentences (the credits
  returned around a core reset, and when a release is dropped) and gives
  ten rules that a reader had to guess: the ring's busy answer to a header
  in the cycle of a missing data word, the request's status field,
  ``macP_rx_err`` on other words than ``eof``, the frames freed by a core
  reset, the pages a burst is granted, the next burst of an aborted
  exchange, reports held back, repeated frames, BUF_BASE's width, and when
  BUF_BASE and PORT_ID may change. The design does not change for them.
- The interface specification and the plan state what the mends change:
  sections Abort, Where requests meet and Resets, the plan's hazards, its
  crossings paragraph, its section Freeze and its section Verification.

Layout
~~~~~~

- The mended RTL took the partition to 54.3% to 54.8% utilization after
  placement at the synthesis tool's medium effort, over the floorplan
  rule's 52% +- 2. The partition is now synthesized at high effort (the
  top stays at medium), which gives 53.3%. High effort leaves out two
  write-path registers that nothing reads after its logic
  (``previous_data[57]`` and ``[61]``), so the partition has 4,187
  registers.
- The flow is release 1.4's: the same floorplans, port budgets, fill,
  spare islands, hold and slew ECO stages. No ECO script or metal-only
  edit is needed beyond the flow's own stages. Release 1.3's quota edit
  and its two-step build run at release 1.3's commit 5aa286e.

Sign-off
--------

Release 1.5 was built from a clean clone of commit 74c47a7 beside the
locked limits into an empty build folder (runs 31). ``make release``
passed both levels' whole sign-off with the extra and density rules and
``--record``, and then stopped at its first step on the spare table: the
partition's farthest register lies 200.1 um from a spare island, 0.1 um
over the plan's bound. The release's remaining steps ran by hand on the
same build, in the command's order.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Result
   * - ``wbm_port``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, levels, record not
       applicable)
   * - ``cedar_wbm``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 31 passed (frozen, rebuilt, record not applicable)
   * - ``wbm_port``
     - release bars
     - SIGNOFF PASS, 31 passed
   * - ``cedar_wbm``
     - release bars
     - SIGNOFF PASS, 32 passed
   * - ``wbm_port_metal_eco``
     - whole sign-off with the extra and density rules, ``--record``
     - SIGNOFF PASS, 31 passed; base layers, logic, ports, pins, pin
       order and outline frozen with 0 changes

Flat timing passed 1,542 rows in func, shift and the flows' mode. The
budget table, pin orders (signal orders unchanged; the generated file
changed in the placement of the top's read-return stages), IR report,
one-abstract check, unit cells and density table were made again, and the
hand-off was made: 47 files and its manifest, matching the manifest's
SHA-256 sums. The spare table failed on the partition's reach of 200.1 um,
and is not made again for this release.

Figures
-------

Every figure comes from runs 31, on the build that ``make release`` made
at commit 74c47a7: the whole sign-off runs of its first step with the
kit's extra and density rules, and the steps run by hand after it on the
same build. Release 1.4's figures are those of runs 30.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5
     - Release 1.4
   * - Setup slack, slow corner with 5% OCV
     - 0 ns at 9.524 ns
     - partition +0.306 ns, top +1.116 ns, flat +0.485 ns in func and
       +0.382 ns in the flows' mode
     - +0.652, +1.222, +0.620
   * - Hold slack, fast corner
     - 0 ns
     - partition +0.115 ns, top +0.109 ns, flat +0.058 ns
     - +0.106, +0.123, +0.046
   * - Landing of a 2048-byte frame, header to first buffer write
     - 280 and 12 cycles
     - 266 and 9
     - 265 and 8
   * - Partition port budgets, four slots
     - every group, 50 ps inside its limit
     - 1,542 of 1,542 flat rows pass in func, shift and the flows' mode;
       the least margin of any group, mode, corner and slot is 114 ps
       (command, page grant and register inputs)
     - 1,542 rows pass; least margin 136 ps
   * - Static IR drop per rail
     - 2.0% partition, 1.0% top, 3% summed
     - partition 0.098% (VDD) and 0.106% (VSS), top 0.097% and 0.081%,
       sums 0.194% and 0.187%
     - sums 0.198% and 0.217%
   * - Power, typical workload
     - none
     - partition 26.2 mW, top 120.1 mW with its four partitions
     - 25.3, 116.9
   * - Cells after synthesis
     - 32,000 partition, 26,000 top
     - partition 16,702 (15,937 logic cells, 4,187 registers) at high
       effort, top 6,275 (5,899 logic cells); the die 73,083
     - 17,127 and 6,275
   * - Partition utilization, cells over core less memories
     - 52% +- 2
     - 53.3% after placement with the spares
     - 53.1%
   * - Spare islands
     - every register within 200 um (the plan's target)
     - partition 27 islands, 200.1 um, missed by 0.1 um; top 59 islands,
       145.2 um; all free
     - 195.3 and 139.9 um
   * - Density
     - the kit's global and 800 um window bounds
     - every layer of both levels inside its bounds; the closest are the
       partition's GatPoly at 15.51% (minimum 15%) and the top's Activ
       at 36.06% (minimum 35%) (``doc/density.rst``)
     - every layer inside its bounds; the top's Activ at 35.91%
   * - DRC and LVS
     - clean
     - clean at both levels with the density and extra rules, and at the
       release bars; the rehearsal with the density and extra rules
     - clean, with the density rules
   * - DRC time with fill
     - none
     - partition 1,367 s, top 3,130 s with the extra and density rules;
       at the release bars 367 s and 1,619 s
     - 1,570 s and 3,743 s; at the release bars 549 s and 2,423 s
   * - Line and branch coverage
     - 90%
     - partition 99.4% and 98.9%, top 99.1% and 98.7%
     - 99.4% and 99.3%, 99.1% and 98.9%
   * - Mutants caught by the testbench, all and control
     - 85% and 70%
     - at the release bars, partition 28 of 30 and 17 of 20, top 30 of
       30 and 17 of 20; partition 18 of 20 in control with case C of
       ``intake_stall`` (commit 533bb59)
     - partition 28 of 30 and 18 of 20, top 30 of 30 and 18 of 20

The mutants are drawn anew from the changed RTL, so their numbers differ
from release 1.4's. The survivors and what covers each:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Covered by
   * - partition, all
     - 27, a bit of an exchange's burst start beyond 1 MiB stuck at 0
     - caught by the ``far_burst`` extra bench, which the release bars do
       not count
   * - partition, all
     - 30, translation's ``stage_len[10]`` held at 0 between takes
     - proved equal where the partition reads translation
       (``make prove-mutants``, runs 20's proof, run again)
   * - partition, control
     - 93, the landing context 1 term of ``abort_landed`` stuck at 0
     - caught by case C of ``intake_stall`` from commit 533bb59, which
       aborts every exchange index with its frame in each landing context
   * - partition, control
     - 99, a header field stored from an idle word
     - proved equal where the partition reads the receive side (runs
       20's proof, run again; 97 in that draw)
   * - partition, control
     - 111, the transfer-ready builder's OX_ID loaded while idle
     - proved equal through the exchange control (runs 32)
   * - top, control
     - 98, the transfer-ready builder's length loaded while idle
     - proved equal through the exchange control (runs 32)
   * - top, control
     - 99, the write path's restart pointer with ``kept[land_pointer]``
       stuck at 1
     - proved equivalent at the level's ports (``make
       prove-flush-mutants``, runs 20's proof, run again; 98 in that draw)
   * - top, control
     - 108, the write path's land pointer toggle inverted
     - not covered: it changes only ``bw0_data`` while ``bw0_valid`` is
       low, which the interface specification leaves undefined (107 in
       release 1.4's draw)

What the chip team receives
---------------------------

A new GDS of both levels, filled, with the same outlines, signal pins and
pin orders as release 1.4 (``make pin-order-check``, runs 31), and new
LEF, Liberty and SPEF views. The partition's behaviour at its pins changes
as the interface specification now gives it: ABORT_DONE follows the last
XFER_RDY word, commands are taken while a port is stalled, and NO_CREDIT
and CLOSED_DROP read 0 while a receive reset's flush is seen.

Known limits and listed misses
------------------------------

- The partition's setup slack fell from +0.652 ns to +0.306 ns. Its worst
  path is now the page-grant input ``alloc_gnt_page[3]`` to its input
  register in the page requester, through four inverters of placement
  repair: an input path against its budget, whose register the new
  placement put farther from the pin. The flat run, which times the pin
  from the top's real driver, reads +0.485 ns. The top's setup slack fell
  from +1.222 ns to +1.116 ns on the ``rel_valid`` input to the release
  queue's page registers, in the top's own logic, which this release does
  not change.
- The reset-window check stands beside sign-off's bench, not in it: the
  bench may not reach inside the design, and takes at most 12 runs. It
  gives a mixed outcome only to the kept Gray pointers (their old value)
  and to the count synchronizers' first stages (a random mix of old and
  new bits); the one-cycle request flops of the mend are tested with all
  old or all new values, not flop by flop.
- ``intake_stall`` finds which landing context a frame takes from the
  order in which the write path fills them, not from the design. Its
  bound of 64 cycles is the testbench's, well over the specification's
  rates.
- The mutant numbers follow the RTL, so release 1.4's records name the
  same changes with other numbers. Every survivor at the release bars is
  proved equivalent where the level reads its unit, or caught by a later
  testbench case, except the top draw's 108 (the write path's land
  pointer toggle), which changes only ``bw0_data`` while ``bw0_valid`` is
  low, which the interface specification leaves undefined.
- The proofs of the partition's survivors 30 and 99 hide outputs that the
  partition does not read, and those of the transfer-ready builder's
  survivors hold only with the exchange control as its only driver; that
  the RTL reads and drives them only so was checked by reading it, not by
  a tool.
- Carried from release 1.4: neither extraction counts the fill's
  capacitance; the top's Activ density lies near the kit's minimum; in
  the flows' mode the test_mode tree is not timed as in a sign-off mode
  and the top's own north and south port buffers are not placed by their
  pins; the top's grid has no Metal5 straps outside the free-list
  memories; a register added by a metal-only change would join no scan
  chain; the partition's own reject of a quota over 8 cannot be reached
  from the top; in shift mode the flat run has no removal check to time.
