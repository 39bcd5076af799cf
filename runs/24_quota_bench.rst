Runs 24: write quotas over 8 served as 8
========================================

Release 1.3 changes one answer at the command port. Until release 1.2 a
write with ``cmd_quota`` over 8 was rejected and counted in REJECTS. It is
now accepted and served exactly as a write with quota 8, the most pages
that an exchange's page map holds. A quota of 0 is still rejected. The
command dispatch at the top loads 8 into the partitions' quota when
``cmd_quota[3]`` is set, and the partition keeps its own reject of a quota
over 8, which it can no longer see inside the top. These runs were made on
the working tree on top of 5147736, with the RTL change of commit 1c425dc
present but not yet committed.

Specification and model
-----------------------

The interface specification changes in three places: the ``cmd_quota`` row
of the command port table (1 to 15), section Write command (9 to 15 are
served as 8, and only a zero length, a zero quota or a full exchange table
is rejected), and section Partition ports (the partition rejects a quota
over 8 on its own port, and the top never sends one). The page count of
section Bursts, ``min(quota, 8, ceil(remaining / 4096))``, already held
the clamp and is unchanged. The plan has no sentence on this reject, and
the protocol models do not carry the quota (a grant there may end after
any page), so neither changed.

The reference model now rejects a write only for a zero length, a zero
quota or no free index, and gives an exchange with quota 9 to 15 the quota
8. The ``pages`` run sent a quota-9 write as one of its rejected commands.
With the changed RTL and the old model it failed:

.. code-block:: text

   MISMATCH  100806.8 ns: port 3 ACCEPT rxid 0 for a command that must be rejected (op 0 len 100 quota 9)
   MISMATCH  100806.8 ns: port 3 XFER_RDY for rxid 0, which has no exchange

That command is now a zero-length write with quota 12, which is rejected
in both releases.

The new run
-----------

``quota`` (seed 11) sends, on each of the four ports, one write of every
quota from 0 to 15 in a shuffled order, each with 16 pages and 1 to 4,096
bytes to go. With exact grants on, it checks every answer (REJECT for
quota 0 only), each first XFER_RDY's length and page count against
``min(quota, 8)`` and the REJECTS and ACTIVE registers of every port. It
lands the first burst of the quota 9, 11, 13 and 15 writes on ports 0 to 3,
so that their second bursts must be 8 pages at 32,768 again, and aborts the
rest. A second phase sends quotas 8 to 15 with 1 to 8 pages to go, where
the length sets the page count, lands the one-page writes and aborts the
others. Each phase ends with every counter, credit and page checked. The
run takes 201 us of simulation and 2.0 s.

On a copy of the RTL with ``rtl/patches/release_1_2_quota.patch`` applied,
which is release 1.2's command dispatch, the run fails at once and every
other run passes:

.. code-block:: text

   MISMATCH    9128.8 ns: port 0 REJECT for a command that must be accepted (op 0 oxid b523 len 67608 quota 10)
   MISMATCH   12338.3 ns: quota answers: port 0 write with quota 9 was rejected, expected it served as quota 8
   MISMATCH   14700.0 ns: register REJECTS0 (0018) reads 8, expected 1
   BENCH FAIL: 128 mismatches
   FAIL test=quota,seed=11                    1.0 s

On the changed RTL the whole run list passes, the extra bench included:

.. code-block:: text

    105625.9 ns: port 3 quota 15: second burst at 32768, 8 pages
    200660.0 ns: quota short writes done, 70 frames landed, 0 mismatches
   PASS test=pages,seed=4                     3.6 s
   PASS test=quota,seed=11                    2.1 s
   PASS test=far_burst,seed=10               26.8 s
   11 passed, 0 failed

The ten main runs take 25.8 s together. Seven changes of the clamp line
were also planted by hand: the constant 8 as 7, 9 or 0, the condition
inverted, held at 1 or moved to ``cmd_quota[2]``, and bit 0 of the
unclamped arm inverted. The ``quota`` run failed on each.

Coverage and mutants
--------------------

Both levels' design, bench, coverage and mutants checks passed. The top's
mutant draw is release 1.2's, with mutant 11 one line lower in the command
dispatch, and no mutant falls in the new clamp.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2, a8544d3
     - Working tree on top of 5147736
   * - top lines, branches
     - 99.1% (1,543 of 1,557), 98.9% (656 of 663)
     - 99.1% (1,544 of 1,558), 98.9% (658 of 665)
   * - top mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (98 and 107 survive)
   * - partition lines, branches
     - 99.4%, 99.3%
     - 99.4% (1,046 of 1,052), 99.3% (451 of 454)
   * - partition mutants, all and control
     - 29 of 30 (28 at the release bars), 18 of 20
     - 29 of 30 (28 without the extra bench), 18 of 20 (30, 97 and 111
       survive)

What went unchecked
-------------------

The partition's own reject of a quota over 8 can no longer be reached,
because the testbench drives the top and the top clamps. A copy with that
term of ``held_write_ok`` removed passed all ten runs. No mutant of the
current draw falls there, but one that did would survive. Only a testbench
of the partition alone, or a proof, can cover it.

The partition's sign-off runs its own run list, which now names the
``quota`` run as well, since the partition's file list carries the command
dispatch. Gate-level simulation was not run here, because this build had
no netlists; the release run makes it.

The fault of the top, ``tests/cases/quota_reject_over_8.patch``, is the
same change as ``rtl/patches/release_1_2_quota.patch`` (which the base
layers' synthesis applies) under a header that names it a deliberate test
bug, as sign-off's faults check asks. With ``--only faults`` both faults of
the top were planted and failed the bench (2 of 2 items passed, 82 s).
