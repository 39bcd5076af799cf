Protocol models
===============

Two Murphi models check the page protocol of Cedar-WBM before its RTL is
written. The first follows the ownership of buffer pages through the
messages between the command processor, the partitions, the page allocator
and the flash back end. The second follows the release check and the free
list cycle by cycle, with every register of the pipeline. Both are checked
with rumur (Debian package ``rumur``), outside CI.

Running the models
------------------

You run every passing configuration with::

   make model

Each run writes its model with the run's constants into ``build/model/``,
generates the verifier with two threads, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of five minutes. A run fails
when the verifier reports a failed assertion, invariant or liveness
property, a deadlock, or does not finish in time. Logs and traces stay in
``build/model/NAME.log``.

You run the rules that were rejected with::

   make model-counterexamples

Each of these runs changes one or two constants of a model to a rejected
rule, and passes only when the verifier fails with the expected message.
The trace in its log is the counterexample.

Page ownership model
--------------------

The model is written at the level of messages. Each rule is one message
being sent or taken, or one step of a unit, and the rules interleave
freely. A message that its receiver does not expect in its state fails an
assertion. A page has exactly one owner at a time:

.. list-table::
   :header-rows: 1

   * - Owner
     - From
     - Until
   * - free list
     - reset, or a release that passes the in-flight check
     - a grant
   * - exchange
     - the grant that writes it into the page map
     - its PAGE or ABORT_PAGE report is sent
   * - report
     - PAGE or ABORT_PAGE is sent on ``cmd_rsp_*``
     - the report is taken
   * - back end
     - the report is taken
     - the back end releases the page, or a core reset

A page that a translated frame will write is listed in that port's
``infl_*`` entries while the exchange owns it. The listing is derived
from the frames in the slots, so it needs no state of its own.

.. list-table::
   :header-rows: 1

   * - Message or step
     - Rules
   * - write command, ACCEPT
     - ``send write command``, ``take write command``
   * - page request and grant (``alloc_*``)
     - ``grant page``
   * - XFER_RDY and the burst's data frames
     - ``frame arrives``
   * - translation, which lists the frame's pages in ``infl_*``
     - ``translate frame``
   * - buffer writes, the last of which removes the listing
     - ``first write``, ``last write accepted``
   * - PAGE and DONE
     - ``burst landed``, ``report page``, ``burst reported``
   * - abort, ABORT_PAGE and ABORT_DONE
     - ``send abort``, ``take abort``, ``aborted burst drained``,
       ``report page``, ``burst reported``
   * - delivery of every report to the command processor and back end
     - ``deliver report``
   * - release with the in-flight check
     - ``release page``
   * - reuse of an index freed by DONE or ABORT_DONE
     - ``take write command``
   * - core reset
     - ``core reset``, ``release page from before reset``

Each command carries a one-bit tag that stands for its S_ID and OX_ID. A
new command at an index gets the tag that no message of the previous
command at that index still carries.

The model checks the following:

- Every buffer write goes into a page that the frame's own exchange owns,
  so no page is written while it is free, reported, held by the back end
  or owned by another exchange.
- Every page of an exchange's current burst is owned by that exchange
  until it is reported.
- A port's held count equals the pages that it owns, reports or has at the
  back end, and a release never finds it at zero.
- A release never hits a page listed in ``infl_*``.
- An abort ends only the exchange that the command processor named.
- No frame of an earlier command waits in a slot once its index has been
  issued again.
- From every state, every exchange can end and every page can return to
  the free list (a liveness property), which also rules out deadlock.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``page_ownership``
     - ``page_ownership_abort_race``
   * - ports
     - 2
     - 1
   * - exchange indices per port
     - 2
     - 2
   * - pages
     - 3
     - 3
   * - frame-store slots per port
     - 2
     - 2
   * - pages per burst
     - 1 or 2
     - 1 or 2
   * - page limit per port
     - 2
     - 2
   * - exchanges open at once
     - 2
     - 2
   * - commands in flight
     - 1
     - 2
   * - reports in flight per port
     - 1
     - 1
   * - core resets per run
     - 1
     - 1

Two exchanges on one port with two slots are enough for a frame to be
translated while the previous one lands, and three pages with a limit of
two are enough for an aborted page to be granted again at once. An abort
can meet its exchange's DONE only when a write command is queued behind
it, which needs a second command in flight. That run has one port. On one
port the second command multiplies the states by about twelve (45,324 to
532,146), so both ports with two commands in flight would run far past the
limit.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Byte offsets and frame lengths. A one-page burst is one frame, and a
  two-page burst is either two frames or three frames whose middle one
  crosses the page boundary.
- Quotas above the grant. A grant may end after any page, which covers
  every quota, an empty free list and a port at its page limit.
- The grant order. Any pending request of any port can be served, and any
  free page can be granted.
- Frames dropped for a bad CRC, an oversize payload or a range error. A
  frame is dropped only when its exchange is idle, aborted, or of another
  command.
- Frames of an aborted exchange that arrive after the abort. The initiator
  stops at the abort, so only frames already in slots are left.
- A receive-side reset, the register ring and the cycle timing of the
  release queue (the free list model covers that timing).
- A back end that releases a page early. The back end releases only pages
  whose report it has taken.

Free list pipeline model
------------------------

The model advances one ``core_clk`` cycle per firing of its ``clock``
rule, and computes every register from its value at the start of the
cycle. The back end and the partitions act between cycles: a placement
ends, a page is released, or a faulty back end releases a page that is
still listed in ``infl_*``. The model starts right after the free list
reload, with every page on the list and the tail one lap ahead of the
head.

.. list-table::
   :header-rows: 1

   * - Register
     - Size in the model
   * - release queue
     - 2 entries of port and page
   * - park register
     - 1 page per port, 2 ports
   * - free list memory
     - 4 words of 2 entries, 8 pages
   * - tail combining register
     - 2 entries
   * - tail and head pointers
     - lap bit, word and entry
   * - head prefetch register
     - 1 word, valid flag
   * - free count (FREE)
     - 0 to 8

In one cycle, in this order:

#. The release at the head of the queue is compared with its port's
   ``infl_*`` entries. A hit goes into that port's park register, and
   anything else is pushed.
#. When the queue pushes nothing, one park register whose page has left
   ``infl_*`` is pushed.
#. A grant pops a page from the combining register when head and tail are
   on the same word in the same lap, and otherwise from the prefetch
   register. With the prefetch register empty, the pop waits.
#. A pushed page goes into the combining register at the tail's entry. The
   push that fills the last entry writes the whole word to memory, and the
   tail moves to the next word.
#. With the prefetch register empty, the head reads its word, provided the
   tail had already left that word at the start of the cycle. The word
   arrives in the prefetch register at the end of the cycle. A pop that
   moves the head to a new word empties the prefetch register.

There is no other stall or bypass. In particular a page released into an
empty list is not granted in the same cycle.

The model checks that every popped entry holds a free page, that no page
is pushed while it is on the list or listed in ``infl_*``, that FREE
equals both the number of free pages and the distance from head to tail,
that every free page sits at a position between head and tail, and that
every page can return to the list. Entries that hold no free page are
undefined in the model, so that a pop that reads one fails.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Conflicts between the two memory banks. The model reads one word and
  writes one word in every cycle.
- The reload after a core reset. The model starts when the reload is
  done.
- More than one faulty early release at a time, so a park register never
  overflows and no release is dropped.
- The quota arbiter and the held counts, which the page ownership model
  covers.

Results
-------

Each run used two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``page_ownership``
     - 3,079,348
     - 15,550,934
     - 194 s
     - no error, liveness holds
   * - ``page_ownership_abort_race``
     - 532,146
     - 2,226,263
     - 20 s
     - no error, liveness holds
   * - ``free_list_pipeline``
     - 158,657
     - 2,040,920
     - 68 s
     - no error, liveness holds

About half of each page ownership run is spent proving the liveness
property after the states have been explored.

Rejected rules
--------------

Every rule below was tried in place of the project's rule and fails. Each
counterexample is a testbench case.

.. list-table::
   :header-rows: 1

   * - Run
     - Rejected rule
     - First failure
     - Steps
   * - ``publish_at_first_write``
     - pages listed in ``infl_*`` from the frame's first write, and
       aborted-page reports that wait only for ``infl_*``
     - write into a page that its exchange does not own
     - 13
   * - ``abort_on_rxid_only``
     - an abort matched on its RX_ID alone
     - abort ended an exchange that it did not name
     - 17
   * - ``backend_keeps_pages``
     - a back end that releases pages from before a core reset
     - page put on the free list twice
     - 16
   * - ``prefetch_unwritten_word``
     - the head prefetches whenever the list is not empty
     - popped an entry that holds no free page
     - 18
   * - ``combine_without_lap``
     - pops from the combining register when head and tail are on the
       same word, ignoring the lap bit
     - popped an entry that holds no free page
     - 6
   * - ``push_in_flight_page``
     - every release pushed, with no park register
     - page put on the free list while a frame writes into it
     - 4

Each half of the first rule was also tried alone, and neither fails. With
``PUBLISH_AT_ACCEPT`` false the run explored 3,079,348 states, and with
``ABORT_WAITS_FOR_LANDING`` false it explored 3,605,508 states, both
without an error.

The first trace ends at the first write into the page that has already
been reported with ABORT_PAGE. Once the back end releases that page and it
is granted to another exchange, the same write lands in that exchange's
page.

bench case: abort before first write. On one port, a frame of exchange A
is translated and cannot start its first write (the write path is busy
with the previous frame, or ``bwP_ready`` is held low). Abort A, release
its ABORT_PAGE pages at once and issue a new write that gets them. Check
that ABORT_PAGE is not sent before the frame's last beat is accepted, and
that no beat of A reaches a page granted to another exchange.

bench case: abort meets DONE. Hold ``cmd_rsp_ready`` low while exchange A
at RX_ID 0 lands its last burst and queues PAGE and DONE. Send a write
that takes RX_ID 0 again, then an abort for RX_ID 0 with the OX_ID and
S_ID of A. Expect REJECT for the abort, and the new exchange must land
and report DONE as usual.

bench case: release from before a core reset. Let the back end take a
page, assert ``core_rst_n``, then grant one page to the same port. A
release of the page from before the reset is pushed, because the held
count is not zero, and the page is on the free list twice. The back-end
model must drop such pages, and the run must end with FREE at 4,096 and
every HELD at zero. A second release from before the reset with HELD at
zero must be dropped and counted in REL_DROPPED.

bench case: prefetch on an empty list. Drain the free list until head and
tail are on one word and the combining register holds the only free page.
Release a second page that completes the word, then pop in the next
cycles. Every pop must return one of the released pages.

bench case: pop, release, pop after reset. Right after the reload, with
the tail one lap ahead, pop one page, release one page, and pop again.
The second pop must return the page stored in memory (word 0, entry 1),
not the combining register's entry.

bench case: early release of an in-flight page. Release a page while a
frame of its port still writes into it. Expect REL_PARKED to count it,
the page to stay off the free list until its last beat is accepted, and
the page to be pushed after that.

Decisions for the specification
-------------------------------

The models settled these points, which the interface specification must
state:

- An abort carries the OX_ID and S_ID of the write that it ends, and an
  abort whose OX_ID or S_ID differ from those of the exchange at its RX_ID
  is answered with REJECT. By RX_ID alone, an abort sent before the
  command processor has taken DONE ends the next exchange at that index.
- Both pages of a frame are listed in ``infl_*`` from the cycle in which
  translation accepts the frame until its last beat is accepted, and an
  aborted exchange sends ABORT_PAGE only after every frame of it that was
  accepted has landed. Either half of this rule alone kept every page
  owned once in the model. The listing at acceptance is kept because it
  also parks an early release of a page that a translated frame has not
  started to write.
- The head prefetches a word only when the tail had left that word at the
  start of the cycle, so a word written in a cycle is read in the next
  one at the earliest.
- The head pops from the combining register only when head and tail are on
  the same word with the same lap bit.
- The free list takes one push per cycle. The release queue goes first,
  and a parked page is pushed in a later cycle in which the queue pushes
  nothing. The order among park registers is free.
- A page released into an empty free list can be granted from the next
  cycle on, not in the cycle of its release.
- The back end drops the pages it holds at a core reset. Stopping held
  counts at zero does not make up for a back end that releases them,
  because the port can hold new pages by then.
