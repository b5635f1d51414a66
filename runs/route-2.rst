Route 2 and 3
=============

Both runs used the two-round repair that route 1 called for: repair on the global routes, a fresh global route,
a second repair and another fresh global route, then antenna repair, fill and detailed routing. Route 2 took the
clock tree of clock tree 1. Route 3 is the same script on a flow that ``make gds views`` rebuilt from synthesis
after the constraints changed (setup uncertainty rounded up to the picosecond), on the RTL of commit 4b931b8.
Timing after detailed routing rests on the flow's extraction rules and on the kit's Liberty views of the macro.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Route 2 setup slow
     - Route 2 hold fast
     - Route 3 setup slow
     - Route 3 hold fast
   * - Global route
     - -0.673 ns
     - -0.238 ns
     - -0.550 ns
     - -0.175 ns
   * - Round 1, after the fresh route
     - -0.207 ns
     - +0.026 ns
     - -0.265 ns
     - -0.024 ns
   * - Round 2, after the fresh route
     - -0.078 ns
     - +0.123 ns
     - -0.148 ns
     - -0.002 ns
   * - Antenna diodes
     - -0.078 ns
     - -0.005 ns
     - -0.138 ns
     - -0.002 ns
   * - Detailed route, extracted
     - +0.266 ns
     - +0.060 ns
     - +0.367 ns
     - -0.065 ns (TNS -0.19)

Hold at the slow corner ended at +0.209 ns (route 2) and +0.012 ns (route 3). The views of route 3, with the
extracted RC scaled by 1.12 at the slow corner and 0.88 at the fast one, read::

    views: slow setup WNS 0.216 TNS 0.000 hold WNS 0.082 TNS 0.000
    views: fast setup WNS 3.454 TNS 0.000 hold WNS -0.080 TNS -0.257
    check_clock: slow insertion 2.220 ns (target 2.700), skew 0.508 ns (target 0.600): PASS
    check_clock: fast insertion 0.975 ns (target 2.700), skew 0.247 ns (target 0.600): PASS

Both runs routed without overflow (19.9% of the resources in route 3) and ended with no router violation and no
antenna violation. Route 3 needed 24 diodes after detailed routing, and the second detailed route converged in
three passes. It has 1,752,991 um of signal wire and 246,632 vias.

What failed
-----------

The hold repair of the first round in route 3 inserted 1,059 hold buffers (1.2% of the area) to reach its 0.18 ns
margin. Each fresh global route moved wires that the preceding repair had judged, and the worst fast-corner hold
endpoint changed between them: ``u_line_store.u_ram2.u_macro/A_REN`` went from +0.168 ns after the second repair
to -0.002 ns after the route that followed it::

    [INFO RSZ-0046] Found 128 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.024 |  -0.024 | u_line_store.u_ram2.u_macro/A_REN
        final |       0 |       9 |            0 |    +0.1% |   0.168 |   0.000 | u_window.below[0][35]$_DFF_P_/D
    route: round 2 fast setup WNS -0.148 TNS -0.360 hold WNS -0.002 TNS -0.003

After detailed routing four macro data pins missed hold at the fast corner, ``A_DIN[44]`` and ``A_DIN[45]`` of
``u_line_store.u_ram1`` and ``u_ram3``, by up to 0.08 ns. The script now ends the repair with incremental
global routing, which reroutes only the nets that the second repair changed, so the routes that detailed routing
follows are the ones the repair judged.

Nine electrical misses remain in route 3, all at the slow corner or from diodes: the data pins of
``u_calib.u_ram1`` at up to 0.65 ns of slew against the macro's 0.60 ns, one macro output
(``u_calib.u_ram1.u_macro/A_DOUT[47]``) at 0.08 pF against the 0.064 pF limit of the flow's corrected Liberty
copy, and four nets with a fanout of 9 to 11, which count the antenna diodes on them.

Not checked: sign-off, KLayout DRC and LVS. The flow databases of route 3 rest on the RTL of commit 4b931b8,
while another run placed the current RTL in the same folder during the routing stage.
