Run table
=========

Every run that decided something, in order. Setup is the worst slack at the slow corner (1.08 V, 125 C) in
functional mode, hold the worst at either corner. Placement and clock-tree figures use estimated parasitics and
ideal or built clocks as their records say, routed figures the flow's extraction, and the sign-off rows the
extraction of `signoff` itself. SRAM timing rests on the kit's Liberty views of the macro. DRC counts are the
router's own markers unless the row says KLayout.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - synthesis-1
     - 74e1f9b
     - synthesis for N_DIR 2 to 6
     -
     -
     -
     -
     -
     - 29,786 cells at N_DIR 3
   * - placement-1
     - 4b931b8 (N_DIR 4)
     - detailed placement
     - +0.407 ns
     - 0
     - -0.547 ns (ideal clocks)
     - 0 (estimate)
     -
     - 1,426,086 um2
   * - cts-1
     - 4b931b8
     - clock tree
     - +0.383 ns
     - 0
     - +0.017 ns
     -
     -
     -
   * - route-1
     - 4b931b8
     - GDS
     - +0.179 ns
     - 0
     - -0.251 ns
     - 0
     - 0
     -
   * - route-2, route-3
     - 4b931b8
     - GDS
     - +0.216 ns
     - 0
     - -0.080 ns
     - 0
     - 0
     -
   * - route-4
     - 2f22572
     - GDS
     - +0.301 ns
     - 0
     - -0.128 ns
     - 0
     - 0
     - 1,466,587 um2
