Runs 32: proof of the XFER_RDY builder's OX_ID mutant
=====================================================

Mutant 111 of the partition's control draw survives every testbench run.
It inverts ``start`` as the condition of the ``frame_oxid`` load in
``wbm_xrdy_builder`` (line 52), and leaves the other fields as they are.
The mutated builder loads ``frame_oxid`` in every cycle in which it is not
busy and sees no start, and keeps it at the start edge. The burst's OX_ID is
then the one on ``oxid`` in the cycle before the start.

At the builder's own pins the mutant is not equivalent. With ``start`` and
``oxid`` free, the equivalence checker reports a difference on
``mac_xrdy_data[17]``, and a miter of the two builders in the open tools
fails in frame 13. The partition drives the builder only from the exchange
control, though. ``xrdy_oxid`` is ``field_oxid``, which changes only while
the context is read, and ``xrdy_start`` is high only in ``SEQ_START_XRDY``,
five or more cycles later. The builder reports idle only once the MAC has
taken the last word, so it is never busy in the cycle before a start, and
``frame_oxid`` holds the value that the original loads at the start edge.

These runs were made on the working tree on top of commit 20fb8c6, whose
``rtl/`` sources they read.

Method
------

``make prove-xrdy_oxid_idle`` compares the original and the mutant
through ``tests/cases/mutant_proofs/wbm_xrdy_pair_observed.sv``. The
wrapper holds ``wbm_exchange_control`` and ``wbm_xrdy_builder`` wired as
in ``wbm_port`` and shows every output of the exchange control and the
builder's ``mac_xrdy_*`` pins. Only ``xrdy_idle`` stays inside, and it does
not depend on ``frame_oxid``. Every other input of the pair is free in
every cycle, so no assumption is made about the command intake, the
exchange table, the context memory, the page map or the MAC. The
equivalence checker answers, so it runs this proof, in mode reset from a
reset of two ``core_clk`` edges with registers free. A first job proves
the mutant's netlist equal to the mutant's RTL.

The bad case, ``make prove-xrdy_oxid_busy_grant``, applies the mutant to
a pair in which a start can follow the last word's load. Both sides get
two edits: the sequencer takes a finished grant without ``xrdy_idle`` (in
``SEQ_IDLE`` and in ``start_taken``), and the builder reports idle as soon
as it is not busy (``idle = !busy``, the early idle that the testbench's
``xrdy_idle_early`` fault puts back).

Results
-------

.. code-block:: text

   prove-xrdy_oxid_idle synthesis: PASS (exit 0, as expected)
   prove-xrdy_oxid_idle: mutant against the original
   prove-xrdy_oxid_idle: 17 s
   prove-xrdy_oxid_idle: PASS (exit 0, as expected)
   prove-xrdy_oxid_busy_grant synthesis: PASS (exit 0, as expected)
   prove-xrdy_oxid_busy_grant: mutant against the original
   prove-xrdy_oxid_busy_grant: 5 s
   prove-xrdy_oxid_busy_grant: PASS (exit 1, as expected)

The checker's verdicts are in ``tools/log_excerpts.rst``. In the bad case
it reports the difference at ``mac_xrdy_data[16]``, the lowest bit of
OX_ID in the fifth word of the XFER_RDY. The open-tool miter
(``clk2fflogic``, induction and PDR from all-zero registers) was run on
the same wrapper as a cross-check and agrees.

.. list-table::
   :header-rows: 1

   * - Pair compared
     - Checker
     - Miter and PDR
   * - the builder alone, free ``start`` and ``oxid``
     - differs, ``mac_xrdy_data[17]``
     - differs in frame 13, 0.2 s
   * - the pair as in the partition
     - proved, 17 to 20 s
     - proved, invariant of 271 clauses at frame 18, 4 s
   * - grant taken without ``xrdy_idle``
     - proved
     - proved, 4 s
   * - builder idle as soon as it is not busy
     - not run
     - proved, 6 s
   * - both edits (the bad case)
     - differs, ``mac_xrdy_data[16]``, 5 to 6 s
     - differs in frame 61, 7 s

Either guard alone keeps the mutant hidden. With the sequencer's grant
taken without ``xrdy_idle``, ``SEQ_START_XRDY`` still waits for idle, and
idle comes at least one cycle after the builder stops being busy, because
the last word is still in the output register then. The bad case
therefore removes both.

Not checked
-----------

- The checker's proof starts from a reset of two ``core_clk`` edges, and
  the miter from all-zero registers, which are the reset values of both
  units. Both units share ``core_reset_n`` in ``wbm_port``.
- The proof covers the pair on its own inputs. That only the exchange
  control drives ``start`` and ``oxid`` in ``wbm_port`` was read from the
  RTL.
- The builder alone and the two single edits were run by hand, not by a
  make target, and the miter has no make target.
