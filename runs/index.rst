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
   * - placement-2
     - deab719 (N_DIR 3)
     - detailed placement
     - +0.384 ns
     - 0
     - -0.508 ns (ideal clocks)
     - 0 (estimate)
     -
     -
   * - signoff-1
     - 2f22572
     - sign-off
     - +0.310 ns
     - 0
     - +0.020 ns
     - 0
     - 4 (KLayout, NW.b1)
     - 564,649 um2
   * - route-5
     - 2f22572 and route-4
     - repair after routing
     - +0.305 ns and +0.191 ns
     - 0
     - +0.067 ns and +0.045 ns
     - 0
     - 0
     - 565,465 um2
   * - signoff-2
     - deab719 layout, acf9375 scripts
     - sign-off
     - +0.273 ns
     - 0
     - +0.072 ns
     - 0
     - 0 (KLayout, main rules)
     - 564,335 um2
   * - signoff-3
     - deab719 layout, 3252ca3 repair
     - sign-off
     - +0.273 ns
     - 0
     - +0.072 ns
     - 0
     - 0 (KLayout, main rules)
     - 564,574 um2
   * - drc-extra-1
     - 3252ca3 layout (equal to b679c92), and 085951a ECO revision
     - IHP's extra DRC rules
     -
     -
     -
     -
     - 0 (KLayout, extra rules)
     -
   * - timing-115
     - b679c92 base layout
     - base timed at 115 MHz
     - -0.110 ns
     - -0.465 ns
     - +0.072 ns
     -
     -
     - 8 failing endpoints
   * - signoff-4, base
     - b679c92
     - sign-off, 110 MHz
     - +0.273 ns
     - 0
     - +0.072 ns
     - 0
     - 0 (KLayout, main rules)
     - 564,574 um2
   * - eco-1, signoff-4 ECO level
     - b679c92
     - ECO round 1 and sign-off, 115 MHz
     - +0.031 ns
     - 0
     - +0.072 ns
     - 0
     - 0 (KLayout, main rules)
     - 564,730 um2
   * - release-1, both levels
     - 085951a
     - sign-off and release bars, 110 and 115 MHz
     - +0.273 and +0.031 ns
     - 0
     - +0.072 ns
     - 0
     - 0 (KLayout, main rules)
     - 564,574 and 564,730 um2

   * - route-6, trial
     - 9dd767a
     - calibration read placed by its pins, first decap; stopped in the repair after routing
     - -0.852 ns (extracted routes)
     - -7.544 ns
     - +0.004 ns
     - 0
     - router's own
     - trial, not kept
   * - timing-115-2
     - release 1.1 base layout
     - base timed at 115 MHz
     - -0.132 ns
     - -0.390 ns
     - +0.058 ns
     -
     -
     - 7 failing endpoints
   * - signoff-5, base
     - release 1.1
     - sign-off, 110 MHz, decap and spares
     - +0.251 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (KLayout, main rules)
     - 574,268 um2 and 382,811 um2 of decap
   * - eco-2, three rounds
     - release 1.1
     - ECO rounds 1 to 3 and sign-off, 115 MHz
     - +0.105 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (KLayout, main rules)
     - 574,508 um2

   * - release-2, both levels
     - 4e7a19b
     - sign-off and release bars, 110 and 115 MHz
     - +0.251 and +0.105 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (KLayout, main rules; extra rules in drc-extra-2)
     - 574,268 and 574,508 um2
   * - decap-reach-1
     - 4e7a19b layout
     - grid resistance from the decap to the flops
     -
     -
     -
     -
     -
     - 0.744 ohm loop, 0.28 ns
   * - fix1-1, base metal 1
     - 981815b (patched RTL)
     - metal change and sign-off, 110 MHz
     - +0.279 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (KLayout, main rules)
     - 574,268 um2, no cell changed
   * - fix1-2, 115 MHz metal 1
     - 981815b (patched RTL)
     - metal change and sign-off, 115 MHz
     - +0.115 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (KLayout, main rules)
     - 574,508 um2, no cell changed
   * - release-3, four levels
     - 981815b
     - sign-off and release bars, 110 and 115 MHz, metal revisions 0 and 1
     - +0.251, +0.105, +0.279, +0.115 ns
     - 0
     - +0.058 ns
     - 0
     - 0 (KLayout, main rules; extra rules in drc-extra-2 and drc-extra-3)
     - DEFs equal to release 1.1 and to runs fix1-1 and fix1-2
   * - drc-extra-3
     - 981815b layouts
     - IHP's extra rules on both metal revisions
     -
     -
     -
     -
     - 0 (KLayout, 862 rules each)
     -
   * - power-1
     - 981815b layouts, 139b1fa RTL
     - revision A's power on the video window, tree and registers
     -
     -
     -
     -
     -
     - 47.51 mW at 110 MHz, 49.56 mW at 115 MHz
   * - power-2, revision B base
     - 9d12c40
     - sign-off, 110 MHz
     - +0.236 ns
     - 0
     - +0.035 ns (shift, fast)
     - 0
     - 0 (KLayout, main rules)
     - 548,644 um2; 34.60 mW
   * - power-3, revision B 115 MHz
     - 9d12c40
     - three ECO rounds and sign-off, 115 MHz
     - +0.118 ns
     - 0
     - +0.034 ns (shift, fast)
     - 0
     - 0 (KLayout, main rules)
     - 549,021 um2; 36.10 mW; 67 cells touched (0.17%)
   * - release-4, revision B
     - 5283fc7
     - sign-off and release bars, 110 and 115 MHz
     - +0.236, +0.118 ns
     - 0
     - +0.034 ns
     - 0
     - 0 (KLayout, main rules)
     - DEFs equal to runs power-2 and power-3
   * - decap-reach-2, revision B base
     - 9d12c40 layout
     - grid resistance from the decap to the flops
     -
     -
     -
     -
     -
     - 1.135 ns against the 1.33 ns window, no shortfall
   * - drc-extra-4, revision B
     - 5283fc7 and fefa528 layouts
     - IHP's extra rules at 110, 115 and 120 MHz
     -
     -
     -
     -
     - 0 (KLayout, 862 rules each)
     -
   * - timing-120-1
     - 5283fc7 layout (115 MHz)
     - the 115 MHz grade timed at 120 MHz on sign-off's parasitics
     - -0.233 ns
     - -11.995 ns
     - +0.085 ns (fast)
     -
     -
     - 104 failing: 44 calibration reads, 58 direction, 2 line store
   * - eco120-1 to eco120-3
     - fefa528
     - ECO rounds 4 to 12, three attempts
     - -0.256, -0.066, +0.044 ns
     - -1.266, -0.263, 0 ns
     - +0.084 ns (fast)
     - 0
     - 0
     - 604 touched from the base (project's count)
   * - eco120-4, revision B 120 MHz
     - fefa528
     - round 13 and sign-off, 120 MHz
     - +0.044 ns
     - 0
     - +0.034 ns (shift, fast)
     - 0
     - 0 (KLayout, main rules)
     - 550,990 um2; 37.81 mW; 523 cells touched (1.36%)
   * - release-5, revision B
     - 2341fe6
     - sign-off and release bars, 110, 115 and 120 MHz
     - +0.236, +0.118, +0.044 ns
     - 0
     - +0.034 ns
     - 0
     - 0 (KLayout, main rules; extra rules in drc-extra-4)
     - DEFs equal to runs power-2, power-3 and eco120-1 to eco120-4
   * - rounds-1, revision B
     - 168b130, working build (release 2.1 layouts)
     - `signoff` on ECO rounds 1-2 (115 MHz) and 4-12 (120 MHz)
     - +0.045, +0.059; -0.233 to +0.044 ns
     - 0; -10.911 to 0 ns
     - +0.076 ns (fast)
     - 0
     - 0 (KLayout, main rules)
     - all equivalent; rounds 5-12 fail one macro pin's load, rounds 4-11 setup
   * - decap-reach-3, revision B
     - 1b413ff, release 2.1 layouts
     - decap reach at 115 and 120 MHz
     -
     -
     -
     -
     -
     - 1.128 and 1.131 ns against the 1.33 ns window, no shortfall
   * - release-6, revision B
     - 98786cb
     - sign-off, every ECO round and release bars, 110, 115 and 120 MHz
     - +0.236, +0.118, +0.044 ns
     - 0
     - +0.034 ns
     - 0
     - 0 (KLayout, main rules)
     - one make signoff on an empty folder; 16 DEFs equal to release-5
   * - release-7, revisions B and C
     - 1645212
     - sign-off, every ECO round and release bars, revision B at 110, 115 and 120 MHz, revision C at 115 MHz
     - +0.236, +0.118, +0.044; +0.099 ns
     - 0
     - +0.034; +0.061 ns
     - 0
     - 0 (KLayout, main rules)
     - one make signoff on an empty folder; revision B's 16 DEFs equal to release-6, revision C's to signoff-c-3
   * - revision-c-rtl-1, revision C
     - 8f52e7f
     - locked bench on the RTL, and with the copy register or the tables' interleave undone
     -
     -
     -
     -
     -
     - 12 of 12 runs pass; 0 of 12 with either fault
   * - revision-c-1, revision B
     - 8f52e7f, 4fb0cc2
     - revision B rebuilt after the shared edits for revision C
     -
     -
     -
     -
     -
     - netlist and 16 DEFs equal to release 2.2's
   * - placement-c-1, revision C
     - 8f52e7f, 4fb0cc2
     - placement at 115 MHz, before and after the capture flops were fixed beside the pins; clock tree
     - -0.191 ns, then +0.377 ns
     - -3.614 ns, then 0
     - -0.481 ns (ideal clocks)
     - 0 (estimate)
     -
     - 1,292,723 um2; core 1917.12 x 1194.48 um at 53.0%
   * - route-c-1, revision C
     - 4fb0cc2
     - first route to GDS, 115 MHz
     - +0.240 ns
     - 0
     - +0.013 ns (fast)
     - 0
     - 0
     - 1,343,920 um2 (59%)
   * - signoff-c-1, revision C
     - f8e91a1, c92fdb8, aad9b4d/b15e9e6
     - three sign-offs at 115 MHz
     - +0.230, +0.230, +0.059 ns
     - 0
     - +0.013 (flow), +0.101, +0.055 ns (fast)
     - 0
     - 0 (KLayout, main rules)
     - FAIL: power 42.48 mW; electrical (mask pin slew); clock-pin slew at typical
   * - signoff-c-2, revision C
     - 92529fa, 6686be1
     - fourth and fifth sign-offs at 115 MHz
     - +0.099 ns
     - 0
     - +0.054, +0.095 ns (fast)
     - 0
     - 0 (KLayout, main rules)
     - SIGNOFF PASS both; 38.96 mW; own clock check 6 ps outside the calibration macro's window
   * - signoff-c-3, revision C
     - 8661480
     - sixth sign-off at 115 MHz, capture gates levelled and macro clocks centred in the fix stage
     - +0.099 ns
     - 0
     - +0.061 ns (fast)
     - 0
     - 0 (KLayout, main rules)
     - SIGNOFF PASS; 38.99 mW; every own check passes, calibration macro 0.042 to 0.141 ns ahead
   * - checks-c-1, revision C
     - signoff-c-3 layout (8661480)
     - IHP's extra DRC rules, density rules, decap reach
     -
     -
     -
     -
     - 0 (KLayout, 862 rules); density: 12 minimum-density rules fail (no fill)
     - decap reach 0.352 ns against 1.32 ns
   * - views-1, all four levels
     - release 3.0's layouts (1645212), scripts of f18e517
     - hand-off views: timing models against flat timing, revision C's views named ``alrescha_c``
     -
     -
     -
     -
     -
     - models pass max(20 ps, 2%) at 4 levels and 3 corners: setup and hold within 0.05 ps, clock to output within
       1 ps; release 3.0's models up to 363 ps short on setup and hold; renamed GDS XOR empty
   * - release-8, revisions B and C
     - f18e517
     - sign-off, every ECO round and release bars, release 3.0's layouts with new views
     - +0.236, +0.118, +0.044; +0.099 ns
     - 0
     - +0.034; +0.061 ns
     - 0
     - 0 (KLayout, main rules)
     - one make signoff on an empty folder; revision B's 16 DEFs and revision C's three equal to release-7; model
       check passing at four levels
   * - signoff-c-4, revision C
     - f070ddb (layout as signoff-c-3)
     - sign-off at 115 MHz from an empty folder, with the clock-gate check on revision C's design description
     - +0.099 ns
     - 0
     - +0.061 ns (fast)
     - 0
     - 0 (KLayout, main rules)
     - SIGNOFF PASS (record check equal); 28 gates, none clocked in 27 blanking windows; bad-input test 18 cases;
       every own check passes
   * - antenna-1, revision B base
     - release 3.1's base layout (2cf5442)
     - strict antenna check on the GDS, by hand
     -
     -
     -
     -
     - antenna: two gates at 200.2 to 200.5 (``u_line_store.u_ram3`` A_DIN[59])
     - 115 and 120 MHz levels not measured
   * - signoff-c-5, revision C
     - d76a8c4, 47aeea7
     - diodes at the macros' edges; sign-off at 115 MHz with the antenna check on the GDS
     - +0.121 ns
     - 0
     - +0.071 ns (fast)
     - 0
     - 0 (KLayout, main rules); antenna: no marker at a macro edge, one net at 200.16 (``u_regs.pix_rdata[21]`` D)
     - SIGNOFF PASS (28, record written); 38.85 mW; own antenna check FAIL; every other own check passes,
       calibration macro 0.007 to 0.095 ns ahead
   * - signoff-6, revisions B and C
     - 826e7a4
     - one make signoff on an empty folder, with the antenna check on the GDS of every level
     - +0.236, +0.118, +0.044; +0.121 ns
     - 0
     - +0.034; +0.071 ns
     - 0
     - 0 (KLayout, main rules); antenna: 200.54 at two gates beside ``u_line_store.u_ram3`` A_DIN[59] at each level of
       revision B, 200.16 at revision C (``u_regs.pix_rdata[21]`` D)
     - SIGNOFF PASS at four levels (record check equal); own antenna check FAIL at each; every other own check
       passes; layout pictures equal to the committed ones

Bench 2 (``runs/bench-2.rst``) records the clock-gate check, the full-size frame without an end and the table write
check, from CI at commit ec7db18.

Timing ECO rounds
-----------------

Revision B (runs power-3, timing-120-1, eco120-1 to eco120-4 and rounds-1): every round is signed off by `signoff` at
its level, rounds 1 and 2 at ``alrescha_eco115`` and 4 to 12 at ``alrescha_eco120`` as variants of the level
(run rounds-1), the last round of each as the level itself, and every round is proved equivalent to the synthesized
netlist. The figures are `signoff`'s at the level's clock: setup at the slow corner, functional hold at the fast
corner, ``eco_touched_cells_pct`` and the cells changed against revision B's base. "Macro pin load" is
``u_calib.u_ram1.u_macro/A_DOUT[49]`` at 65.26 fF against 64 fF, from round 5's new read wires beside it, which
round 13 fixed.

115 MHz: the project's own estimate at each round's end differed from `signoff`, as the last column gives; the next
round's start, on its own extraction, equalled `signoff`.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - `signoff`
     - Setup WNS, TNS
     - Failing endpoints
     - Hold WNS, fast
     - Touched from the base: added, resized, moved, removed
     - Own estimate where it differs
   * - 1
     - sizing on `signoff`'s parasitics of the base
     - PASS
     - +0.045 ns, 0
     - 0
     - +0.085 ns
     - 0.15%: 0, 33, 24, 0
     - +0.069 ns at the round's end
   * - 2
     - sizing on round 1 extracted
     - PASS
     - +0.059 ns, 0
     - 0
     - +0.085 ns
     - 0.16%: 0, 36, 27, 0
     - +0.063 ns at the round's end
   * - 3
     - a buf_4 at each driver with an edge over 0.35 ns near failing paths, then sizing
     - PASS (power-3)
     - +0.118 ns, 0
     - 0
     - +0.085 ns
     - 0.17%: 4, 36, 27, 0
     -

120 MHz: the round 3 layout times -0.233 ns, TNS -11.995 ns and 104 failing endpoints at 120 MHz (run timing-120-1).
The project's timing of each round's layout on the next round's extraction (``make eco120-table``) gave the same
setup and hold as `signoff` at every round. Its own count of touched cells (``scripts/eco_changes.tcl``) takes antenna
diodes and counts a resized and moved cell twice, and is given beside `signoff`'s.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - `signoff`
     - Setup WNS, TNS
     - Failing endpoints
     - Hold WNS, fast
     - Touched from the base: added, resized, moved, removed
     - Own count of touched cells
   * - 4
     - sg13g2_buf_4 at 43 drivers with edges over 0.3 ns
     - FAIL: setup
     - -0.233, -10.911 ns
     - 93
     - +0.085 ns
     - 0.29%: 47, 36, 27, 0
     - 112 (0.29%)
   * - 5
     - one sg13g2_buf_16 at the pin for each of 54 calibration read chains
     - FAIL: setup, macro pin load
     - -0.221, -4.852 ns
     - 50
     - +0.076 ns
     - 0.87%: 47, 61, 228, 48
     - 421 (1.09%)
   * - 6
     - sizing
     - FAIL: setup, macro pin load
     - -0.256, -1.266 ns
     - 14
     - +0.084 ns
     - 1.16%: 47, 125, 275, 48
     - 532 (1.38%)
   * - 7
     - sg13g2_buf_4 at 4 drivers with edges over 0.3 ns
     - FAIL: setup, macro pin load
     - -0.095, -0.543 ns
     - 12
     - +0.076 ns
     - 1.17%: 51, 125, 275, 48
     - 536 (1.39%)
   * - 8
     - sizing
     - FAIL: setup, macro pin load
     - -0.076, -0.329 ns
     - 7
     - +0.084 ns
     - 1.20%: 51, 131, 281, 48
     - 548 (1.42%)
   * - 9
     - one buffer pair in series merged
     - FAIL: setup, macro pin load
     - -0.066, -0.262 ns
     - 7
     - +0.076 ns
     - 1.21%: 51, 131, 282, 49
     - 549 (1.43%)
   * - 10
     - sizes tried one at a time, kept where TNS falls
     - FAIL: setup, macro pin load
     - -0.044, -0.112 ns
     - 5
     - +0.084 ns
     - 1.24%: 51, 139, 287, 49
     - 562 (1.46%)
   * - 11
     - the same
     - FAIL: setup, macro pin load
     - -0.019, -0.019 ns
     - 2
     - +0.078 ns
     - 1.27%: 51, 146, 293, 49
     - 575 (1.49%)
   * - 12
     - the same, against 60 ps more setup uncertainty
     - FAIL: macro pin load
     - +0.044 ns, 0
     - 0
     - +0.084 ns
     - 1.35%: 51, 164, 304, 49
     - 604 (1.57%)
   * - 13
     - the buffer of a macro read pin over its load limit moved to the pin
     - PASS (eco120-4)
     - +0.044 ns, 0
     - 0
     - +0.078 ns
     - 1.36%: 51, 164, 308, 49
     - 608 (1.58%)

Release 1.1 (run eco-2): each round starts from the previous one, counts are against the base's 39,848 functional
standard cells (placed standard cells without fill, decap, spare and spare tie cells), and setup is from `signoff`
at the ECO level after the round.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup WNS
     - Failing endpoints
     - Cells added, resized, moved in the round
     - Touched in all
   * - base
     -
     - -0.132 ns
     - 7
     -
     -
   * - 1
     - sizing on sign-off's parasitics of the base
     - -0.019 ns
     - 1
     - 0, 18, 11
     - 29 (0.07%)
   * - 2
     - sizing on round 1 extracted
     - -0.010 ns
     - 1
     - 0, 3, 1
     - 33 (0.08%)
   * - 3
     - buffers at drivers with edges over 0.35 ns near failing paths, then sizing
     - +0.105 ns
     - 0
     - 8, 1, 1
     - 43 (0.11%)

Release 1.0:

Every round starts from the frozen base database of sign-off 4, and its counts are against the base's 39,775 placed
standard cells, with the ECO's limit of 4%. Setup is at the slow corner at 8.6957 ns, from `signoff` at the ECO
level.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS (fast)
     - Cells added, resized, moved
     - Touched in all
   * - base
     -
     - -0.110 ns
     - -0.465 ns
     - 8
     - +0.072 ns
     -
     -
   * - eco-1
     - stronger drivers on the calibration read and direction paths
     - +0.031 ns
     - 0
     - 0
     - +0.072 ns
     - 0, 25, 15
     - 40 (0.10%)
