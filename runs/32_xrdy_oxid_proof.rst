Runs 32: proofs of the XFER_RDY builder's OX_ID and length mutants
==================================================================

Two mutants of ``wbm_xrdy_builder`` survive every testbench run. Both
invert ``start`` as the condition of one field's load (line 52) and leave
the other fields as they are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw and number
     - Field
   * - ``xrdy_oxid_idle``
     - the partition's control draw (``signoff/wbm_port.toml``), 111
     - ``u_xrdy_builder.frame_oxid``
   * - ``xrdy_length_idle``
     - the top's control draw (``signoff/cedar_wbm.toml``), 98
     - ``u_port3.u_xrdy_builder.frame_length``

The top's draw covers the partition's RTL too, which is how a builder
mutant is found there. The numbers are those of the current draws only.
Mutants 111 and 98 of runs 20 are restart-pointer mutants of other draws,
made from earlier RTL, and are not these.

With the OX_ID mutant, the builder loads ``frame_oxid`` in every cycle in
which it is not busy and sees no start, and keeps it at the start edge. The
burst's OX_ID is then the one on ``oxid`` in the cycle before the start.

At the builder's own pins the mutant is not equivalent. With ``start`` and
``oxid`` free, the equivalence checker reports a difference on
``mac_xrdy_data[17]``, and a miter of the two builders in the open tools
fails in frame 13. The partition drives the builder only from the exchange
control, though. ``xrdy_oxid`` is ``field_oxid``, which changes only while
the context is read, and ``xrdy_start`` is high only in ``SEQ_START_XRDY``,
five or more cycles later. The builder reports idle only once the MAC has
taken the last word, so it is never busy in the cycle before a start, and
``frame_oxid`` holds the value that the original loads at the start edge.

The length mutant works the same way on ``frame_length``. ``xrdy_length``
is ``burst_length``, which the sequencer loads in ``SEQ_START_SIZE`` and
uses in ``SEQ_START_SUM``, four or more cycles before the start in
``SEQ_START_XRDY``. With ``start`` and ``length`` free, the equivalence
checker reports the builder alone at ``mac_xrdy_data[11]``, a bit of the
length in the eighth word.

The OX_ID runs were made on the working tree on top of commit 20fb8c6,
and the length runs with the mutant writer and rules of commit fdf8b3b.
Both read the ``rtl/`` sources of 20fb8c6, which are unchanged between the
two.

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
the mutant's netlist equal to the mutant's RTL. ``make
prove-xrdy_length_idle`` does the same for the length mutant through the
same wrapper, which shows ``xrdy_length`` and the eighth word at the MAC
pins.

The bad case, ``make prove-xrdy_oxid_busy_grant``, applies the mutant to
a pair in which a start can follow the last word's load. Both sides get
two edits: the sequencer takes a finished grant without ``xrdy_idle`` (in
``SEQ_IDLE`` and in ``start_taken``), and the builder reports idle as soon
as it is not busy (``idle = !busy``, the early idle that the testbench's
``xrdy_idle_early`` fault puts back). The length's bad case,
``make prove-xrdy_length_busy_grant``, applies the length mutant to the
same pair. Both bad cases read the same list of edits in
``scripts/mutant_apply.py``.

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

The whole of ``make prove-mutants prove-mutants-bad`` passed in 3 min 4 s
with the length targets added. Their lines:

.. code-block:: text

   prove-xrdy_length_idle synthesis: PASS (exit 0, as expected)
   prove-xrdy_length_idle: mutant against the original
   prove-xrdy_length_idle: 22 s
   prove-xrdy_length_idle: PASS (exit 0, as expected)
   prove-xrdy_length_busy_grant synthesis: PASS (exit 0, as expected)
   prove-xrdy_length_busy_grant: mutant against the original
   prove-xrdy_length_busy_grant: 5 s
   prove-xrdy_length_busy_grant: PASS (exit 1, as expected)

The same run proved the OX_ID mutant again in 16 s and reported its bad
case in 5 s. The checker's verdicts are in ``tools/log_excerpts.rst``. It
reports the OX_ID bad case at ``mac_xrdy_data[16]``, the lowest bit of
OX_ID in the fifth word of the XFER_RDY, and the length's bad case at
``mac_xrdy_data[12]``, in the eighth word, where a start that follows a
busy cycle sends the previous burst's length. The open-tool miter
(``clk2fflogic``, induction and PDR from all-zero registers) was run on
the OX_ID wrapper as a cross-check and agrees. It was not run for the
length.

.. list-table::
   :header-rows: 1

   * - OX_ID mutant, pair compared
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

The length mutant was run only in the two rows that the make targets
cover and the builder alone:

.. list-table::
   :header-rows: 1

   * - Length mutant, pair compared
     - Checker
   * - the builder alone, free ``start`` and ``length``
     - differs, ``mac_xrdy_data[11]``, under 1 s
   * - the pair as in the partition
     - proved, 22 s
   * - both edits (the bad case)
     - differs, ``mac_xrdy_data[12]``, 5 s

Either guard alone keeps the OX_ID mutant hidden. With the sequencer's grant
taken without ``xrdy_idle``, ``SEQ_START_XRDY`` still waits for idle, and
idle comes at least one cycle after the builder stops being busy, because
the last word is still in the output register then. The bad case
therefore removes both. The single edits were not run for the length
mutant, whose bad case takes out both as well.

Not checked
-----------

- The checker's proof starts from a reset of two ``core_clk`` edges, and
  the miter from all-zero registers, which are the reset values of both
  units. Both units share ``core_reset_n`` in ``wbm_port``.
- The proofs cover the pair on its own inputs. That only the exchange
  control drives ``start``, ``oxid`` and ``length`` in ``wbm_port`` was
  read from the RTL.
- The builder alone (for both mutants) and the two single edits (for
  OX_ID) were run by hand, not by a make target, and the miter has no make
  target.
- The top's draw names the builder in ``u_port3``. The proof holds for the
  pair as ``wbm_port`` wires it, with ``port_id`` free, so it covers the
  builder of every port.
