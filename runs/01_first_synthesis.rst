First synthesis and the choice of EXCHANGES
===========================================

The first synthesis of the full RTL (both levels, slow corner, the level's
flow constraints, 8 threads) was run at the planned ``EXCHANGES`` of 32,
and the partition was then synthesized again at 16, 24 and 64 from
scratch copies of the package to see where the per-exchange registers
bring it. Logic cells leave out buffers and ties.

.. list-table:: Partition ``wbm_port``
   :header-rows: 1

   * - ``EXCHANGES``
     - Logic cells
     - Flops
     - Logic-cell area (um2)
   * - 16
     - 16,345
     - 4,117
     - 312,828
   * - 24
     - 19,662
     - 4,885
     - 375,731
   * - 32
     - 20,556
     - 5,654
     - 415,667
   * - 64
     - 31,459
     - 8,727
     - 639,543

The estimate was 16,000 cells per partition, so ``EXCHANGES`` is set to 16
in the package, the nearest of the accepted values. At 32 the partition
had 28% more cells than estimated, and 5,654 flops against the planned
3,500, mostly the 32 x 84 bits of per-exchange state. The top level, with
the four partitions as black boxes, has 5,877 logic cells and 1,591 flops
against its estimate of 13,000 cells.

Synthesis's own layout estimate met 9.41 ns at the partition by 0.01 ns.
With ideal clocks the worst slack was -0.674 ns, on 39 gate levels from
``u_landing.u_slot_crossing.read_pointer`` to
``u_landing.u_translate.stage_end``. The next is the abort's identity
check, 34 levels from ``u_command_intake.held_rxid`` to
``u_exchange_table.aborting``. Both met timing after placement (see the
placement record), so they are kept and watched.

Equivalence of both synthesized netlists with the RTL was proved, in 6 s
for the partition and 3 s for the top.
