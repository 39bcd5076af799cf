Runs 27: proof of the partition's quota answer
==============================================

Since release 1.3 the top serves a write with ``cmd_quota`` 9 to 15 as one
with quota 8, and the command dispatch loads 8 into the partition's
``cmd_quota``. The partition keeps its own answer to a quota of 0 or 9 to
15 on its ``cmd_*`` pins, REJECT and a count in REJECTS, as the interface
specification gives it in sections Write command and Partition ports. The
testbench drives the top, so no run reaches that answer for 9 to 15, and
runs 24 found that a copy of the RTL without the check of a quota over 8
in ``held_write_ok`` passed all ten runs. The partition is delivered and
integrated on its own pins, so its answer is now proved there.

These runs were made on the working tree on top of commit be07d8c. Its
``rtl/`` sources and the clock gate model of the flush proofs are those of
6585fd1.

Method
------

``make prove-quota-reject`` runs ``scripts/quota_proof.sby`` with sby, four
tasks at a time with a limit of 600 s each. The equivalence checker proves
no properties, so the open tools run this proof. The model is the whole
``wbm_port`` with three cut points, whose outputs are left free in every
cycle: the landing pipeline (``wbm_landing``), the context memory macro
and the page map macro. Everything on the command path stays as written:
the reset synchronizers, command intake, exchange control and table,
pending queue, page requester, page map port, landed-byte tally, context
memory arbiter, report output register, XFER_RDY builder and port
registers. The clock gates are modelled as latches and every clock is
made logic, because the exchange table and the counters run on gated
clocks. The model starts in reset (``core_rst_n`` low until the first
``core_clk`` edge) with ``scan_en`` and ``test_mode`` low. No other input
is constrained, so commands, aborts, grants, landings, register accesses,
backpressure on ``rsp_ready`` and further resets come in any order.

The checks are bound into ``wbm_port`` (``scripts/quota_proof.sv``). Each
write is followed from its handshake on the ``cmd_*`` pins until the
intake drops it, and one answer, chosen freely by the solver, is followed
through the report output register to the ``rsp_*`` pins. REJECTS is
proved on ``wbm_port_registers`` alone with a free ``reject`` input
(``scripts/quota_proof_rejects.sv``), which covers every way the
partition can drive it.

.. list-table::
   :header-rows: 1

   * - Task
     - What is proved
   * - ``answer`` (PDR, unbounded)
     - A write taken with quota 0 or 9 to 15 has ``held_write_ok`` low, no
       index is taken for it (no ``activate``, ``exchange_taken`` or
       identity write, no ACCEPT), and it is answered exactly as the intake
       drops it: ``reject`` high and a REJECT with its OX_ID, RX_ID 0 and
       the unused fields 0. The chosen answer reaches ``rsp_*`` unchanged
       and in order, a REJECT for every such write. A write with quota 1
       to 8 and a length is rejected only while all 16 indices are in use,
       and its ACCEPT carries its OX_ID, a first request of
       ``min(quota, ceil(length / 4096))`` pages and context word 0 with
       its quota. ``reject`` is high exactly when a REJECT enters the
       report output register, and only as the held command is dropped.
   * - ``rejects`` (PDR, unbounded)
     - A read of 0x18 on ``reg_*`` is acknowledged two cycles after
       ``reg_valid`` with the number of ``reject`` cycles since reset,
       modulo 2^16, as it stood in the cycle after ``reg_valid``.
   * - ``answer_cover``, ``rejects_cover`` (bounded, depth 40)
     - A REJECT is reached for quota 0, 9 and 15, a REJECT for a bad quota
       and an ACCEPT for quota 1 to 8 at ``rsp_*``, and a read of REJECTS
       that gives 2.

Results
-------

.. code-block:: text

   quota proof: answer: engine_0 (abc pdr) returned PASS
   quota proof: answer: 36 properties proved
   quota proof: rejects: 2 properties proved
   quota proof: answer: PASS after 25 s
   quota proof: answer_cover: PASS after 9 s
   quota proof: rejects: PASS after 4 s
   quota proof: rejects_cover: PASS after 0 s
   prove-quota-reject: quota 0 and 9 to 15 rejected, 1 to 8 served, REJECTS counted

The 38 assertions of ``answer`` give 36 outputs, because three of them
name the same net. The target took 26.8 s. With a limit of 5 s a task it
failed on ``TIMEOUT``, as it does on any verdict other than PASS.

``make prove-quota-reject-bad`` applies
``tests/cases/quota_proof/no_reject.patch``, which takes the quota term out
of ``held_write_ok``, to a copy of the RTL and runs ``answer`` and
``answer_pins``. The second task has only the checks at the report pins,
to show that they fail without the checks inside the partition. Both must
fail with a trace:

.. code-block:: text

   quota proof: answer: Assert failed in wbm_port: quota_proof.sv:139.7-139.48 (_witness_.check_2722)
   quota proof: answer_pins: Assert failed in wbm_port: quota_proof.sv:251.7-251.54 (_witness_.check_2763)
   quota proof: answer: FAIL after 5 s, trace .../bad/quota_proof_answer/engine_0/trace.vcd
   quota proof: answer_pins: FAIL after 22 s, trace .../bad/quota_proof_answer_pins/engine_0/trace.vcd
   prove-quota-reject-bad: the partition without its quota check was reported

In the first trace a write with quota 11 is taken with ``held_write_ok``
high. In the second a write with quota 0 is taken on the fifth
``core_clk`` edge and its ACCEPT is on ``rsp_*`` two cycles later.

.. list-table::
   :header-rows: 1

   * - Partition answer to quota 0 and 9 to 15
     - Before (runs 24)
     - After
   * - Checked by
     - the ``quota`` run at the top, which cannot reach 9 to 15
     - ``make prove-quota-reject``, unbounded, 26.8 s
   * - RTL without its quota check
     - check of a quota over 8 removed: passed all ten runs
     - checks of 0 and over 8 removed: fails with a trace, 5 and 22 s

Not proved
----------

- That a held write is answered at all. The proofs are of safety only:
  jobs of other exchanges, a busy context memory or ``rsp_ready`` held low
  can hold the answer back, and the covers show only that it can come.
- That no page request or XFER_RDY is made for a rejected write. The proof
  shows that it takes no index and no ACCEPT. That page requests and
  XFER_RDYs are made only for an index that was taken was read from the
  RTL of the exchange control and the page requester, not proved.
- That an accepted write takes the lowest free index, and that no request
  is queued for an index that is not in use. PDR had not decided these
  after 5 minutes, when that run was stopped, so they were dropped.
- The landing pipeline and the two macros. Their outputs are free, so the
  proof holds for any behaviour of them, but says nothing about them.
