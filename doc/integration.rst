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

Revision B of the block is delivered at three speeds, as a base and two ECO revisions built from the same RTL with
the same pins, outline, macros, flops and clock tree. The base revision runs at 110 MHz. The ECO revisions run at
115 and 120 MHz and differ from the base revision only in the standard cells that timing ECO rounds resize, move, add
or remove on the base's routed database: the 115 MHz revision by rounds 1 to 3, the 120 MHz revision by rounds 4 to
12 on top of those. All three read 0x41480002 from ID. Use the views of the revision that your die takes, and never mix the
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
   * - ECO 115
     - 115 MHz (8.6957 ns)
     - 40 fps
     - 0x41480002
     - ``make eco-views``
     - build/views/eco115
   * - ECO 120
     - 120 MHz (8.3333 ns)
     - 41.5 fps
     - 0x41480002
     - ``make eco120-views``
     - build/views/eco120

Revision C (ID 0x41480003) is a derivative for a smaller die, with the same function, ports, register map and
targets, three RM_IHPSG13_1P_1024x64_c2_bm_bist macros and an outline of 1953.60 x 1217.16 um. It runs at 115 MHz
(8.6957 ns), closed by the flow itself, and is built by ``make c-views`` into ``build/views/c``. Its delivered cell
is ``alrescha_c`` (section Views); revision B's is ``alrescha`` at all three speeds.

The 115 MHz revision is built on the base revision's routed database and reads the base revision's sign-off
parasitics, so it can only be built after that sign-off. The 120 MHz revision starts from the 115 MHz revision's last
round and extracts each layout itself. ``make signoff`` builds the three revisions and their views in that order. Revision B's sign-off figures are in the README, section Targets and results.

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
   * - 2.0
     - 5283fc7
     - revision B: base, ECO 115
     - 0x41480002
   * - 2.1
     - 2341fe6
     - revision B: base, ECO 115, ECO 120
     - 0x41480002
   * - 2.2
     - 98786cb
     - revision B as 2.1, every ECO round signed off
     - 0x41480002
   * - 3.0
     - 1645212
     - revision B as 2.2; revision C
     - 0x41480002; 0x41480003
   * - 3.1
     - f18e517
     - the layouts of 3.0; revision C's views named ``alrescha_c``; new timing models
     - 0x41480002; 0x41480003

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

1. Run both clocks, with `clk_pix` at 100 to 120 MHz, and hold `scan_mode` and `scan_en` at 0.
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
``make check-scan`` traces the chains of a layout and prints each chain's length, domain and whether it inverts. It
works in ``build/scan_check/LEVEL`` (``SCAN_LEVEL=base``, ``eco115`` or ``eco120``), so the levels' checks keep apart.
Timing budgets of the scan ports are in the Alrescha-HDR Specification, section Timing budget.

Views
-----

Revision B's three levels and revision C each have a views folder. The LEF, DEF, netlist, SPEF, SDCs and spare list
are written from the level's signed-off routed database, one OpenROAD session a corner (``flow/scripts/views.tcl``),
the timing models from those views (section Timing models), and the GDS is the signed-off layout. Use the views of the revision and level that your die takes, and never mix the files of two of them.

Views of revision B
~~~~~~~~~~~~~~~~~~~

The cell is ``alrescha`` at all three levels, in ``build/views/base``, ``build/views/eco115`` and
``build/views/eco120``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - alrescha.gds
     - layout, top cell ``alrescha``
   * - alrescha.lef
     - abstract, ``MACRO alrescha``, with pins, supply straps and obstructions
   * - alrescha.def
     - the routed layout, ``DESIGN alrescha``
   * - alrescha.v
     - netlist, module ``alrescha``, with scan chains and spare cells, without fill cells; decap cells appear as
       instances without ports
   * - alrescha_slow.lib, alrescha_typ.lib, alrescha_fast.lib
     - timing models, one per corner: library ``alrescha_CORNER``, cell ``alrescha``
   * - alrescha_slow.spef, alrescha_typ.spef, alrescha_fast.spef
     - parasitics, one per corner, ``*DESIGN "alrescha"``
   * - alrescha_func.sdc, alrescha_shift.sdc
     - constraints of the functional and the scan shift mode, ``current_design alrescha``
   * - alrescha_spares.csv
     - the spare cells and their tie cells: instance, cell, role (spare, tie, or used by a metal revision), place,
       orientation, cluster, region and use

Views of revision C
~~~~~~~~~~~~~~~~~~~

The delivered cell is ``alrescha_c``, so that one library holds both revisions and a die moved from one to the other
changes the cell's name. The views are in ``build/views/c``: ``alrescha_c.gds`` (top cell ``alrescha_c``),
``alrescha_c.lef`` (``MACRO alrescha_c``), ``alrescha_c.def`` and the three ``alrescha_c_CORNER.spef``
(design ``alrescha_c``), ``alrescha_c.v`` (module ``alrescha_c``), ``alrescha_c_slow.lib``, ``alrescha_c_typ.lib`` and
``alrescha_c_fast.lib`` (library ``alrescha_c_CORNER``, cell ``alrescha_c``), ``alrescha_c_func.sdc`` and
``alrescha_c_shift.sdc`` (``current_design alrescha_c``) and ``alrescha_c_spares.csv``, each as revision B's file of
that kind. The ports, pin names and corners are revision B's; the outline is 1953.60 x 1217.16 um.

Revision C's RTL and its signed-off layout keep the module name ``alrescha``, which the block's bench instantiates
and ``signoff`` times. ``make c-views`` writes that layout's views into ``build/c/views`` and copies them under the
new name (``scripts/rename_views.py rename``): the GDS top cell by KLayout, and in the text views only the places that
name the cell (LEF ``MACRO``, ``FOREIGN`` and ``END``, the netlist's module, DEF and SPEF ``DESIGN``, the SDCs'
``current_design``, the Liberty library, cell and heading, the spare list's heading). ``make signoff-c`` checks the
result (``scripts/rename_views.py check``): each text view has as many lines as the view before the rename, and every
line that differs differs in the name only; the GDS has one top cell ``alrescha_c``, the same other cells, and an
empty XOR with the signed-off layout on every layer. Run views-1 has its output.

Corners
~~~~~~~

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
every view rests on the kit's Liberty views of the macro. Each level's functional SDC is at its own period, and the
levels share the same scan shift constraints.

Timing models
~~~~~~~~~~~~~

The timing models and the functional SDC are written without the ports' driving cell, because a model counts that
cell into every arc and your die adds its own driver. The shift SDC keeps sg13g2_buf_2 on every input. The models
carry the clock tree's insertion delay: read them with ideal clocks at the block's clock pins. They have signal pins
only (the LEF has the supply pins), and their ``area`` is the sum of the block's cells; the LEF gives the outline.
The reset ports have setup arcs and no hold arcs, as the SDC makes their hold false.

``scripts/model_views.py write`` writes each corner's model with OpenSTA's ``write_timing_model`` from the delivered
netlist and SPEF, in the context of the hand-off SDC without its derates. Each output pin carries the capacitance of
the port's wire, which the clock-to-output tables leave out. ``write_timing_model`` leaves ``set_timing_derate`` out,
so the setup and hold values that it writes carry none of the block's on-chip variation, which a top cannot add by
derating the model: each setup and hold value gets the difference between flat timing with the SDC's derates (5%)
and without them, per port and edge. Derate the model's delay arcs at your top as your cells (5% in this block's
constraints), and leave its setup and hold values without a derate.

The model check (``scripts/model_views.py check``, run by ``make signoff`` at every level) compares each corner's
model with OpenSTA's flat timing on the level's netlist and SPEF, in the context of its hand-off SDC: its clocks,
derates and output load (0.010 pF), inputs switching at 0 ns, each port at a delay of 0 against its clock. It passes
an arc of a port and edge within max(20 ps, 2% of the flat arc). In run views-1, on release 3.0's layouts, every
level passed at every corner: setup and hold within 0.05 ps, clock to output within 1 ps (-0.82 to +0.16 ps), in
every port group (pixel input, HDR output, register port, scan in and out). The setup and hold agreement shows
write_timing_model's nominal values equal to flat nominal timing and the rewrite sound; the variation itself is flat
timing's.

Release 3.0's models, written by OpenROAD in the views session and without the variation, missed flat timing by 88
to 290 ps on setup and hold at the slow corner (up to 363 ps on revision C), and their clock to output was 38 to 61
ps late (16 to 24 ps at the fast corner). Replace them with release 3.1's, which change no other view of revision B.

Power of revision B
-------------------

Revision A's clock tree was almost all sg13g2_buf_16, leaves included, with 152 dummy loads, and only two clock
gates stopped any part of it (run power-1). Revision B names the buffer sizes (buf_4 at the leaves, buf_16 on the
trunk, buf_8 elsewhere), drops the dummy loads, makes slow branch buffers buf_16 and trims the padding of the tree
builder (``flow/scripts/clock_balance.tcl``). It adds 20 clock gates to revision A's two. The 22 gates stop the line
store's capture and write words, the calibration words, the mismatch accumulators, the host access, staging, shadow
and count registers and the `clk_reg` configuration (the Alrescha-HDR Specification, section Clocks, resets and
test). Each gate's enable is its group's load condition OR the group's synchronous reset, because a gate enabled by
the load condition alone would block that reset (the Alrescha-HDR Design Review, row B3). Every gate is idle in
blanking, and ``make check-clock-gate`` prints each gate's enabled fraction on the workload.

Power is `signoff`'s, on the bench's video window at the typical corner.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Revision A, 110 MHz (run power-1)
     - Revision B, 110 MHz (run power-2)
     - Revision B, 115 MHz (run power-3)
   * - all
     - 47.51
     - 34.60
     - 36.10
   * - clock network
     - 16.30
     - 6.84
     - 7.14
   * - flip-flops
     - 16.75
     - 13.54
     - 14.13
   * - combinational
     - 8.60
     - 8.36
     - 8.73
   * - macros
     - 5.85
     - 5.86
     - 6.10

At 110 MHz the block draws 27% less than revision A. Revision A drew 49.56 mW at 115 MHz (run power-1), and the
115 MHz goal of 41.63 mW is 0.84 of that. The mismatch loop's accumulators stay gated, because at 115 MHz the loop
keeps +0.620 ns of setup slack with the gates in place (run power-3).

Timing ECO rounds
-----------------

The 115 MHz revision is built by three rounds (``eco/round1.tcl`` to ``eco/round3.tcl``) on the base's routed
database. Each round starts from the previous one, and the cell counts are against the base. The start figure is
the round's own timing, for round 1 on `signoff`'s parasitics of the base and for rounds 2 and 3 on their own
extraction of the previous round. Every round is signed off by `signoff` at the 115 MHz level: round 3 as the
level (run power-3), rounds 1 and 2 as its variants (run rounds-1, table in ``runs/index.rst``).

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup WNS at start
     - After the round (estimate)
     - Added, resized, moved
   * - 1
     - sizing on `signoff`'s parasitics
     - -0.147 ns
     - +0.069 ns
     - 0, 33, 24
   * - 2
     - sizing on round 1 extracted
     - +0.045 ns
     - +0.063 ns
     - 0, 4, 4
   * - 3
     - a buf_4 at each driver with an edge over 0.35 ns near failing paths, then sizing
     - +0.059 ns
     - +0.118 ns (`signoff` +0.118 ns)
     - 4, 0, 0

The 120 MHz revision is built by rounds 4 to 13 (``eco/round4.tcl`` to ``eco/round13.tcl``) on the 115 MHz
revision's last round, each on its own extraction of the previous layout. Runs eco120-1 to eco120-4 record them.
Every round is signed off by `signoff` at the 120 MHz level, round 13 as the level and rounds 4 to 12 as its variants
(run rounds-1); the table is in the README, section ECO rounds.

An ECO level's configuration takes the round as a variable: ``round`` (default ``final``, the level's last round)
names the folder under ``build/eco`` or ``build/eco120``, and ``variant`` (default empty) is added to the level's name,
so that the defaults give the released level and its record. ``make signoff-rounds`` runs the earlier rounds as::

   signoff run signoff/alrescha_eco120.toml -D round=round4 -D variant=-round4 -j 5 \
       --out build/signoff/rounds/alrescha_eco120-round4

three side by side, and ``scripts/judge_rounds.py`` writes the round tables (``build/signoff/rounds/eco115.tsv`` and
``eco120.tsv``) from the reports. It fails when a round is not proved equivalent to the synthesized netlist or when a
run did not complete (no report, an exit other than pass or fail, a time-out, a check not run or not judged). Setup
at the level's clock before the last round is the round's figure, not a failure of the target.

Verification
------------

Revision B carries metal revision 1's function as ordinary source in ``rtl/``, ``model/`` and ``tb/``, and its
testbench equals the locked testbench. An extra bench of four runs, written from the specification, checks the idle
outputs cycle by cycle, mid-frame and mid-line resets of both domains, and every pixel register's reset value after
a mid-frame reset. Its runs count in coverage and mutants. The results are in the README, section Targets and
results.

Two of `signoff`'s mutants survive within its bars: 102 (``u_line_store.early_valid`` reset value inverted) and 108
(``u_dcg_merge.stage_valid`` reset value stuck at 1). Both show only after a pixel reset shorter than the specified
125 ns (a probe showed 102 at 20 ns and below), so no test within the specification catches them. The project's
clock-gate check catches the first kind on the RTL.

A probe put 66 faults into the 22 gates (test enable inverted, enable stuck at 0 or 1). 14 of them escape both
benches. They are always-open faults of seven gates whose extra loads nothing reads (pipe, window, line-store
capture, lane 2, table command, calibration host word and the copy crossing's data), and they change power only.

Building and checking
---------------------

``make`` runs the flow through placement, and ``make signoff`` builds every level from a clean checkout. A stage
reruns when the content of its inputs changes, and ``build/`` may be a link to a cache folder. The routed base
database that ``make`` builds is the start of the ECO rounds. The flow repeats exactly at its fixed 8 threads, and a
change to the base layout restarts every later stage. ``make signoff`` leaves the views of the four levels, the
spare list among them, in ``build/views/base``, ``build/views/eco115``, ``build/views/eco120`` and ``build/views/c``
(cell ``alrescha_c``; ``build/c/views`` holds the same views under the layout's name ``alrescha``, and each
``build/views/LEVEL_work`` and ``build/c/views_work`` write_timing_model's models before their rewrite).

``make -n signoff`` prints the commands of ``make signoff`` and runs none of them: the recipes call make through the
variable ``SUBMAKE``, never ``$(MAKE)`` by name, because make runs every recipe line that names ``$(MAKE)`` even under
``-n``, and the sign-off recipes run ``signoff`` on the same lines. It therefore lists the sub-makes that ``signoff``
would call without their own steps; ``make -n signoff-base`` (or any other target) lists that target's steps, every
stage whose content stamp it would compute included, since a dry run cannot tell whether a stamp would change. The
cost: the sub-makes get no share of a parent's ``-j`` jobserver, and the flow is run without ``-j``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``synth``
     - ORFS synthesis of the RTL, and the cell count without buffers and ties
   * - ``floorplan``, ``scan``, ``pdn``, ``place``
     - the project's own OpenROAD stages, each writing a database under ``build/flow/``
   * - ``cts``, ``route``, ``gds``, ``views``
     - clock tree, routing, layout stream and the base revision's views
   * - ``eco``, ``eco-views``, ``eco-changes``
     - the three ECO rounds on the base's routed database, the 115 MHz revision's views, and the cells that the
       rounds changed
   * - ``time-115``
     - the base timed at 115 MHz on sign-off's parasitics, with failing endpoints by class
   * - ``eco120``, ``eco120-views``, ``eco120-changes``
     - rounds 4 to 12 from the 115 MHz revision's last round, the 120 MHz revision's views, and the cells that all
       rounds from the base changed
   * - ``time-120``, ``eco120-table``
     - the 115 MHz revision timed at 120 MHz on its sign-off's parasitics, and each 120 MHz round's layout timed on
       the next round's extraction (the last on sign-off's) with its cells changed against the base
   * - ``signoff-rounds``, ``round-tables``
     - `signoff` on every ECO round before a level's last (rounds 1 and 2 at ``alrescha_eco115``, 4 to 12 at
       ``alrescha_eco120``), three runs side by side at five cores each, and the round tables from the reports
   * - ``pictures``
     - copies the layout pictures of the base and of each ECO level's last round from ``build/`` into ``runs/``;
       a build itself writes only under ``build/``
   * - ``check-sdc-period``
     - each level's functional SDC gives its own pixel period, and stops with an error when ``PIX_PERIOD_NS`` is set
       in the environment; ``make signoff`` also holds each level's hand-off SDC to its period
   * - ``feed-points``
     - the IR-drop feed points of the assumed die straps, into ``signoff/alrescha_feed.toml``
   * - ``check-floorplan``, ``check-constraints``, ``check-clock``, ``check-scan``, ``check-clock-gate``,
       ``check-frozen-cells``
     - the project's own checks of the targets that `signoff` does not measure. ``check-floorplan`` holds the spare
       cells to their plan, and with ``ROUTED_DB`` set the decap too. ``check-clock-gate`` and the activity
       measurement that it takes its enabled fractions from read the RTL files, bench defines and macro models of
       the design description that ``ALR_DESIGN`` names (``design.json`` unless set).
   * - ``decap-capacitance``
     - the capacitance of the kit's decap cells by AC analysis in ngspice
   * - ``bench-extra``
     - the sign-off bench's full-size frame without an end of frame
   * - ``register-activity``
     - each register's load fraction and each clock gate's enabled fraction on the workload's video window
   * - ``c-synth``, ``c-place``, ``c-cts``, ``c-route``, ``c-gds``, ``c-views``
     - revision C's stages: the same targets run in a make of their own with revision C's sources, synthesis
       settings, SDC and flow settings (``flow/scripts/settings_c.tcl``), in ``build/c/``; ``c-views`` also copies
       the views into ``build/views/c`` under the cell name ``alrescha_c`` (``scripts/rename_views.py``)
   * - ``c-check-floorplan``, ``c-check-constraints``, ``c-test-check-clock``, ``c-feed-points``
     - revision C's floorplan and constraint checks, the clock check's failure on a macro window that no tree meets,
       and its IR-drop feed points into ``signoff/alrescha_c_feed.toml``
   * - ``c-register-activity``, ``c-check-clock-gate``, ``c-test-check-clock-gate``
     - the workload activity (into ``build/c/activity``) and the clock-gate check on revision C's design description
       (``designs/alrescha_c.json``: its RTL, bench and 1024x64 macro model), and the check's failure on the base
       level's bad cases and on each kind of gate that revision C adds held open (line store capture gates first,
       second and copy, and a calibration table gate)
   * - ``c-check-antenna``, ``test-check-antenna``
     - the antenna rule on revision C's GDS with the macros' own wires and gates, a diode or driver counting only
       from the metal that joins it (``scripts/check_antenna_strict.sh``: a strict copy of the kit's antenna deck,
       written at run time into ``build/c/antenna``; about 15 minutes at 8 threads), and the check's results on
       small layouts that ``tests/antenna_strict_bad.sh`` writes: a gate under a long Metal3 wire fails without a
       diode and with a diode that only Metal4 joins (which the kit's own deck passes), and passes with one that
       Metal1 joins
   * - ``check-antenna``, ``eco-check-antenna``, ``eco120-check-antenna``
     - the same antenna rule on the GDS of ``alrescha``, ``alrescha_eco115`` and ``alrescha_eco120`` (into
       ``build/antenna/LEVEL``), at the end of each level's sign-off target
   * - ``signoff-c``
     - revision C to GDS and views, ``signoff run signoff/alrescha_c.toml``, every own check of the base level (the
       clock-gate check with its bad cases included), the rename check of its views, and the antenna rule above
   * - (in the sign-off targets)
     - the model check of each level's timing models against flat timing (``scripts/model_views.py check``, report in
       ``build/model_check/LEVEL.txt``), and at the base its failure on bad models (``tests/model_views_bad.sh``)
   * - ``signoff``
     - every level from a clean checkout to GDS and views, then ``signoff run`` in full and the project's own checks
       at each level, then ``signoff-rounds``; ``signoff-c`` runs beside them and its output is printed at the end

Other configurations and scripts are run by hand:

- ``signoff/alrescha_extra_drc.toml``, ``signoff/alrescha_eco115_extra_drc.toml`` and
  ``signoff/alrescha_eco120_extra_drc.toml`` run IHP's extra DRC rules on each revision, which takes about half an
  hour each (run drc-extra-4).
- ``signoff/alrescha_density.toml`` runs the density rules, which fail on the unfilled block.
- ``signoff/alrescha_c_extra_drc.toml`` and ``signoff/alrescha_c_density.toml`` do the same on revision C (run
  checks-c-1: extra rules clean in about 40 minutes, density failing as on revision B).
- ``scripts/clock_tree_power.sh`` gives the clock tree and the registers by power from a routed database and its
  power run.
- ``scripts/heavy_edge.sh`` gives the decap that the heaviest video edge needs. ``make signoff`` runs it at each
  level.
- ``scripts/decap_reach.tcl`` gives the grid resistance from the decap to the flops against the window that
  ``REACH_WINDOW_NS`` gives, on the level's SDC that ``REACH_SDC`` names (runs decap-reach-1 to decap-reach-3), with a solver (``scripts/decap_reach.py``) that
  needs only the Python standard library.

The test command ``make ci`` (also called by ``.ci/run``) first runs `signoff` on the function with the locked and
the extra bench (``signoff run signoff/alrescha.toml --only lock,design,bench,coverage,mutants``). It then runs the
clock-gate check on every gate, the register activity measurement, the full-size frame without an end of frame,
synthesis and the flow through placement, the constraint check of the placed design, and ``signoff run --early`` on
the placed database at the three levels, and the SDC period check of the three levels. The floorplan and scan checks
(spare cells included), the macro fan-in reset check and the four-state reset check follow, then the bad-input tests
of the views' rename check and of the model check's SDC reading, on small views and SDCs that the tests write.
Revision C follows: `signoff` on its function (lock, design, bench), the line-store reset test, its workload
activity, clock-gate check and the check's bad cases, its flow through placement with the macro diodes' test on the
placed database (``tests/macro_diodes_bad.sh``: with the flow's diodes every gate at a macro edge has one within 35
um and the placement stays legal; without them, or with one taken away, the stage's report fails), the constraint,
floorplan and early checks, and the antenna check's bad layouts. Each project check runs together with a test that
shows it failing on a bad input, and the table write and the extra bench have bad-input tests of their own. The decap
and heavy-edge checks, the model check and its bad models, and the antenna check on each level's GDS need a routed
database, so they run in ``make signoff`` and not in CI. The round gate (``scripts/judge_rounds.py``) is tested in
CI on bad reports only. CI ends with a line ``N passed, M failed``; run signoff-6 gives the count on a clean clone
of commit a80053c (40 passed, 0 failed).

Rebuilding a release
--------------------

Each release is rebuilt from its commit in a clean folder with ``build/`` empty or missing, by ``make signoff`` and
the release bars that the README, section Releases, lists. From release 3.0 the bars include
``signoff run signoff/alrescha_c.toml --release --out build/signoff/release_alrescha_c``. At release 1.2 (``git checkout 981815b``) the command
``make signoff`` builds and signs off four levels, the two of release 1.1 and their metal revisions, and the release
bars add::

   signoff run signoff/alrescha_fix1.toml --release --out build/signoff/release_fix1
   signoff run signoff/alrescha_eco115_fix1.toml --release --out build/signoff/release_eco115_fix1

Metal revision 1 of release 1.2
-------------------------------

Release 1.2 (commit 981815b) added the SPD clip flag and ID 0x41480101 to both revisions of release 1.1 in metal
only, from 16 spare cells and three moved pins of existing flops on each routed revision. Its flag flop was a spare
flop spliced into chain 5 through a spare multiplexer, which made that chain 429 flops long. Revision B has the
flag in its RTL and leaves all 400 spare cells free.

Open points
-----------

- `signoff`'s antenna check reads check_antennas, which sees a macro only through its LEF. The project's antenna
  check on the GDS stands in at every level and fails at every level (run signoff-6). Revision B's flow puts no
  diodes at the macros' edges; at all three of its levels the same two gates inside ``u_line_store.u_ram3``
  beside its pin A_DIN[59] read 200.54 against 200 from Metal4 on. Revision C fails on one standard-cell
  net away from the macros, the D input of ``u_regs.pix_rdata[21]``, at 200.16.
- IHP's extra DRC rules are not part of any level's sign-off, because they take about an hour on this die.
  They ran once on each revision of release 1.0 (run drc-extra-1) and of release 1.1 (run drc-extra-2), on revision
  B's three levels (run drc-extra-4) and on revision C (run checks-c-1).
- The decap's capacitance is an estimate (Alrescha-HDR Specification, section Decoupling capacitance). The block's
  decap covers its own switching at the clock edge only.
- The density rules fail on the block alone, which has no fill (see What the die provides over the block).
- The fast views use the macro's -55 C Liberty view against the cells' -40 C.
- The IR-drop figure rests on the die's TopMetal2 straps as assumed above.
- Scan capture is not tested in simulation. The scan shift check shows the chains' connectivity, and static timing
  covers shift timing.
- The timing models' setup and hold values take the block's on-chip variation from flat timing; the model check
  holds them to flat timing, which is therefore not an independent measure of that part. OpenROAD's
  write_timing_model gave clock to output 38 to 61 ps later than flat timing at the slow corner on the same
  netlist and parasitics, for a reason not found; the models are written by OpenSTA, which agrees within 1 ps.
- The clock check takes late-derated arrivals for both the latest and the earliest sink, so its skew is the spread
  of late arrivals, not the late minus the early arrival.
