Runs 25: the quota change on the top's spare metal
==================================================

Release 1.3 keeps release 1.2's base layers at the top and makes the quota
change (runs 24) on spare cells. These runs built the base top again from
release 1.2's RTL, applied the edit to it and signed the result off in
parts, on the build of the working tree between commits 1c425dc and
00e7ebf. The partition was not rebuilt.

Base top
--------

``make synth-cedar_wbm_base`` synthesizes a copy of the RTL with
``rtl/patches/release_1_2_quota.patch`` applied. Its netlist equals the
synthesis of release 1.2 (runs 23) byte for byte. Placement, routing, the
hold and feed ECO stages and the GDS stage then ran from it as before, in
1 min 46 s with the metal-only stage. ``make base-check`` compared the
result with the digests of runs 23's build in
``runs/release_1_2_layouts.sha256``, which ``scripts/layout_digest.py``
makes with the dates of each GDS record zeroed:

.. code-block:: text

   same cedar_wbm/6_final.def (build/flow/cedar_wbm/base_final/6_final.def)
   same cedar_wbm/6_final.v (build/flow/cedar_wbm/base_final/6_final.v)
   same cedar_wbm/6_final.gds (build/flow/cedar_wbm/base_final/6_final.gds)
   same cedar_wbm/6_final.spef (build/flow/cedar_wbm/base_final/6_final.spef)
   ...
   layout digest: PASS 15 files as released

The other eleven files are the partition's DEF, netlist, GDS and SPEF and
its LEF, timing views and insertion delays, all unchanged. ``make
base-check-bad`` gave the changed top in place of the base, and the DEF,
netlist, GDS and SPEF failed, as they must.

The change
----------

The synthesized load multiplexer of each quota register is an ``a22oi``
and two NAND2 fed by the bit's input buffer (``input1845`` to
``input1848``), with hold buffers behind it. A clamp at the register's
``D`` pin would also mask a held value, which the RTL does not do, so the
equivalence check would fail on states that reset never reaches. The clamp
therefore goes between each input buffer and its two loads in the
multiplexer.

Island ``spare_49`` stands 30 to 45 um from the input buffers and 81 to
132 um from the registers of bits 0, 2 and 3. The register of bit 1 is 5
um nearer to ``spare_49``'s neighbour ``spare_50``, but its multiplexer
cells are 16 um nearer to ``spare_49``, so the whole change takes one
island. ``flow/cedar_wbm/quota_clamp.edit`` uses five of its cells:

.. list-table::
   :header-rows: 1

   * - Bit
     - Cells
     - Function
   * - 0
     - ``spare_49_inv0``, ``spare_49_nor2a``
     - NOR of the inverted bit and ``cmd_quota[3]``
   * - 1
     - ``spare_49_inv1``, ``spare_49_nor2b``
     - the same
   * - 2
     - ``spare_49_mux``
     - ``cmd_quota[3]`` selects ``A1``, left on the island's low tie

The stage's log:

.. code-block:: text

   [INFO FLW-0981] Edit flow/cedar_wbm/quota_clamp.edit: 5 spare cells, 5 new nets, 19 pin changes.
   [INFO FLW-0983] Rerouting 12 nets: eco_quota0 eco_quota0_n eco_quota1 eco_quota1_n eco_quota2 net1845 net1846 net1847 net1848 spare_49_tiehi0 spare_49_tielo1 spare_49_tielo2
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0985] Metal-only change done: 5 spares used, 12 nets rerouted, no cell added, removed or moved.

Timing through the new cells
----------------------------

The stage now times every path through each used spare, with the top's
sign-off constraints in func. The quota inputs arrive 5.2 ns after the
registers' mean clock arrival, the north input budget. On the worst
path the input is at 7.690 ns, the register's data arrives at 9.030 ns and
is required at 11.088 ns. The worst setup path runs from ``cmd_quota[3]``
through the multiplexer to the register of bit 2, and the worst hold path
from ``cmd_quota[0]`` to bit 0:

.. list-table::
   :header-rows: 1

   * - From, through, to
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``cmd_quota[0]``, inv0 and nor2a, bit 0
     - +2.586
     - +0.222
   * - ``cmd_quota[3]``, nor2a, bit 0
     - +2.374
     - +0.305
   * - ``cmd_quota[1]``, inv1 and nor2b, bit 1
     - +2.476
     - +0.241
   * - ``cmd_quota[3]``, nor2b, bit 1
     - +2.314
     - +0.326
   * - ``cmd_quota[2]``, mux, bit 2
     - +2.401
     - +0.280
   * - ``cmd_quota[3]``, mux, bit 2
     - +2.058
     - +0.367

A first try of the report gave -0.743 ns of hold on every path. It had read
the constraints before the clock tree was marked as built, so the input
delays stood at the clock's source instead of at its mean arrival at the
registers. The report now marks the tree as built before it reads the
constraints, as the view writer does.

Sign-off in parts
-----------------

``signoff run signoff/cedar_wbm.toml --only frozen,equiv,rtl`` on the
changed top:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 8 s
   PASS  rtl          6 of 6 items passed, 15 s
   PASS  frozen       5 of 5 items passed, 31 s

with ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 12. The layout groups passed as
well (structure, crossings, grid, antenna, parasitics, electrical, slack,
corners, power, clocks, constrained, exceptions, sdc, macros, ir, routing).
LVS ended in an error there, because that folder had no whole sign-off of
the partition on this GDS; the whole run of runs 26 settles it. The
early check on the synthesized netlist passed with the ``[frozen]`` table
in place.

``make mask-diff`` compared the base and changed GDS layer by layer:

.. code-block:: text

   mask diff: 8 of 40 layers differ: Metal2 10/0 Via1 19/0 Via2 29/0 Metal3 30/0 Via3 49/0 Metal4 50/0 Via4 66/0 Metal5 67/0

Activ, GatPoly, Cont, Metal1 and both top metals are unchanged.
``make mask-diff-bad`` compared the base with itself and failed, as it
must.

The spare table, with the quota change's edit file:

.. code-block:: text

   spare table: cedar_wbm: 1 island and 5 cells used by quota_clamp.edit, 58 islands and 1,116 cells free
