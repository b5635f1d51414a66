Placement 1
===========

This run took the RTL of commit 4b931b8 (read from the commit, not from the working tree) through synthesis,
floorplan, scan replacement, power grid and placement with ``make place``, then ran ``make place-report``,
``make check-floorplan`` and ``make test-check-floorplan``. Clocks are ideal, since the tree is not built yet, and
parasitics are placement estimates. The SRAM figures rest on the kit's Liberty views of the macro.

.. image:: placed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, without buffers and ties
     - 30,715 (8,101 buffers, 2 ties, 6 macros)
   * - Core and die
     - 2019.84 x 1262.52 um, die 2056.32 x 1285.20 um (1.600 to 1)
   * - Utilization at the floorplan, cells and macros over the core
     - 52.9%
   * - Scan
     - 3,452 flops in 8 chains, 445 or 446 each on ``clk_pix`` (7 chains), 332 on ``clk_reg``
   * - Area after placement
     - 1,426,086 um2, 56% of the core
   * - Setup at the slow corner, functional mode
     - WNS +0.407 ns, TNS 0
   * - Hold at the fast corner, functional mode, ideal clocks
     - WNS -0.227 ns (slow corner -0.547 ns)
   * - Global route estimate
     - 18.3% of the resources used, no overflow on any layer
   * - Mismatch loop (286 registers under ``u_mismatch``)
     - +0.757 ns at 9.0909 ns, +0.374 ns at 8.6957 ns

The tool's own lines::

    floorplan: utilization 52.9% over the core, outline 1.600 to 1
    scan: 8 chains stitched over 3452 flops
    worst slack max 0.407
    tns max 0.000
    Design area 1426086 um^2 56% utilization.
    place_report: mismatch loop worst setup slack at 9.0909 ns 0.757 ns
    place_report: mismatch loop worst setup slack at 8.6957 ns 0.374 ns
    Metal2          144508         52146           36.09%             0 /  0 /  0
    Metal3          269190         96159           35.72%             0 /  0 /  0
    check_floorplan: 45 passed, 0 failed

Stage times on 8 threads were 39 s for synthesis, 1 to 2 s each for floorplan, scan replacement and grid, 191 s for
placement and 27 s for the report with the global route estimate.

What limited timing
-------------------

The first run on the real RTL (an earlier, uncommitted state of the same files) repaired setup for 3,516
endpoints and stopped at -2.79 ns. Its worst paths started at ``scan_mode`` and ``scan_en``, which the flow leaves
switching so that shift paths get their hold repair. Their input delay was counted from ``clk_reg`` (20% of
41.666 ns), so every path from them into a ``clk_pix`` register fell under the 8 ns crossing bound with 8.3 ns
already spent outside. The flow's test controls are now counted from ``clk_pix`` alone, with zero input delay.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup WNS
     - Flow setup TNS
     - Endpoints repaired
   * - Test controls against ``clk_reg``
     - -2.791 ns
     - -8410 ns
     - 3,516
   * - Test controls against ``clk_pix``
     - +0.407 ns
     - 0
     - 12 buffers, 19 resized

The worst register path now runs from the window's column mirror (``u_window.g_column[1].g_side.mirror``) into the
first gradient stage (``u_direction.stage1_vertical[57]``), 8.01 ns of arrival at the slow corner. It meets the
0.4 ns margin that the base flow keeps for the 115 MHz ECO, and the mismatch loop keeps 0.37 ns at 8.6957 ns.

Hold misses are all on the calibration macros' data inputs (``u_calib.u_ram1.u_macro/A_DIN[63]`` needs 0.91 ns
and gets 0.36 ns). The macro's hold requirement of about 0.85 to 1.05 ns has to be met after the clock tree, with
delay cells, so no hold repair was run at placement.

Open points
-----------

- Most of the window, direction and fill logic was placed in the main band below the sandwich, not in the channel.
  The read capture flops sit at the macros' pins, so the read buses cross the inner macro row through the west gap
  and the spine. A region or a density limit for the channel logic has not been tried.
- The macro's A_DOUT pins carry a max_capacitance of 6.4e-14 pF in the kit's Liberty, where the load tables end at
  0.064 pF. The flow reads a run-time copy with 0.064 pF. Sign-off reads the kit's view and will list these pins.
- Only 11 of 346 pins of each macro are on the track grid after ``place_macro``. Detailed routing has not been run.
- The TopMetal1 strap pitch is 75.86 um, set so that a strap pair stands in the west gap and in the spine, where
  the macros cut the rails. Every via stack was placed and ``check_power_grid`` found all shapes of VDD and VSS
  connected (PSM-0040). IR drop has not been analysed.
- Clock tree, routing and sign-off were not run. Setup figures are before the tree, with ideal clocks.
