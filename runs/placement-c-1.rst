Placement C 1
=============

Revision C's first placements at 115 MHz, by ``make c-place c-place-report`` on the working build, 8 threads.
Clocks are ideal and parasitics are placement estimates, with scan flops, clock gates, 5% OCV and 0.261 ns of setup
uncertainty in.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (8f52e7f)
     - Capture flops beside the pins (4fb0cc2)
   * - Setup WNS, TNS, slow corner
     - -0.191 ns, -3.614 ns
     - +0.377 ns, 0
   * - Worst read path of u_line_store.u_ram0, u_ram1, u_calib.u_ram0
     - +0.207, -0.191, +0.059 ns
     - +0.434, +0.434, +0.425 ns
   * - Mismatch loop
     - +0.413 ns
     - +0.377 ns
   * - Global route estimate
     - 17.5% used, no overflow
     - 21.4% used, no overflow
   * - Design area
     - 1,298,189 um2 (57%)
     - 1,292,723 um2 (56%)

Synthesis gave 28,336 cells without ABC's 6,798 buffers and 2 ties (28,381 before the capture gates were split per
macro). At the floorplan the cells take 422,220 um2 and the three macros 791,838 um2, so the core of 1917.12 x
1194.48 um is at 53.0% and the die of 1953.60 x 1217.16 um (2.378 mm2) at 1.605 to 1.

The tool's own lines of the first placement::

    place_report: u_calib.u_ram0.u_macro read worst setup slack 0.059 ns
    place_report: u_line_store.u_ram0.u_macro read worst setup slack 0.207 ns
    place_report: u_line_store.u_ram1.u_macro read worst setup slack -0.191 ns
       7.762    7.762 ^ u_line_store.u_ram1.u_macro/A_DOUT[56] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
       0.307    8.069 ^ wire13031/X (sg13g2_buf_4)
       0.202    8.271 ^ wire13030/X (sg13g2_buf_16)
       0.020    8.292 ^ u_line_store.first_word[120]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Global placement left some capture flops away from their pins, and repair put two wire buffers on the read data. A
1024x64 read takes 7.76 ns with OCV, which leaves no room for them. The flow now places every flop that an A_DOUT
bit drives in rows along the pin edge, in the order of the pins, and fixes them there
(flow/scripts/read_capture.tcl)::

    read_capture: u_calib.u_ram0.u_macro, 192 capture flops in 6 rows within 30.7 um of its pins
    read_capture: u_line_store.u_ram0.u_macro, 128 capture flops in 4 rows within 23.1 um of its pins
    read_capture: u_line_store.u_ram1.u_macro, 128 capture flops in 4 rows within 23.1 um of its pins
    place_report: slow corner, setup WNS 0.377 ns, hold WNS -0.481 ns
    Total          1117468        238809           21.37%             0 /  0 /  0

The congestion map has no overflow, with Metal2 and Metal3 at about a third of their capacity, so the channel stays
at 200 um. The layout picture (runs/placed-c.png) shows the logic in one band from the west edge to the register
block, with the southwest corner free for the clock entry. The calibration macro stays 360 um west of the core's
east edge: its read paths meet with 0.425 ns to spare, and the register block east of it holds its logic and pins.
Placed setup is positive, within the 5% of the period (0.435 ns) allowed before routing.

The clock tree (``make c-cts``) first left every macro's clock later than its capture flops, by up to 0.42 ns on
u_line_store.u_ram1, whose odd-line capture flops shared one gated tree with the other macro's. Each line-store
macro now has capture gates of its own, and the flow takes out the tree builder's delay buffers in front of each
macro's clock pin until it arrives no later than its earliest capture flop (flow/scripts/clock_balance.tcl)::

    cts: u_calib.u_ram0.u_macro clock 2.419 ns, capture flops 2.505 to 2.583 ns
    cts: u_line_store.u_ram0.u_macro clock 2.414 ns, capture flops 2.417 to 2.484 ns
    cts: u_line_store.u_ram1.u_macro clock 2.218 ns, capture flops 2.308 to 2.401 ns
    cts: after repair slow setup WNS 0.308 TNS 0.000 hold WNS 0.000 TNS 0.000
    cts: after repair fast setup WNS 2.829 TNS 0.000 hold WNS 0.020 TNS 0.000
