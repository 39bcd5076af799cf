Runs 20: proofs of the surviving mutants
========================================

After runs 19 the mutant draws leave 30, 97 and 111 in the partition and
98 and 107 in the top (27 is caught by the ``far_burst`` extra bench). No
test can show them at the ports, so each was compared formally with the
original RTL. The equivalence checker was tried first on each. It proved
mutant 30 and gave no answer on 97 and 111, so the open tools stand in for
those (see ``tools/log_excerpts.rst``).

Translation and receive side (30, 97)
-------------------------------------

Neither mutant equals the original at every port of its unit in every
cycle. Mutant 30 clears ``stage_len[10]`` in a cycle in which no take can
follow, so the translation's sizes and drop reason differ while ``accept``
and ``drop_valid`` are low. Mutant 97 stores a header field from an idle
word, which shows only in a slot that holds no complete frame. The
partition reads the sizes only with ``accept``, the drop reason only with
``drop_valid``, and a slot's fields only once its write pointer has passed
it and its frame is good.

``make prove-mutants`` compares each unit with its mutant through a wrapper
in ``tests/cases/mutant_proofs`` that hides exactly those outputs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and method
     - Result
     - Time
   * - 30
     - ``wbm_translate``, equivalence checker from a reset of two edges
     - proved
     - 2 s
   * - 97
     - ``wbm_rx_side``, miter with every clock and latch made logic,
       induction and PDR from all zeros
     - proved, invariant of 3,675 clauses at frame 26
     - 45.5 s
   * - bad cases (the load of ``stage_len`` cut, ``holding`` stuck at 1)
     - the same methods
     - both reported as different
     - 35 s

Restart pointer (111, 98, 107)
------------------------------

A miter of two whole landing pipelines did not finish in 13 minutes of PDR,
so ``make prove-flush-mutants`` splits the proof. First, the original
landing pipeline alone (both clocks, the partition's reset synchronizers,
the frame store cut out) is proved to give its write path four properties:
no accept during a flush, an accept only into a free context, a flush that
starts lasts two core cycles, and flush is high during a core reset and two
cycles after. Then a miter of the original and the mutated write path, on
shared inputs that keep only those properties, compares every output in
every cycle, except the context-free flag during a flush (translation takes
no slot then) and the frame-store address with its read enable low. For 98
and 107 the landed-frame fields are compared with ``land_done`` and the two
contexts as an unordered pair, each field masked by its valid bit, which is
how the exchange control and the release queue read them. ``rx_clk`` is
assumed to rise once or twice between two rising edges of ``core_clk``,
which the two clocks' frequencies ensure, and ``test_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - landing properties
     - proved; covers reach an accept and a flush after it
     - 2 to 9 s, covers 67 to 147 s
   * - 111, as the partition sees it
     - proved
     - 32 to 62 s
   * - 98, contexts as a pair
     - proved
     - 94 to 178 s
   * - 107, contexts as a pair
     - differs: ``bw_data`` with ``bw_valid`` low
     - 23 s
   * - bad cases (pointer tied, land pointer stuck, 98 unpaired, 111
       compared strictly, clocks unconstrained)
     - each reported as different
     - 4 to 20 s

Mutants 111 and 98 are equivalent at their levels' ports. Mutant 107 is
not: after a flush that dropped an unstarted frame, the next frame takes
the other context, and the write port's idle data, which the aligner
rotates by a stale context's offset, differs for two cycles.
``make show-flush-mutant-107`` replays that at 105 and 106.25 MHz with the
kit's SRAM model: all beats match, and ``bw_data`` differs only while
``bw_valid`` is low. The interface specification leaves idle write data
undefined, so no test can catch 107, and the design is not changed to
remove a mutant. It stays a listed survivor.

Not checked
-----------

- That the partition never reads the outputs hidden for 30 and 97, and that
  the top reads the two contexts only as a set, was checked by reading the
  RTL (``wbm_exchange_control.sv`` and ``wbm_release_queue.sv``), not by a
  tool.
- The proofs of 97, 111 and 98 start from all-zero registers, as sign-off's
  own mutant proofs do.
