Alrescha-HDR Integration Notes
==============================

Alrescha-HDR is the HDR combiner of the 1920 x 1280 split-pixel sensor, placed once in the logic die between the
column readout and the MIPI packer. It is one flat hard block, `alrescha`, on IHP SG13G2, with about 30,000 standard
cells and six RM_IHPSG13_1P_512x64_c2_bm_bist macros. It takes one raw pixel per cycle on `clk_pix`, gives one
20-bit HDR pixel per cycle, and is configured through a register port on `clk_reg`. The two clocks are
asynchronous, and every crossing between them is synchronized inside the block. The ports, registers and pixel
function are in the Alrescha-HDR Interface, and the internal structure in the Alrescha-HDR Specification.

Revisions
---------

Revision B of the block is delivered at two speeds, as a base and an ECO revision built from the same RTL with the
same pins, outline, macros, flops and clock tree. The base revision runs at 110 MHz. The ECO revision runs at 115 MHz
and differs from the base revision only in the standard cells that a timing ECO resizes, moves or adds on the base's
routed database. Both read 0x41480002 from ID. Use the views of the revision that your die takes, and never mix the
files of two revisions.

.. list-table::
   :header-rows: 1

   * - Revision
     - `clk_pix`
     - Sensor mode
     - ID
     - Built by
     - Views
   * - Base
     - 110 MHz (9.0909 ns)
     - 38 fps
     - 0x41480002
     - ``make views``
     - build/views/base
   * - ECO
     - 115 MHz (8.6957 ns)
     - 40 fps
     - 0x41480002
     - ``make eco-views``
     - build/views/eco115

The ECO revision is built on the base revision's routed database and reads the base revision's sign-off
parasitics, so it can only be built after that sign-off. ``make signoff`` builds both revisions and their views in
that order. Revision B's sign-off figures are in the README, section Targets and results. Figures in these notes
that name a run (signoff-5, eco-2) are those of release 1.1 and stand until revision B's run records replace them.

Earlier releases are rebuilt from their commits with ``make signoff``, and each commit holds the integration notes
of its release.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Revisions
     - ID
   * - 1.0
     - 085951a
     - base, ECO
     - 0x41480001
   * - 1.1
     - 4e7a19b
     - base, ECO
     - 0x41480001
   * - 1.2
     - 981815b
     - base, ECO, and metal revision 1 of each
     - 0x41480001, metal revision 1 0x41480101

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die area)
     - 2044.32 x 1277.64 um, origin at the lower left corner
   * - Core
     - 2007.84 x 1254.96 um, lower left corner at (18.24, 11.34) um
   * - Orientation as delivered
     - R0, long side east-west
   * - Macros
     - inside the core, see the Alrescha-HDR Specification, section Floorplan

Pins
----

Every signal pin lies on the die edge. The west and east edges carry Metal3 pins and the south edge Metal2 pins. The
north edge has none. The LEF abstract gives the exact position of each pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - West
     - Metal3
     - `clk_pix`, `rst_pix_n`
     - 12.60 um and 15.12 um above the south edge
   * - West
     - Metal3
     - `pix_in_valid`, `pix_in_sof`, `pix_in_sol`, `pix_in_eol`, `pix_in_eof`, `pix_in_data` (29 pins)
     - within 874.96 to 1074.96 um, the height of the line-store channel
   * - East
     - Metal3
     - `hdr_out_valid`, `hdr_out_sof`, `hdr_out_sol`, `hdr_out_eol`, `hdr_out_eof`, `hdr_out_data` (25 pins)
     - within 202.68 to 683.62 um, the height of the main band
   * - South
     - Metal2
     - `clk_reg`, `rst_reg_n`
     - 1856.64 um and 1859.52 um from the west edge
   * - South
     - Metal2
     - `reg_req`, `reg_we`, `reg_addr`, `reg_wdata`, `reg_ack`, `reg_rdata`, `scan_mode`, `scan_en`, `scan_in`,
       `scan_out` (97 pins)
     - within 1692.20 to 2021.08 um, below the register block
   * - Over the block
     - TopMetal1
     - `VDD`, `VSS`
     - 27 upright straps per net, see below

What the die provides over the block
------------------------------------

The block uses Metal1 to Metal5 and TopMetal1, and the LEF abstract obstructs all six over its whole area. You
must route no die signal over the block below TopMetal2. TopMetal2 is left free for the die's supply straps.

The supply pins are the block's TopMetal1 straps. Each is 4 um wide and runs the full height of the block. VSS straps
are centred 37.41 um and VDD straps 45.41 um from the block's west edge, and both repeat every 75.86 um, 27 straps
per net.

The IR-drop figure of the block assumes that the die runs TopMetal2 straps east-west over the block, VDD and VSS
alternating, each net every 150 um, with the first VDD strap 37.5 um and the first VSS strap 112.5 um above the
block's south edge, and that it joins them to the TopMetal1 straps at every crossing. That gives 243 VDD and 216 VSS
feed points. On the video window (34.60 mW at 110 MHz, run power-2) the worst static drop is then 0.063% (0.76 mV), against
the specification's 3%. Your die's own drop from its pads to the TopMetal2 straps adds to this. If your straps
differ, set ``FEED_PITCH_UM`` and ``FEED_OFFSET_UM`` (VSS stays half a pitch above VDD), rerun
``make feed-points`` and run the sign-off's IR-drop analysis again.

The block carries no Activ or metal fill. Its layout fails the kit's minimum density rules (global Activ, Metal1 to
TopMetal2, and the 800 x 800 um window coverage of Metal1 to Metal5) on its own, so your die's fill step must fill
the block's area on every layer, outside the macros, within the spacing rules to its wires.

Decap and spare cells
---------------------

The base revision carries 32,199 decap cells between VDD and VSS (28,711 sg13g2_decap_8 and 3,488 sg13g2_decap_4),
about 1.08 nF by the estimate of the Alrescha-HDR Specification, section Decoupling capacitance, against the 1.066 nF
that the heaviest video edge needs with every clock gate open. The ECO revision keeps every one of them in place.
They stand in the free sites of the rows, spread by the supply current of 60 um tiles: 56.6% of the decap lies in
the main band, which draws 94.1% of the current but has little free room, 35.2% in the line-store channel (2.3% of
the current) and 8.2% in the register block (3.5%) (run power-2, ``make check-floorplan``). The block's decap covers
its own switching only; the die's decap, package and regulator must supply the die's current at lower frequencies.

400 spare cells in 40 clusters allow a functional fix that changes the metal masks only. A cluster holds two
sg13g2_inv_2, two sg13g2_nand2_2, two sg13g2_nor2_2, one sg13g2_mux2_2, two sg13g2_buf_4 and one sg13g2_dfrbpq_1,
with two sg13g2_tielo and one sg13g2_tiehi that tie their inputs. 33 clusters stand in the main band, 4 in the channel
and 3 in the register block. ``make views`` writes the list, with each spare's cell, place, orientation, cluster and
region, to ``alrescha_spares.csv`` in the views folder. To use a spare in a metal fix, free its cell and its tie net
of dont_touch, disconnect the inputs that the fix drives from the tie net and connect the fix's nets; the spare flop
is already on its region's clock tree (`clk_pix`, or `clk_reg` in the register block) and has its reset tied
inactive. The scan chains do not pass through the spare flops.

Clock entry and insertion delay
-------------------------------

`clk_pix` enters on the west edge at the southwest corner and drives a sg13g2_buf_16 root buffer at the pin.
`clk_reg` enters on the south edge below the register block and has its own root buffer. 22 clock gates inside
the block stop the register groups that hold their value (the Alrescha-HDR Specification, section Clocks, resets
and test). The figures below are the project's own clock check on the routed base revision of revision B (run
power-2 in the run table). Insertion is the latest arrival of `clk_pix` at a flop or macro clock pin with the 5%
late derate, and skew the latest minus the earliest such arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - `clk_pix` insertion delay
     - `clk_pix` skew
   * - slow (1.08 V, 125 C)
     - 2.492 ns
     - 0.499 ns
   * - fast (1.32 V, -40 C)
     - 1.065 ns
     - 0.232 ns

The typical corner and `clk_reg` are not measured by that check. For the die's clock tree, treat the block's `clk_pix`
pin as a sink with the insertion delay above. In static timing the Liberty models carry the insertion delay
in their arcs, with the ports' source latency set to 0, so no latency needs to be added for the block. The ECO
revision keeps the clock tree, so the same figures hold for it. Its own check figures are in the ECO revision's run
record.

Resets
------

Each reset is asserted asynchronously and released inside the block in step with its own clock. Both clocks must
run during the reset and after it for the minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - `rst_pix_n`
     - 3 `clk_reg` periods and 8 `clk_pix` periods, the longer of the two (125 ns)
     - the first `pix_in_sof` pixel is accepted from the tenth `clk_pix` cycle on
   * - `rst_reg_n`
     - 4 `clk_reg` periods (167 ns)
     - `reg_ack` stays 0 and requests wait until 3 `clk_reg` cycles after the release

You can assert and release the two resets in either order. A pixel reset alone keeps the register side and the last
committed snapshot, which the block copies again when the pixel domain leaves reset. A register reset alone clears
the snapshot, so you must commit again after it. What each reset clears is listed in the Alrescha-HDR Interface,
section Resets.

Register programming
--------------------

After power-up, bring the block into operation as follows:

1. Run both clocks, with `clk_pix` at 100 MHz or more, and hold `scan_mode` and `scan_en` at 0.
2. Assert both resets for their minimum length and release them.
3. Read STATUS (0x003) until PIX_IN_RESET is 0, because calibration table and pixel status accesses complete
   without effect while the pixel domain is in reset.
4. Load both calibration tables (0x800 to 0xFFF). Their contents are not defined after power-up.
5. Write CONTROL, KNEE, DCG_RATIO, ZONE_START, ZONE_END and ZONE_SLOPE (0x001, 0x004 to 0x008).
6. Write COMMIT (0x002) with any value.
7. Read STATUS until COPY_PENDING is 0. Every frame whose `pix_in_sof` pixel comes after that uses the committed
   values.

To change the configuration later, repeat steps 5 to 7. Writes without a COMMIT never reach the pixels, and a
frame never uses a half-written set. The port protocol and its latencies are in the Alrescha-HDR Interface,
sections Register port and Configuration.

Scan
----

The block has full scan in eight chains, each inside one clock domain, so no chain needs a lockup latch. A scan
shift runs at 25 MHz, driven into both clock pins, with `scan_mode` and `scan_en` at 1. `scan_mode` bypasses the
reset synchronizers, so the tester drives both resets directly and changes them only between shift sequences.
`scan_en` is also the test enable of the clock gates, so the gated clocks run during the shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 0 to 6
     - `scan_in[6:0]`, `scan_out[6:0]`
     - `clk_pix`
     - 427 or 428
   * - 7
     - `scan_in[7]`, `scan_out[7]`
     - `clk_reg`
     - 332

The lengths are from the routed base revision of revision B (run power-2), the same as release 1.1's. The 40 spare
flops are on no chain. In revision B the flop of the SPD clip flag (``u_regs.spd_clipped``) is an ordinary scan
flop, which the flow puts in a `clk_pix` chain like any other, and the gated flops shift through their gates'
test enable, so take your tester patterns from the views of the revision that your die takes.
``make check-scan`` traces the chains of a layout and prints each chain's length, domain and whether it inverts.
Timing budgets of the scan ports are in the Alrescha-HDR Specification, section Timing budget.

Views
-----

Each views folder holds the following files.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - alrescha.gds
     - layout
   * - alrescha.lef
     - abstract, with pins, supply straps and obstructions
   * - alrescha.v
     - netlist with scan chains and spare cells, without fill cells; decap cells appear as instances without ports
   * - alrescha_slow.lib, alrescha_typ.lib, alrescha_fast.lib
     - timing models, one per corner
   * - alrescha_slow.spef, alrescha_typ.spef, alrescha_fast.spef
     - parasitics, one per corner
   * - alrescha_func.sdc, alrescha_shift.sdc
     - constraints of the functional and the scan shift mode
   * - alrescha_spares.csv
     - the spare cells and their tie cells: instance, cell, role (spare, tie, or used by a metal revision), place,
       orientation, cluster, region and use

The timing models and the functional SDC are written without the ports' driving cell, because a model counts that
cell into every arc and your die adds its own driver. The shift SDC keeps sg13g2_buf_2 on every input. The ECO
revision's functional SDC is at 115 MHz, and both revisions share the same scan shift constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM macro
     - RC scale on the kit's nominal rules
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.0
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88

The SRAM macro's fast Liberty view is at -55 C, the nearest that the kit offers to the cells' -40 C. SRAM timing in
every view rests on the kit's Liberty views of the macro.

Metal revision 1 of release 1.2
-------------------------------

Release 1.2 (commit 981815b) added the SPD clip flag and ID 0x41480101 to both revisions of release 1.1 in metal
only, from 16 spare cells and three moved pins of existing flops on each routed revision. Its flag flop was a spare
flop spliced into chain 5 through a spare multiplexer, which made that chain 429 flops long. Revision B has the
flag in its RTL and leaves all 400 spare cells free.

Open points
-----------

- IHP's extra DRC rules are not part of either revision's sign-off, because they take about an hour on this die.
  They ran once on each revision of release 1.0 (run drc-extra-1) and of release 1.1 (run drc-extra-2).
- The decap's capacitance is an estimate (Alrescha-HDR Specification, section Decoupling capacitance). The block's
  decap covers its own switching at the clock edge only.
- The density rules fail on the block alone, which has no fill (see What the die provides over the block).
- The fast views use the macro's -55 C Liberty view against the cells' -40 C.
- The IR-drop figure rests on the die's TopMetal2 straps as assumed above.
- Scan capture is not tested in simulation. The scan shift check shows the chains' connectivity, and static timing
  covers shift timing.
- The clock check takes late-derated arrivals for both the latest and the earliest sink, so its skew is the spread
  of late arrivals, not the late minus the early arrival.
