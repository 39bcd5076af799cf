Runs 29: metal and front-end density of the unfilled layouts
============================================================

Release 1.4 is to fill both levels. Before any fill, both levels' final
GDS were built from commit 4a69e9f (``make signoff-build``, with only
README and the review table changed in the checkout) and read with the
kit's density rules (its KLayout density deck, 7 threads), the partition in
93 s and the top in about 20 minutes. No sign-off run was made on them.

Global density in percent, with the kit's bounds:

.. list-table::
   :header-rows: 1

   * - Layer
     - Bounds
     - wbm_port
     - cedar_wbm
   * - Activ
     - 35 to 55
     - 32.00
     - 29.57
   * - GatPoly
     - 15 or more
     - 15.54
     - 15.93
   * - Metal1
     - 35 to 60
     - 29.78
     - 26.80
   * - Metal2
     - 35 to 60
     - 21.95
     - 19.51
   * - Metal3
     - 35 to 60
     - 26.68
     - 22.83
   * - Metal4
     - 35 to 60
     - 24.24
     - 22.69
   * - Metal5
     - 35 to 60
     - 13.49
     - 11.83
   * - TopMetal1
     - 25 to 70
     - 5.61
     - 6.73
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 23.35

Every metal and Activ is below its minimum at both levels, and GatPoly is
within 1% of its minimum. The partition has no TopMetal2 of its own; the
top's straps cross it on that layer, so the partition's TopMetal2 fill must
leave lanes under them.

Result: neither level can pass drc with the density rules as it stands.
Fill is not yet in the flow; the next step is metal fill in each level's
database and Activ, GatPoly and the partition's TopMetal2 in its GDS.
