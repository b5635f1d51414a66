Metal revision 1, 115 MHz revision
==================================

Metal change 1 (PIX_FLAGS.SPD_CLIP and ID 0x41480101) on the 115 MHz revision's routed database of release 1.1
(run eco-2 (release 1.1)), by ``eco/fix1/metal.tcl`` of commit 981815b in the working build folder, followed by `signoff`
at level `alrescha_eco115_fix1` in full and the own checks of ``make signoff-fix1``. The script ran in 6 min 2 s at 6 threads, beside the base revision's run (routing 347 s).

Spares and pins
---------------

The script found the decode of ``tab_addr[7:2] == 0`` (``_24298_``), the served status access (``_24195_``) and the
ID read decode (``_18788_``) by structure, took the flag's flop from cluster spare_c03 (main band, clocked by
``clknet_leaf_181_clk_pix_root12800_regs``) and linked it into chain 5 before ``u_regs.frame_count[9]``, 7.1 um
away on the same clock leaf. Two placement passes moved 5 gates to spares nearer the logic that they join. The
distance is from the spare to the mean place of every other pin on its nets.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance, um
   * - spare_c03_dfrbpq_1_0
     - flag flop SPD_CLIP
     - 238.2
   * - spare_c03_nand2_2_0
     - not tab_addr[7:1] == 1
     - 64.5
   * - spare_c03_nor2_2_0
     - status address 0x02
     - 66.4
   * - spare_c03_nand2_2_1
     - not status access to 0x02
     - 39.9
   * - spare_c03_mux2_2_0
     - scan multiplexer of the flag
     - 26.0
   * - spare_c01_nand2_2_1
     - not write of bit 0
     - 163.9
   * - spare_c09_nor2_2_1
     - flag clear
     - 66.0
   * - spare_c09_inv_2_1
     - not flag clear
     - 17.4
   * - spare_c09_nand2_2_1
     - not flag held
     - 90.7
   * - spare_c09_mux2_2_0
     - status read data bit 0
     - 151.3
   * - spare_c12_nand2_2_1
     - flag next state
     - 49.4
   * - spare_c26_nand2_2_1
     - not flag set
     - 82.4
   * - spare_c33_nor2_2_0
     - scaled SPD bits 21:20 zero
     - 80.7
   * - spare_c33_inv_2_0
     - scaled SPD clipped
     - 74.3
   * - spare_c04_inv_2_0
     - not ID bit 8 old next state
     - 31.9
   * - spare_c04_nand2_2_1
     - ID bit 8 next state
     - 96.9

Pins moved (``pins_moved.txt``)::

    u_regs.frame_count[9]$_SDFF_PP0_/SCD   u_regs.frame_count[10] -> fix1_spd_clipped
    u_regs.pix_rdata[0]$_DFFE_PP_/D        _00628_ -> fix1_status_read_d
    u_regs.reg_rdata[8]$_DFF_PN0_/D        _00476_ -> fix1_id_bit8_d

Nets
----

41 nets changed pins (16 new, 15 existing nets that gained or lost a pin, 10 tie nets) and 5 neighbours were freed,
none a clock net. ``eco/fix1/route_held.tcl`` held the other nets as about 517,000 special shapes and routed in
three rounds: 5 violations were left after the first (pin access at spare_c09 and spare_c03, where held Metal2
wires crossed the spares' pins), 1 after the second and 0 after the third. check_antennas found no violation.
`signoff`'s nets_rerouted is 46, the changed and freed nets, and ``eco/fix1/check_metal.py`` found cells, pins,
supply wiring and every other net equal to the start. Lengths (``eco/fix1/net_lengths.py``; the 10 tie nets, all
under 67 um, left out)::

    kind     net                                   before_um   after_um  layers_after
    changed  _00476_                                   140.2       85.8  Metal2 16.9, Metal3 54.1, Metal4 14.7
    changed  _00628_                                     3.7      257.8  Metal2 120.4, Metal3 134.9, Metal4 2.5
    changed  _18788_                                    18.8      105.1  Metal2 58.2, Metal3 42.2, Metal4 4.6
    changed  _24195_                                   264.9      278.2  Metal2 26.0, Metal3 227.4, Metal4 14.3, Metal5 10.6
    changed  _24298_                                    27.2       78.7  Metal2 37.5, Metal3 41.2
    changed  fix1_addr_high_n                            0.0        3.4  Metal3 3.4
    changed  fix1_clipped                                0.0      176.9  Metal2 82.0, Metal3 95.0
    changed  fix1_flag_access_n                          0.0      214.6  Metal2 110.5, Metal3 104.2
    changed  fix1_flag_address                           0.0       17.1  Metal2 5.7, Metal3 11.4
    changed  fix1_flag_clear                             0.0        9.1  Metal2 3.4, Metal3 5.8
    changed  fix1_flag_clear_n                           0.0       26.8  Metal2 10.5, Metal3 16.3
    changed  fix1_flag_d                                 0.0        6.8  Metal2 2.9, Metal3 3.8
    changed  fix1_flag_hold_n                            0.0      212.0  Metal2 24.8, Metal3 187.3
    changed  fix1_flag_next                              0.0      210.4  Metal2 2.9, Metal3 100.7, Metal4 106.7
    changed  fix1_flag_set_n                             0.0      387.2  Metal2 5.0, Metal3 193.4, Metal4 188.8
    changed  fix1_id_bit8_d                              0.0      240.5  Metal2 117.4, Metal3 78.5, Metal4 44.5
    changed  fix1_id_bit8_old_n                          0.0        6.8  Metal2 3.0, Metal3 3.8
    changed  fix1_spd_clipped                            0.0      185.4  Metal2 11.8, Metal3 98.9, Metal4 74.8
    changed  fix1_status_read_d                          0.0      252.6  Metal2 6.3, Metal3 126.2, Metal4 120.1
    changed  fix1_unclipped                              0.0       14.4  Metal2 6.7, Metal3 7.7
    changed  fix1_write_one_n                            0.0      312.2  Metal2 108.8, Metal3 203.4
    changed  net6755                                    76.0       75.4  Metal2 27.9, Metal3 47.5
    changed  pix_arst_n                                798.6     1025.2  Metal2 424.3, Metal3 494.1, Metal4 106.7
    changed  tab_addr\[0\]                             368.8      382.5  Metal2 23.4, Metal3 93.5, Metal4 32.9, Metal5 232.7
    changed  tab_addr\[1\]                             179.3      230.4  Metal2 41.4, Metal3 179.8, Metal4 9.2
    changed  tab_wdata\[0\]                             34.3      205.0  Metal2 39.6, Metal3 164.0, Metal4 1.3
    changed  tab_we                                    125.9      259.6  Metal2 24.1, Metal3 217.4, Metal4 18.1
    changed  u_blend.stage1_scaled\[20\]                37.1      121.8  Metal2 59.2, Metal3 62.6
    changed  u_blend.stage1_scaled\[21\]                26.4      119.6  Metal2 42.9, Metal3 76.7
    changed  u_blend.stage1_valid                       30.1      186.4  Metal2 31.6, Metal3 72.0, Metal4 82.7
    changed  u_regs.frame_count\[10\]                   48.6       61.6  Metal2 19.0, Metal3 37.9, Metal4 4.6
    freed    _10084_                                   220.0      217.3  Metal2 4.2, Metal3 158.9, Metal4 54.2
    freed    _22433_                                    35.1       36.7  Metal2 30.9, Metal3 3.3, Metal4 2.5
    freed    _24313_                                     1.0        1.8  Metal2 1.8
    freed    net10723                                   93.7       96.7  Metal2 30.9, Metal3 63.7, Metal4 2.1
    freed    u_mismatch.acc_now\[13\]                  334.4      341.0  Metal2 62.1, Metal3 261.5, Metal4 17.3
    total    46                                       3268.3     6760.0

The tie cell spare_c03_tiehi_0 lost its only load (the flag's RESET_B), and its net has no wire. The existing nets
that gained a load were routed whole again: ``pix_arst_n`` grew from 799 to 1025 um and ``u_blend.stage1_valid``
from 30 to 186 um (review row N4).

Layers (``eco/fix1/layer_diff.py``, XOR area against the start in um2): Metal1 0.23, Metal2 397.2, Metal3 916.7, Metal4 315.5, Metal5 173.5; Via1 2.0, Via2 13.0, Via3 3.3, Via4 0.9. No other layer differs.
The picture shows the changed shapes, old and new, in the window 1150 to 1900 um by 150 to 650 um.

.. image:: fix1-changes-eco115.png

Timing
------

New paths on `signoff`'s parasitics of this level (``eco/fix1/new_paths.tcl``), slack in ns at 8.6957 ns
(functional) or 40 ns (shift):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``u_regs.pix_rdata[0]/D``
     - +2.654
     - +0.945
     - +6.263
     - +0.329
   * - ``u_regs.reg_rdata[8]/D``
     - +6.014
     - +1.360
     - +7.272
     - +0.441
   * - ``spare_c03_dfrbpq_1_0/D``
     - +4.828
     - +0.956
     - +7.113
     - +0.316
   * - ``spare_c03_dfrbpq_1_0/RESET_B``
     - +6.286
     - +1.808
     - +7.635
     - +0.633
   * - ``u_regs.frame_count[9]/SCD (shift)``
     - +37.990
     - +0.592
     - +38.488
     - +0.198

The flag's scan link holds +0.198 ns at the fast corner in shift mode, against the block's +0.058 ns.

.. list-table::
   :header-rows: 1

   * - Figure (`signoff`)
     - `alrescha_eco115`
     - `alrescha_eco115_fix1`
   * - Setup, slow / fast
     - +0.105 / +3.044 ns
     - +0.115 / +3.043 ns
   * - Hold, fast / slow
     - +0.058 / +0.302 ns
     - +0.058 / +0.302 ns
   * - Scan shift setup
     - +5.658 ns
     - +5.659 ns
   * - `clk_pix` skew, slow and fast (``make check-clock``)
     - 0.498, 0.239 ns
     - 0.498, 0.239 ns
   * - Power on the workload
     - 33.72 mW
     - 33.72 mW
   * - Static IR drop
     - 0.079% (0.94 mV)
     - 0.079% (0.94 mV)
   * - Cells added, resized, moved
     -
     - 0, 0, 0

The worst setup path of the start is not on the change; the block's worst slack rose 10 ps, because freed and
rerouted neighbours changed the parasitics near it (run not analysed further). The clock nets kept their wiring, so
insertion and skew are unchanged.

Verdicts
--------

`signoff` at `alrescha_eco115_fix1`: SIGNOFF PASS, 30 checks passed, among them equivalence with the synthesized patched RTL,
rtl, frozen base_layers, ports, pins, pin order, outline, clock_tree and the TopVia1 and TopMetal1 layers, DRC, LVS,
and bench, coverage, mutants and gate simulation on the patched RTL. The own checks passed: clock, scan (chain 5 is
429 flops long and shifts through the flag's flop), floorplan with the used spares, decap, clock gate on the
patched RTL, macro fan-in reset, four-state reset, check_metal with its bad inputs, the layer comparison with its
bad input, the free-spare count on this revision (16 in use) and the new paths at both corners and modes; the
new-path report fails at a 2 ns pixel period, as it must.

Failed on the way
-----------------

- The first mapping took each gate's spare before its consumer was wired and spread the gates over eight clusters.
  The placement passes now move each gate to the spare nearest all of its pins (review row N2).
- The first routed result left every existing net that only gained a load with its old wire: the script took a
  net's original pins after connecting the new one, so those nets did not count as changed. It was caught from the
  list of changed nets before sign-off, and the script now records the pins before the change.
- The router gave the unloaded tie net no wire and the splice stopped; a net with one pin now stays without a wire.
  The GDS stream then stopped on the DEF's date, which the copy had kept from before the database; the router's
  script now dates the DEF after the database.
- check_metal first compared net statements as text, and two tie nets differed only in the order of their pins
  after a spare was swapped back, so it now compares pin sets. It first expected nets_rerouted without the new nets,
  which `signoff` counts.
- `signoff` failed only its record check until the level's row was written with ``--record``.

Not checked here: IHP's extra rules (run drc-extra-3) and the density rules, which were not run.
