Route 4
=======

This run took the placement of the current RTL (synthesized from the working tree of this run's time) through
``make route gds views check-clock`` on 8 threads: the clock tree, repair on the global routes followed by a
fresh global route, a second repair with incremental global routing, antenna repair, fill, detailed routing, the
stream, the picture, the views at both corners and the clock check on the extracted layout. Timing rests on the
flow's extraction rules and on the kit's Liberty views of the macro. The clock tree took about 4 minutes,
routing 10.5 minutes, and stream, views and clock check together 1.5 minutes.

.. image:: routed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS slow
     - Hold WNS slow
     - Setup WNS fast
     - Hold WNS fast
   * - Clock tree, after repair
     - +0.386 ns
     - +0.016 ns
     - +3.068 ns
     - +0.015 ns
   * - Global route
     - -0.925 ns (TNS -32.7)
     - -0.347 ns
     - +3.232 ns
     - -0.134 ns
   * - First repair, fresh global route
     - -0.199 ns
     - +0.192 ns
     - +3.446 ns
     - +0.016 ns
   * - Second repair, incremental route and diodes
     - -0.014 ns
     - +0.336 ns
     - +3.446 ns
     - +0.161 ns
   * - Detailed route, extracted
     - +0.301 ns
     - -0.128 ns (TNS -0.25)
     - +3.265 ns
     - -0.122 ns (TNS -0.26)
   * - Views, RC scaled by 1.12 and 0.88
     - +0.189 ns
     - -0.063 ns (TNS -0.13)
     - +3.372 ns
     - -0.141 ns (TNS -0.31)

The clock check on the extracted layout::

    check_clock: slow insertion 2.162 ns (target 2.700), skew 0.550 ns (target 0.600): PASS
    check_clock: fast insertion 0.961 ns (target 2.700), skew 0.275 ns (target 0.600): PASS

Global routing ended without overflow, at 20.7% of the resources after the repairs. The first detailed route
left 15 nets over the antenna limit. One round put 26 diodes in, and the second detailed route ended with no
router violation and no antenna violation. The layout has 1,793,111 um of signal wire and 240,487 vias, and the cell area is 1,466,587 um2 (58% of the core).

What failed
-----------

Hold at the macros' data pins, again. The incremental route kept the repaired routes, so the routes themselves
no longer moved, but detailed routing changed the clock's arrival at the macros. The worst endpoint is
``u_line_store.u_ram1.u_macro/A_DIN[62]``, whose clock passes twelve delay buffers that balance the macro tree
against the registers, the last of them 0.151 ns at the fast corner::

    0.151    0.977 ^ delaybuf_0_clk_pix/X (sg13g2_buf_16)
    0.303    1.320   library hold time
            -1.198   data arrival time
            -0.122   slack (VIOLATED)

The global-route estimate of those clock nets cannot be trusted to 0.1 ns, and the 0.15 ns added to the hold
margin does not cover it. Eighteen electrical misses remain, most of them nets that detailed routing led through
a longer detour than the global route, such as ``_44887_`` into ``u_line_store.mem_addr[6]`` at 2.85 ns of slew
against 2.51 ns, the data pins of ``u_calib.u_ram1`` at up to 0.80 ns against 0.60 ns, and macro outputs of
``u_calib.u_ram0`` at 0.07 pF against 0.064 pF.

The next step is a repair after detailed routing on the extracted parasitics: hold and slew repair on the
extracted SPEF, incremental global routing and an incremental detailed route, with the fill taken out and put
back around it. It was not tried in this run.

Not checked: sign-off, KLayout DRC and LVS.
