Runs
====

One row for each run of a level's flow that decided something. Slack is
the worst at the slow corner with the 5% derates and 0.3 ns setup
uncertainty, and hold is at the fast corner. A dash means the stage was
not reached or the figure was not measured in that run.

``runs/signoff.csv`` is written by the sign-off command when a run is given
``--record``, and holds the main figures that the next runs are compared
with. Its rows for both levels come from the ``--record`` runs of runs 34,
the first step of release 1.6's ``make release``, and the rehearsal's
(``wbm_port_metal_eco``) from its ``--record`` run after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis, ``EXCHANGES`` 32 (01)
     - ``wbm_port``
     - 0299ba4
     - synthesis
     - -0.674 (ideal)
     - -
     - -
     - -
     - -
     - 426,642 cells
   * - First synthesis (01)
     - ``cedar_wbm``
     - 0299ba4
     - synthesis
     - -0.462 (ideal)
     - -
     - -
     - -
     - -
     - 121,855 cells
   * - Partition placement, ``EXCHANGES`` 16 (02)
     - ``wbm_port``
     - 4c79406
     - global placement and repair
     - +0.276
     - 0
     - -
     - -
     - -
     - 410,706 cells
   * - Top placement (03)
     - ``cedar_wbm``
     - 4f373ff
     - placement
     - +0.725 (global placement)
     - 0
     - -
     - 3 gcells
     - -
     - 169,984 cells
   * - Partition to GDS, first sign-off (04)
     - ``wbm_port``
     - f3f3270
     - GDS, whole sign-off
     - +0.597
     - 0
     - +0.064
     - 0
     - 0
     - 447,411 cells
   * - Partition rebuilt, current RTL (05)
     - ``wbm_port``
     - 5d930fa
     - GDS, timing sign-off
     - +0.360
     - 0
     - +0.060
     - -
     - -
     - 428,091 placed cells
   * - First flat timing (06)
     - both
     - e05194b
     - flat timing, routed
     - +0.583
     - 0
     - +0.048
     - -
     - -
     - -
   * - Top to GDS, first sign-off (07)
     - ``cedar_wbm``
     - 93fbc51
     - GDS, whole sign-off
     - +1.407
     - 0
     - +0.058
     - free tracks only
     - 5 (extra rules)
     - 214,885 cells
   * - Both levels rebuilt, flat timing (08)
     - both
     - 93fbc51
     - GDS, flat timing
     - +0.389
     - 0
     - -0.025
     - -
     - -
     - -
   * - Flat timing closed on the rebuilt levels (09)
     - both
     - c812f29
     - GDS, ECO, flat timing
     - +0.676
     - 0
     - +0.064
     - -
     - 0 (router)
     - -
   * - Partition whole sign-off, current layout (10)
     - ``wbm_port``
     - 359c85c
     - GDS, whole sign-off
     - +0.487
     - 0
     - +0.066
     - -
     - 0
     - 463,456 um2 of cells
   * - Both levels rebuilt after the write-path fix (12)
     - both
     - 79b6a17
     - GDS, ECO, flat timing
     - +0.489
     - 0
     - +0.062
     - -
     - 0 (router)
     - 413,064 um2 placed cells
   * - Top whole sign-off (11)
     - ``cedar_wbm``
     - dc97588
     - GDS, whole sign-off
     - +0.875
     - 0
     - +0.110
     - -
     - 0
     - 220,540 um2 of cells
   * - Partition SIGNOFF PASS on its final layout (13)
     - ``wbm_port``
     - 4f783f4
     - GDS, whole sign-off
     - +0.319
     - 0
     - +0.046
     - -
     - 0
     - 446,360 um2 of cells
   * - Top SIGNOFF PASS on its final layout, flat timing in both modes (14)
     - ``cedar_wbm``
     - fcfba43
     - GDS, whole sign-off, flat
     - +1.198 (flat +0.413)
     - 0
     - +0.113 (flat +0.032)
     - -
     - 0
     - 216,585 um2 of cells
   * - Partition sign-off under the current limits (14)
     - ``wbm_port``
     - 7c5ce90
     - GDS, whole sign-off
     - +0.319
     - 0
     - +0.046
     - -
     - 0
     - 446,360 um2 of cells
   * - Two trials against the flows'-mode test-control misses (15)
     - both
     - 00d7575, d1c94ad
     - GDS, timing checks, flat
     - +0.044 and +1.728 (A), +1.488 (B)
     - 0
     - +0.068 and +0.110
     - -
     - -
     - not kept
   * - First release run, make signoff from a clean checkout at the release bars, not tagged (16)
     - both
     - d4e0999
     - GDS, whole sign-off of both levels, flat, hand-off
     - +0.319 and +1.198 (flat +0.413)
     - 0
     - +0.046 and +0.113 (flat +0.032)
     - -
     - 0
     - 446,360 and 216,585 um2 of cells
   * - Test-control feeds and the transfer-ready input by ECO on the routed top, three variants (17)
     - ``cedar_wbm``
     - 6f26baa, 3aeaad6
     - GDS, timing checks, flat
     - +1.194 (flat +0.413)
     - 0
     - +0.113 (flat +0.032)
     - -
     - -
     - 217,545 um2 of cells
   * - Release 1.0, make signoff from a clean checkout at the release bars (18)
     - both
     - 3aeaad6
     - GDS, whole sign-off of both levels, flat in three modes, hand-off
     - +0.319 and +1.194 (flat +0.413)
     - 0
     - +0.046 and +0.113 (flat +0.032)
     - -
     - 0
     - 446,360 and 217,545 um2 of cells
   * - Every reset alone with free-running ready inputs; the bench builds in 37 s (19)
     - both
     - 5e0ccaf, 8e7b420
     - testbench, mutants and faults checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - Proofs of the surviving mutants (20)
     - both
     - df04543, 01f8a7b
     - formal proofs of units
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 1.1, make signoff with the extra DRC rules, then each level at the release bars (21)
     - both
     - 8e7b420
     - GDS, whole sign-off of both levels twice, flat in three modes
     - +0.319 and +1.194 (flat +0.413)
     - 0
     - +0.046 and +0.113 (flat +0.032)
     - -
     - 0
     - 446,361 and 217,545 um2 of cells
   * - Spare islands at both levels and the metal-only change stage, in parts (22)
     - both
     - 5e75368, b149caf
     - GDS, sign-off without DRC, bench and mutants, rehearsal
     - +0.424 and +1.242
     - 0
     - +0.054 and +0.106
     - -
     - -
     - 453,791 and 244,906 um2 of cells
   * - Release 1.2, make signoff with the extra DRC rules, each level at the release bars, and the rehearsal's sign-off (23)
     - both
     - a8544d3
     - GDS, whole sign-off of both levels twice and of the rehearsal, flat in three modes
     - +0.424 and +1.242 (flat +0.406)
     - 0
     - +0.054 and +0.106 (flat +0.036)
     - -
     - 0
     - 453,791 and 244,906 um2 of cells
   * - Write quota over 8 served as 8: specification, model and the quota run (24)
     - both
     - 1c425dc, 8f9415f
     - RTL bench, coverage, mutants, faults
     - -
     - -
     - -
     - -
     - -
     - -
   * - The quota change on the top's spare metal, in parts (25)
     - ``cedar_wbm``
     - b414aa2, 00e7ebf
     - base top again, metal-only change, sign-off without bench and DRC
     - +2.058 through the new cells
     - 0
     - +0.222 through the new cells
     - -
     - 0 (router)
     - -
   * - Release 1.3, make signoff with the extra DRC rules, each level at the release bars, and the rehearsal's sign-off (26)
     - both
     - 5aa286e
     - GDS with the top's metal-only change, whole sign-off of both levels twice and of the rehearsal, flat in three modes
     - +0.424 and +1.242 (flat +0.406)
     - 0
     - +0.054 and +0.106 (flat +0.036)
     - -
     - 0
     - 453,791 and 244,906 um2 of cells
   * - Proof of the partition's answer to a quota of 0 and 9 to 15 (27)
     - ``wbm_port``
     - be07d8c
     - RTL proof with sby, and its bad case
     - -
     - -
     - -
     - -
     - -
     - -
   * - Both levels against the partition's budgets, test feeds before the tree, port buffers by their pins (28)
     - both
     - ccc49e4
     - GDS without fill, sign-off timing of both levels, flat in three modes
     - +0.652 and +1.039 (flat +0.620)
     - 0
     - +0.106 and +0.117 (flat +0.036)
     - -
     - -
     - -
   * - Density of the unfilled layouts with the kit's density rules (29)
     - both
     - 4a69e9f
     - GDS without fill, the kit's density deck only
     - -
     - -
     - -
     - -
     - density below the kit's minimum on every metal and Activ
     - -
   * - Release 1.4: filled base layers, the top against the budgets, and the release steps (30)
     - both
     - 9a572ae, top ECO e565a6d
     - GDS with fill, both levels SIGNOFF PASS at the release bars with density; flat in three modes
     - +0.652 and +1.222 (flat +0.620)
     - 0
     - +0.106 and +0.123 (flat +0.046)
     - -
     - clean with the density rules; extra rules clean
     - -
   * - Release 1.5: four RTL faults mended, both levels laid out again (31)
     - both
     - 74c47a7
     - GDS with fill, both levels SIGNOFF PASS with the extra and density rules and at the release bars; flat in three modes; spare reach 200.1 um
     - +0.306 and +1.116 (flat +0.485)
     - 0
     - +0.115 and +0.109 (flat +0.058)
     - -
     - clean with the density and extra rules
     - 461,095 and 233,045
   * - Proofs of the XFER_RDY builder's OX_ID and length mutants through the exchange control (32)
     - ``wbm_port``
     - 20fb8c6, fdf8b3b
     - RTL proofs with the equivalence checker, and their bad cases
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 1.6 first run: the partition's own spare island; make release stopped at the pin orders (33)
     - both
     - a4eac2b
     - GDS with fill, both levels SIGNOFF PASS with the extra and density rules and at the release bars; rehearsal; flat in three modes; spare reach 158.5 um; stopped at the committed pin orders (read-return stage placement)
     - +0.454 and +0.982 (flat +0.324)
     - 0
     - +0.118 and +0.118 (flat +0.045)
     - -
     - clean with the density and extra rules
     - 462,694 and 236,395
   * - Release 1.6: make release end to end (34)
     - both
     - fab7589
     - every step of make release passed; final DEFs identical to runs 33's
     - +0.454 and +0.982 (flat +0.324)
     - 0
     - +0.118 and +0.118 (flat +0.045)
     - -
     - clean with the density and extra rules
     - 462,694 and 236,395
