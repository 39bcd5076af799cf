Top placement
=============

The top level was placed with ``make place-cedar_wbm`` (flow of commit
4f373ff) from the top's synthesized netlist of commit 9ed804d, with the
four partitions as instances of the partition's abstract and Liberty
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair and legalization
   * - Top cells
     - 10,223
     - 9,617
   * - Top cell area
     - 174,164 um2
     - 169,984 um2
   * - Utilization of the core outside macros
     - 11.6%
     - 11.4%
   * - Worst setup slack, flow constraints
     - +0.725 ns
     - -0.214 ns
   * - Worst setup slack, ``scan_en`` and ``test_mode`` held low
     - +1.044 ns
     - +1.279 ns
   * - Global-route overflow (gcells)
     - 549
     - 3

The die is 2,770.56 x 2,831.64 um. The only paths that fail after repair
start at ``test_mode`` and ``scan_en``, which the flow's constraints leave
free so that shift paths get hold repair; sign-off holds them by case
analysis in each mode, where the worst slack is +1.279 ns.

The plan puts the allocator, quota arbiter, release queue, ring node and
command dispatch in the north strip. Fenced there, placement gave
-1.00 ns and 6,278 overflowing gcells at the corner of the spine and the
north strip (515% there), so they were left free and settled in the spine
beside the partitions' east pins. The top's grid has no Metal5 straps of
its own outside the free-list memories, because the grid generator could
not connect the rails beside them; IR drop has not been analysed yet.
