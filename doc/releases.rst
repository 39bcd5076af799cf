Cedar-WBM releases
==================

Each release is named by the commit that holds its sign-off inputs: the
RTL, the testbench, the constraints, the layout scripts, the sign-off
configurations and the locked limits. The commits after it add run
records, generated tables and notes only. To rebuild a release, check out
its commit into a folder beside the locked limits and run ``make signoff``
into an empty build folder, as its notes describe. From release 1.4 on,
``make release RUN_NAME="runs N"`` runs the whole release in order;
releases 1.4 and 1.5 were completed step by step after that command
stopped at its first step (runs 30, runs 31), and release 1.6 passed it
end to end (runs 34).

Every earlier release is built by the scripts of its own commit. Release
1.3's commit still holds the patch that turns its RTL back into release
1.2's, the top's build in two steps (base layers, then the metal-only
change from ``flow/cedar_wbm/quota_clamp.edit``) and the comparison with
release 1.2's layouts, which later commits no longer have. Release 1.2's
commit builds both levels from its RTL in one step.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off inputs
     - Runs
     - Notes
     - What changed
   * - 1.0
     - 3aeaad6
     - runs 18
     - `release_1.0.rst <release_1.0.rst>`_
     - First hand-off of both levels, signed off at the release bars.
   * - 1.1
     - 8e7b420
     - runs 19 to 21
     - `release_1.1.rst <release_1.1.rst>`_
     - Every reset specified and tested alone, and the surviving mutants
       tested or proved. The RTL and layouts are those of 1.0.
   * - 1.2
     - a8544d3
     - runs 22 and 23
     - `release_1.2.rst <release_1.2.rst>`_
     - Spare-cell islands at both levels and a metal-only change stage,
       rehearsed and signed off on the partition. The RTL is that of 1.0,
       and both layouts are new.
   * - 1.3
     - 5aa286e
     - runs 24 to 26
     - `release_1.3.rst <release_1.3.rst>`_
     - A write quota over 8 is served as 8. The RTL changes in the command
       dispatch, and the top's layout changes on the metal and via layers
       alone, on five spare cells over release 1.2's base layers. The
       partition is release 1.2's.
   * - 1.4
     - e565a6d
     - runs 27 to 30
     - `release_1.4.rst <release_1.4.rst>`_
     - A base-layer revision: both levels built from the RTL as it
       stands (the quota clamp in the logic), the top timed against the
       partition's budgets with every port group at least 136 ps inside
       its limit, both levels filled and checked with the kit's density
       rules, and one release command. Signed off at the release bars;
       the top's TopMetal2 supply stripes moved to a 52.71 um pitch.
   * - 1.5
     - 74c47a7
     - runs 31 and 32
     - `release_1.5.rst <release_1.5.rst>`_
     - A base-layer revision that mends four RTL faults: ABORT_DONE
       after the last XFER_RDY word, command intake behind a stalled
       port, frame-store pointers and drop counts across a reset. Both
       levels laid out again from the mended RTL, the partition
       synthesized at high effort; both levels SIGNOFF PASS with the
       extra and density rules and at the release bars. The partition's spare
       reach is 200.1 um against the plan's 200 um.
   * - 1.6
     - fab7589
     - runs 33 and 34
     - `release_1.6.rst <release_1.6.rst>`_
     - Both levels laid out again with one more spare island in the
       partition, beside the page map memory's halo, which brings its
       spare reach to 158.5 um. RTL, testbench and constraints are 1.5's.
       ``make release`` passed every step.
