Partition rebuilt from the current RTL
======================================

The partition was rebuilt from synthesis with the RTL of commit dbcad08
(receive and ring inputs through two unreset stages) and the budgets of
commit e05194b. Synthesis gave 18,877 cells (17,790 logic cells), 4,153
flops and 336,731 um2, against 17,320 cells and 321,909 um2 before, and
placement grew the cells to 429,176 um2.

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization (plan's definition)
     - Rule check
   * - 2420.16 x 612.36 um
     - 54.2%
     - fail
   * - 2420.16 x 627.48 um (four more rows)
     - 51.7%
     - pass

Sign-off's timing checks on the rebuilt layout (slack, electrical, clocks,
sdc, constrained, exceptions), at commit 5d930fa:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/rx_clk: 0.65867 ns (at most 0.5)
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.36004 hold_slack_ns=0.060073

The port-skew failure named the receive input registers by their old name;
commit d38e518 lists their first stage, ``sample_*``, as clocked apart.
The layout build from placement to views took about 3.5 minutes.
