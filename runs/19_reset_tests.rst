Runs 19: every reset alone, with free-running ready inputs
==========================================================

Release 1.0 left two receive-reset cases of the interface specification
open, and the testbench held ``bwP_ready`` low around every receive reset,
so the cases that the buffer's back-pressure creates had never run. These
runs settle the specification, test each reset alone in traffic, and look
again at the surviving mutants. No test failed, so the RTL and both layouts
stay as released.

Specification and model
-----------------------

The interface specification (section Resets) now names the flush cycle: the
``core_clk`` cycle that begins at the second ``core_clk`` edge after
``rxP_rst_n`` falls, or the third after a metastable first stage. The beat
presented in that cycle decides the landing. A last beat lands and no flush
beat follows it, any other started landing ends with one flush beat after
its presented beat is taken, and frames that had not started are discarded
without a report. A presented beat is never withdrawn. A frame translated
after the flush presents its first beat in the cycle after the flush beat
is taken. The section also gives the outcome of a frame, a command and a
ring request on the first edge after each reset.

The reference model used to end the landing at the moment the bench
asserted the reset. It now records the reset and decides at the sampler's
third ``core_clk`` edge, from the beat on the port in the flush cycle, and
it counts the kinds of flush cycle that it met.

The new run
-----------

``reset_mid`` (seed 9) runs traffic on all four ports with ``bwP_ready``
high 30, 50, 70 and 90% of cycles, the transfer-ready and report ready
inputs also random. In that traffic it asserts each receive reset twice,
the ring reset once (during a write) and the core reset once, in a random
order at random cycles and phases. A frame starts on the first
``rxP_clk`` edge after each receive reset and must be dropped as closed. A
command, a frame on every port and a ring request start on the first edge
after the core reset, and a ring read on the first edge after the ring
reset must be answered. Every exchange that lost a frame is then aborted,
and credits, counters and pages are checked. It then cuts landings with
frames waiting in the slots: at the first beat on port 0, a middle beat on
ports 1 and 3 and the last beat on port 2, each held by ``bwP_ready`` low so
that the flush cycle meets it, and twice between two landings on port 1.
There the flush cycle meets the next frame's first beat while the frame
before it ends, and a frame that arrives after the reset must follow the
flush beat in the very next cycle.

.. code-block:: text

   89780.0 ns: ring reset, first read status 0, write     dropped
   259476.6 ns: rx1 cut between two landings: next frame follows the flush beat at once
   299900.0 ns: flush cycles held 0 3 4 1 0, free 4 0 2 0 0, 7 with frames discarded
   PASS test=reset_mid,seed=9                 3.1 s

The flush-cycle counts are, in order, no landing started, first beat, middle
beat, last beat, and a started landing with no beat presented. The run
fails if no flush cycle held a first, a middle or a last beat, or none met an
idle port and discarded a waiting frame. Seeds 10 and 11 pass too. A patch
that withdraws a held last beat during a flush (``tests/cases``) fails the
bench and is a fault of both sign-off configurations. Both levels' faults
checks passed in 38 to 44 s.

Surviving mutants
-----------------

Mutant 27 of the partition (bit 8 of a burst start stuck at 0) needs a burst
that starts at 1 MiB. The write command has no offset, and a burst moves on
only by landed bytes, so the ``far_burst`` run lands 1 MiB on exchange index
3 in 42 s of simulation. That is longer than the main run list allows, so
the run is an extra bench of both configurations. With it the partition's
mutants check caught 27; at the release bars the extra bench is not
counted.

Mutants 30 and 97 differ from the original at their units' ports, so they
are not equivalent there. They change only outputs that the partition
ignores: the translation's sizes while ``accept`` is low, and the header
fields of a slot that holds no complete good frame. ``make prove-mutants``
proves each unit equal to its mutant through a wrapper that hides exactly
those outputs, the first with the equivalence checker (2 s) and the second
with a miter and PDR in the open tools (45.5 s), because the checker gave
no answer. That the partition never reads the hidden outputs was checked by
reading the RTL, not by a tool. ``make prove-mutants-bad`` sees both
methods report a mutant that the partition does read.

Mutants 111 (partition) and 98 and 107 (top) sit in the write path's
restart pointer after a flush. Each was applied by hand to a copy of the RTL
and ``reset_mid`` still passed, the between-landings cuts included. The
pointer is loaded in every flush cycle, so only its value in the last one
counts, and both landing contexts are never busy in that cycle. Runs 20
prove 111 and 98 equivalent at their levels' ports and show where 107
differs.

CI
--

The bench took 6 min 20 s to build, and 20 min inside sign-off's checks,
because the simulator had inlined every task into one coroutine of 46,000
lines. Ring requests and phase ends now run in one process each, and each
run in its own, so the C++ falls from 14.6 to 8.8 MB and the bench builds
in 37 s. The runs' results are unchanged: four runs give identical logs,
and four shift by a few hundred ns because random words are drawn in
another order.

.. list-table::
   :header-rows: 1

   * - Check, at -j 4 beside the other CI jobs
     - 6f26baa (s)
     - 8e7b420 (s)
     - 677c7be (s)
   * - partition: lock, design, bench, coverage, mutants (and faults at
       677c7be)
     - 2,311
     - 601
     - 477
   * - top: the same checks
     - 2,447
     - 636
     - 488
   * - whole ``.ci/run``, empty HOME
     - 2,460
     - 641
     - 491

At 677c7be CI also runs sign-off's faults check, and the machine was
otherwise idle, while at 8e7b420 two formal proofs ran beside it. The other
checks of CI (synthesis, placement, equivalence and early sign-off of the
partition, early sign-off of the top) take under a minute each and run
beside the two sign-off jobs.

Not checked here
----------------

- The bench's log pads some words of its reset messages with spaces
  (``write     dropped``); the checks do not read them.
