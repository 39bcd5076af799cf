Cedar-WBM design review
=======================

Before design work began, the plan was reviewed by readers who had only
the requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and each finding below comes with the case that
fails. The plan was fixed for every finding, no requirement was eased, and
a finding stays open until the test or run that covers it passes.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 30 8 30 22 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A 512-byte last frame arrives about 141 cycles into the landing of a
       2048-byte frame. The write path is busy until cycle 268, so the
       short frame waits 128 cycles against a header latency of 12.
     - high
     - Header latency is counted from the later of the frame's arrival
       edge and the edge after the previous frame's last accepted write.
       The next frame is translated while the current one lands, so no gap
       is left.
     - Workload run with mixed frame sizes, including short frames right
       behind full ones, reporting ``header_cycles`` over all frames.
     - passes: workload run, 8 cycles
   * - 2
     - The synchronizer was counted from the end word's sampling edge,
       but the pointer moved only after the input register and the
       repeater stage. At the worst clock phase the chain took 12 to 14
       cycles.
     - high
     - The pointer moves one ``rx_clk`` cycle after the end word, and the
       frame-store read and alignment run beside the lookup and page-map
       read. The chain is 9 cycles and a full landing 265.
     - Workload run long enough for the 106.25 and 105 MHz clocks to
       drift through every phase, reporting the largest
       ``header_cycles``.
     - passes: workload run, 8 cycles
   * - 3
     - An 8-page grant arrives in the cycle of a frame's lookup. Its eight
       page-map writes hold the single port, and the header latency
       reaches 21 cycles.
     - medium
     - Translation reads have priority on the page map's port over grant
       writes and report reads.
     - Run with commands and grants arriving during sustained traffic on
       the same port.
     - passes: workload run
   * - 4
     - The free list is empty, with head and tail on word 100. One
       release goes into the tail's combining register, the head then
       prefetches word 100 from memory and hands out a stale page that is
       still in use.
     - high
     - The head prefetches only words that the tail has written, and pops
       from the combining register when both are on the same word.
     - Free-list pipeline model, and a bench run that drains the free
       list and refills it one release at a time.
     - passes: free-list model and pages run
   * - 5
     - With every partition input registered, ``bw_ready`` low for one
       cycle is seen a cycle late. A beat is taken as sent and 8 bytes are
       lost, and an XFER_RDY word can be lost the same way.
     - medium
     - A ready input drives the hold enable of its output register and
       skid buffer directly. This is the one exception to registered
       partition ports.
     - Runs with random backpressure on ``bw_ready``,
       ``mac_xrdy_ready`` and ``cmd_rsp_ready``, checking every byte and
       word.
     - passes: backpressure run
   * - 6
     - ``rx0_rst_n`` pulses while slot 0 is landing. The receive side
       restarts with four free slots and writes a new frame into slot 0
       while the core reads it. A core reset alone makes the read pointer
       jump by several Gray codes, and the credits go wrong.
     - high
     - A one-sided reset flushes the frame-store crossing in both
       directions. Pointers move one step at a time, a started landing
       ends with one empty last beat, and a core reset returns one credit
       per occupied slot. Crossings are bounded by ``set_max_delay`` with
       hold cut, not by clock groups.
     - Reset of each domain alone in mid-traffic (each receive port with
       ``bw_ready`` held low, the core with all slots full, the ring
       during an access), each followed by an access in the first cycle
       after it, with credits counted. Each reset again at random points
       of traffic on all four ports with every ready input running free,
       and landings cut at their first, a middle and the last beat, with
       the flush cycle's outcome checked cycle by cycle.
     - passes: reset_core, reset_rx and reset_mid runs, and the
       reset-window check
   * - 7
     - After a core reset alone the free list reloads all 4,096 pages
       while the flash back end still holds 200 from before. Their later
       releases put duplicates on the list, and a port's held count goes
       below zero and wraps.
     - high
     - A core reset invalidates every page outside the free list. The
       back end shares ``core_rst_n`` and does not release pages from
       before it. Held counts stop at zero, and a release below zero is
       dropped and counted.
     - Core-reset run with a back-end model that keeps the rule, ending
       with 4,096 free pages and all held counts at zero.
     - passes: reset_core run and ownership model
   * - 8
     - A frame lost to a bad CRC leaves its burst incomplete, and without
       an abort the port runs out of exchange indices. If an abort freed
       the index at once, a late frame of the old exchange (same OX_ID
       from another initiator) would land in the new exchange's page.
     - high
     - An abort command is added on ``cmd_*``. Frames are matched on S_ID
       as well as OX_ID, and an index is given out again only after every slot
       occupied at the abort has been translated.
     - Page-ownership model with abort, and bench runs of an abort during
       landing, a bad-CRC frame followed by an abort, and a stale frame
       after its index is reused.
     - passes: ownership model and errors run
   * - 9
     - A 2,112-byte payload wraps inside its 2 KB slot and lands with its
       first 64 bytes overwritten and good status. A frame that starts
       inside its burst and ends past it writes into a page slot left from
       the previous burst.
     - medium
     - The receive side stops writing at 512 words and drops an oversize
       frame whole. Translation checks that RO is at least the burst start
       and that RO plus the length is at most the burst end.
     - Runs with an oversize frame and with a frame that ends past its
       burst, each dropped, counted and credited.
     - passes: errors run
   * - 10
     - An aborted page is reported and released while a frame is still
       landing in it with ``bw_ready`` held low. Pushing the release gives
       the page two owners, dropping it leaks the page, and stalling the
       shared queue starves the other three ports.
     - medium
     - A page is reported only after it has left ``infl_*``. A release
       that still hits an in-flight page is parked in a one-entry register
       of its port and counted, and the queue does not stall.
     - Release-check pipeline model, and a bench run with a back end that
       releases early.
     - passes: release-check model and errors run
   * - 11
     - At 2,200 by 570 um a partition has 631,000 um2 outside its
       memories. About 3,500 scan flops and 12,500 other cells need about
       420,000 um2 once placed, which is 66% rather than 52%.
     - high
     - Utilization is the placed cell area over the core less the
       memories, held to 52% within 2 points by the project's script. The
       first estimate becomes 2,400 by 600 um and a die of 2,750 by 2,750
       um, to be replaced by the first synthesis times 1.2.
     - Placement of the partition from its first synthesis, with the
       utilization script in CI.
     - passes: 53.2% after placement with the spare islands (runs 22),
       checked in CI
   * - 12
     - The top has no ``rx_clk`` registers, so the partition's hold arcs
       at ``mac_rx_*`` include its receive-tree insertion. The top then
       adds about 1 ns of hold delay on 148 inputs, and a partition budget
       taken from the top's figures misses by about 0.9 ns in flat timing.
     - medium
     - The partition absorbs the hold at its receive inputs, whose
       registers sit on a short branch of its ``rx_clk`` tree, so its
       abstract's hold arcs are about zero. The budget table is checked
       against flat timing.
     - Flat timing of both levels on extracted parasitics, with every
       partition port against its budget in all four placements.
     - passes: flat timing (run 06) after the budget moved to 4.6 ns

A second review of the fixed plan found four more cases, and the plan was
fixed for each of them.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 30 8 30 22 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 13
     - After an abort, a frame that is already translated can write into
       a page that has been freed and given out again. The page needed to enter
       ``infl_*`` only before the frame's first write, so the abort's
       report could leave first. The page is then released, pushed and
       granted to another port before the frame writes into it.
     - high
     - Both pages of a frame are published in ``infl_*`` in the cycle that
       translation accepts the frame, and held until its last write is
       accepted or its landing is flushed. Aborted-page reports wait until
       every accepted frame of the exchange has landed.
     - Directed bench case.
     - passes: ownership model and directed case
   * - 14
     - Frames that arrive during a core reset lose their credits, and the
       port can hang.
     - high
     - The receive side owes one credit for each credited frame that it
       drops during a core reset, and returns it after the reset. An
       ``rx_clk`` reset restarts the MAC's count at four with no credit
       for the flushed slots, as the interface specification states.
     - Core reset with four credited frames on the wire.
     - passes: reset_core run
   * - 15
     - When the tail is one lap ahead of the head, the free list pops from
       the wrong register.
     - high
     - Word addresses are compared together with their wrap bits. The
       head pops from the combining register only on the same word in the
       same lap.
     - Pop, release and pop after a reset, in the bench and in the
       free-list pipeline model.
     - passes: free-list model and pages run
   * - 16
     - A core reset during a register access leaves the ring node waiting
       indefinitely.
     - medium
     - A core in-reset flag synchronized to ``ring_clk`` ends the pending
       access with an error status on the ring. The node answers busy
       until both sides of the crossing are idle.
     - Core reset during a ring access, followed by an access.
     - passes: reset_core run

Work after the plan found one more case, in the page-ownership model, and
the interface was changed for it.

.. list-table:: From the protocol models
   :header-rows: 1
   :widths: 4 30 8 30 22 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 17
     - An abort named only the port and RX_ID. One sent before its
       exchange's DONE was seen ended the next exchange that took the
       same index.
     - high
     - An abort carries the OX_ID and S_ID of the write that it ends, and
       one that does not match the exchange at its RX_ID is rejected.
     - Ownership model, and the errors run's aborts with a wrong OX_ID and
       a wrong S_ID.
     - passes: errors run

The review of release 1.2 found one more case, in its documents.

.. list-table:: From the review of release 1.2
   :header-rows: 1
   :widths: 4 30 8 30 22 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 18
     - The spare table generated in the release run gave the top's
       farthest register as 143.4 um and the spares' share as 7.3%, while
       the README, the release notes, the plan and the run record quoted
       148.1 um and 7.7%, figures of no kept log.
     - low
     - Every document quotes the table that the release run generates,
       which names the run's commit.
     - The release 1.3 run, which writes ``doc/spare_cells.rst`` again.
     - passes: runs 26, the same figures in every document

The review of release 1.3 found four more cases: one in its verification,
two in the layouts and one in the way the release is run.

.. list-table:: From the review of release 1.3
   :header-rows: 1
   :widths: 4 30 8 30 22 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 19
     - Since release 1.3 the top loads 8 into a partition's ``cmd_quota``
       for a quota of 9 to 15, so no partition inside the top sees a quota
       over 8. The partition's own REJECT of such a write on its pins, and
       its count in REJECTS, cannot be reached by the testbench, and a copy
       of the RTL without that check passed every run.
     - medium
     - The partition's answer is proved on its own pins. A write with
       quota 0 or 9 to 15 takes no index and is answered with one REJECT
       with its OX_ID, counted in REJECTS, and a write with quota 1 to 8 is
       rejected only with every index in use.
     - ``make prove-quota-reject``, and its bad case
       ``make prove-quota-reject-bad`` on a copy of the RTL without the
       quota check.
     - passes: runs 27, unbounded proof in 26.8 s, bad case fails with a
       trace
   * - 20
     - The top was built against the partition's abstract, not its
       budgets. The transfer-ready input met its minimum by 12 to 22 ps in
       the flows' mode, only because a post-route stage moved its input
       buffer 200 to 300 um away from its pin, and the test controls met
       theirs only through a post-route feed stage.
     - medium
     - The top's flow reads budget views of the partition, the test
       controls come on chains laid before the clock tree, both ready
       inputs hold themselves against data 0.2 ns early, and the
       post-route feed stage is gone.
     - Flat timing of every partition port group in func, shift and the
       flows' mode, at both corners and in all four slots, against 50 ps
       of margin.
     - passes: runs 30, every port group at least 136 ps inside its limit in
       func, shift and the flows' mode, both corners, four slots (1,542 flat
       rows)
   * - 21
     - No run had checked metal density, and neither level was filled.
     - medium
     - Metal fill in each level's database by the flow's density fill,
       Activ fill and the partition's TopMetal2 fill in the GDS, with lanes
       under the top's TopMetal2 stripes, whose pitch moved to 52.71 um;
       the metal-only stage fills again after its edit; all three sign-off
       configurations run the kit's density rules. Runs 29 measured the
       unfilled layouts: every metal and Activ under the kit's minimum.
     - drc with the kit's density rules at both levels, at the release
       bars, and the rehearsal's whole sign-off on the filled partition;
       ``make density-table`` and its bad case.
     - passes: runs 30, drc with the density rules clean at both levels at the
       release bars, and with the extra rules too; the rehearsal's whole sign-
       off passed on the filled partition; every layer inside the kit's bounds
       (``doc/density.rst``)
   * - 22
     - The release was four steps run by hand, and runs 26 failed twice on
       their order: the budget table without a run name, and the hand-off
       refusing flat tables older than the extraction.
     - low
     - ``make release`` runs every step in order from a clean checkout
       into an empty build folder and stops at the first that fails.
     - The release 1.4 run.
     - partly run: runs 30's ``make release`` stopped at its first
       failing step and named it, as it must; the release was completed by
       hand after the fix, and the command has not yet run end to end
   * - 23
     - The top's flow left a free-list memory input 23 ps over its slew
       limit at the slow corner (0.6175 ns against 0.5952 ns at sign-off),
       where the flow's own extraction read it just under.
     - medium
     - A stage after the top's hold repair sizes up the driver of every
       memory input over 0.55 ns on the extracted wires at the slow corner
       and routes the changed nets again.
     - The top's electrical check at sign-off.
     - passes: runs 30, 19 of 19 electrical items at the release bars
   * - 24
     - The release command's rehearsal step did not record its figures, so
       on a new base layout the rehearsal failed its record check against
       the release before.
     - low
     - The step records, as the levels' first step does.
     - The rehearsal's sign-off inside ``make release``.
     - partly run: runs 30 ran the rehearsal with ``--record`` by hand and
       it passed; the command with the fix has not yet run