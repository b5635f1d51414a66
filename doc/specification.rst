Alrescha-HDR Specification
==========================

Alrescha-HDR is the HDR combiner of a 1920 x 1280 automotive split-pixel image sensor. It sits in the sensor's logic
die between the column readout and the MIPI packer, one block per die. It merges the two conversion gains of the
large photodiode (LPD), fills the plane that each row pair lacks, corrects the small photodiode (SPD) by a per-column
calibration and a per-channel gain loop, and blends both into one 20-bit linear stream at one pixel per cycle.

The block is one flat level, `alrescha`, on IHP SG13G2. It contains about 30,000 standard cells and six
RM_IHPSG13_1P_512x64_c2_bm_bist macros. The pixel clock runs at 110 MHz in the base revision and at 115 MHz after
the timing ECO. The ports, the pixel function and the registers are in the Alrescha-HDR Interface, which is the
reference for verification.

Data flow
---------

Pixels enter on the west edge and leave on the east edge. The input stage counts columns and rows, the DCG merge
makes a 16-bit linear LPD sample, and the line store keeps the last four raw lines. With every new input column the
line store gives the window one column of the four rows that the pixel function uses: two rows above the centre
row, the centre row, its partner row and the incoming row. Normalization brings SPD samples to the LPD scale as
their column enters the window. The direction unit scores the interpolation directions on the present plane, the
fill unit computes the missing plane along the best one, the mismatch loop trims the SPD gain of each channel, and
the blend unit mixes LPD and scaled SPD across the transition zone.

Pipeline
~~~~~~~~

Cycle counts are from the register at the input of each unit to the register at its output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Cycles
     - Work
   * - Input
     - `alr_pixel_in`
     - 1
     - registers the stream, counts columns and rows, tags plane and channel, checks the protocol, generates the
       flush columns and rows
   * - DCG merge
     - `alr_dcg_merge`
     - 2
     - 12 x 16 multiply of LCG by DCG_RATIO, saturation and the knee select
   * - Line store
     - `alr_line_store`
     - 3
     - read of all four macros in phase 0 of each group of four columns, capture beside the macro, write of the oldest
       line's macro in phase 2 from a 64-bit holding register, row select
   * - Normalize
     - `alr_normalize`
     - 2
     - two 12 x 16 multipliers for the SPD samples of the column entering the window
   * - Window
     - `alr_window`
     - 1
     - four rows of five columns, 20 bits each, with the frame edge replacement
   * - Direction
     - `alr_direction`
     - 3
     - absolute differences, one score for each of the N_DIR directions, minimum search
   * - Fill
     - `alr_fill`
     - 1
     - missing-plane value of the chosen direction
   * - Mismatch
     - `alr_mismatch`
     - 2, fixed
     - carry-save tree, then the single carry-propagate adder and the gain registers
   * - Blend
     - `alr_blend`
     - 3
     - 20 x 16 multiply for the scaled SPD, weight, mix
   * - Output
     - `alr_pixel_out`
     - 1
     - registers the HDR stream and its markers

The port input register adds one cycle ahead of the input stage, so the output pixel (r, c) leaves the block
exactly 20 cycles after input pixel (r + 2, c + 2), which the window needs as its two columns of look-ahead. The last two pixels of each line are made from four internal flush columns after
column 1919, and the last two rows of each frame from two internal flush rows after the last line. That is why the
Interface asks for 4 cycles of horizontal and 3900 cycles of vertical blanking: 4 + 2 x 1924 = 3852 cycles of flush,
plus time for the pipeline to drain before the next frame's shadows load.

Line store
~~~~~~~~~~

The four line-store macros `u_line_store.u_ram0` to `u_ram3` form a ring. Line R is written into the macro that held
line R - 4, one word for every four pixels. Accesses follow a fixed phase of the column count: all four macros are
read in phase 0 of each group, and the macro of the oldest line is written in phase 2 of the next group, after its
word has been read. No macro can get two accesses in one cycle, and an assertion in the RTL checks it in every bench
run. Read data goes straight from the macro pins into capture flops beside them, because the macro's clock-to-output
is about 6.5 ns at the slow corner.

Of the five rows around the centre row r, only rows r - 2, r, r + 2 and the partner row r xor 1 enter the pixel
function. The fifth row belongs to the missing plane at distance 1 and is not needed, so the line store selects four
rows and the window holds four. For the same reason only two SPD samples of a column need normalizing: rows r - 2 and
r + 2 when the present plane is LPD, rows r and r xor 1 when it is SPD.

Calibration
~~~~~~~~~~~

Two macros, `u_calib.u_ram0` for even rows and `u_calib.u_ram1` for odd rows, hold the 16-bit ratio of each column and
row parity, four columns a word (480 of 512 words used). Both are read in one fixed phase of every group, ahead of
the column group that enters the window. The pipeline's capture register loads only in the cycle after a pipeline
read and holds the word for the whole group, so a host read in a free cycle never replaces it. Host read data has a
capture register of its own. A pipeline read has priority over a host access in the same cycle. The two ratios that
the column needs are selected next to the macros and reach the normalize multipliers in two registered stages, so
32 bits instead of 128 cross the spine.

Mismatch loop
~~~~~~~~~~~~~

Every row carries two channels that alternate by column, so the next pixel of the same channel comes two cycles
later. The loop is closed in exactly two cycles. The first stage reduces, in one carry-save tree, the 16 partial
products of the SPD sample times the gain (negated), the LPD sample, the channel's accumulator, its negated leak term
and a constant, all aligned to the accumulator. The accumulator is ready in time because the same channel wrote it
two cycles earlier. The second stage holds the only carry-propagate adder, the saturation and the accumulator
register. The four accumulators are selected by row and column parity. The loop cells are placed as one group in
the main band.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode `func`
     - Scan shift mode `shift`
   * - `clk_pix`
     - southwest corner
     - 110 MHz (9.0909 ns), 115 MHz after the ECO
     - 25 MHz
   * - `clk_reg`
     - south edge
     - 24 MHz (41.666 ns)
     - 25 MHz

The clocks are asynchronous. During scan shift the die's test clock controller drives 25 MHz into both pins, so each
chain stays inside one clock domain and needs no lockup latch. Crossings use two-flop synchronizers behind
`alr_sync`. Only the request and acknowledge flops of a crossing are reset. The data that crosses (snapshot, access
command, address, write data, read data) is held in registers without reset, and the receiving side takes it only
after its synchronized request or acknowledge.

One request and acknowledge pair carries every transfer between the domains: configuration copies, calibration
table accesses and pixel status accesses. The register side raises the request only while the acknowledge is low,
so the four-phase handshake always returns to idle on both sides. It withdraws the request when the pixel domain's
reset state shows reset, or when the request has waited 33 `clk_reg` cycles, and then refuses pixel-domain accesses
until a heartbeat from the pixel domain (a flop that toggles every 16 `clk_pix` cycles) has changed twice with the
acknowledge low, or until the pixel reset is seen. A request that a stopped pixel clock still holds in its
synchronizer therefore drains before any new one is sent.

Each domain has its own reset, asserted asynchronously and released through `alr_reset_sync`. In the pixel domain,
every flop in the fan-in of a macro pin (input stage counters, line store and calibration control, host access
registers) has a synchronous reset taken from a second synchronizer, so that its assertion is in step with `clk_pix`
and no macro sees an address or enable change inside its setup and hold window. The macro enables are among these
flops, so the macros are disabled by the first reset cycle. The output registers, the crossing's request and
acknowledge flops and the reset state sent to `clk_reg` keep the asynchronous assertion. In `scan_mode` the reset
synchronizers are bypassed, so the tester controls every reset.

Clock gates (`alr_clock_gate`, wrapping sg13g2_slgcp_1) stop the clocks of the window, direction, fill, mismatch and
blend registers when no pixel is in flight, which covers blanking after the flush. `u_clock_gate_window` clocks the
window's shift registers and opens with a valid column out of normalize. `u_clock_gate_pipe` clocks the rest and
opens while any of those stages holds a pixel, and during reset so that the synchronous reset reaches them. Their test enable is `scan_en`.
Full scan uses eight chains, balanced within each domain and stitched by placement. The macros' BIST ports are tied
off and A_DLY is tied high in the wrapper `alr_sram_512x64`.

Register map
------------

.. include:: register_map.inc

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Line-store sandwich
     - north
     - macros 0 and 1 along the north edge with pins facing south, macros 2 and 3 mirrored below them with pins facing
       north, and a channel between the rows
   * - Gaps
     - west core edge, and between the two macros of each row (the spine)
     - free of macros, for the clock trunk and the buses into the channel
   * - Channel
     - between the line-store rows
     - input stage, DCG merge, write packing, read capture, normalize, window, direction and fill
   * - Calibration row
     - south edge, below the spine
     - both calibration macros, pins facing north
   * - Main band
     - between the sandwich and the calibration row
     - mismatch loop, blend, output stage toward the east pins
   * - Register block
     - southeast corner
     - register file, crossings, register and test pins
   * - Clock entry
     - southwest corner
     - `clk_pix` pin and root buffers

All four line-store macros face one channel, so the read buses stay inside it. The macros block Metal1 to Metal4 and
Metal5 runs east-west, so no signal can cross a macro row from north to south, and the gaps are the only way into the
channel from the south. The clock trunk enters the channel through them. The pixel input pins lie on the west edge
at the height of the channel. The calibration ratios go north through the spine, the fill output leaves the channel
through the spine and the east strip into the main band.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps that also cross the macros' Metal4 supply
pins, and TopMetal1 straps that carry the block's supply pins. Nothing is drawn on TopMetal2.

Main sizes and margins
----------------------

Outline
~~~~~~~

The six macros cover 6 x 784.48 x 191.34 um = 0.901 mm2. The core is sized for 53% utilization at the floorplan,
standard cells and macros counted together over the core, from the cell area of the first synthesis, and has a
1.6 to 1 aspect ratio with its long side east-west. With about 0.5 mm2 of cells this is 1.40 mm2 / 0.53 = 2.65 mm2,
a core of about 2.06 x 1.29 mm. The floorplan script computes the outline from the synthesized area, so these
figures move with the netlist. The netlist of the frozen RTL gives a core of 2007.84 x 1254.96 um (2.52 mm2) at
52.9%, in a die of 2044.32 x 1277.64 um.

Channel and gaps
~~~~~~~~~~~~~~~~

The width of a line-store row is 50 + 784.48 + 50 + 784.48 = 1669 um with the west gap and the spine, which leaves
an east strip of about 390 um on a 2.06 mm core. The sandwich is 2 x 191.34 um of macros plus the channel. The
channel holds about 1,200 flops of read capture, window and pipeline and the direction logic, of the order of
0.15 mm2 of cells, which fits a 200 um channel (0.33 mm2) at about 50% local density. The spine carries 32 ratio
bits north, about 40 fill output bits south and the clock trunk. On the two vertical routing layers (Metal2 and
Metal4, 0.48 um pitch) a 50 um gap has about 200 tracks, so it is used to less than half. Rows stop 4 um short of
every macro, because a narrower p-well between a macro's n-well and a cell's breaks the kit's rule NW.b1. The channel height and the
gaps are set from the first placement's congestion map.

Clock budget
~~~~~~~~~~~~

The clock pin is at the southwest corner. Through the west gap the farthest channel flop is about 2.6 mm of wire
away, against 4.2 mm around the east end of the sandwich. The insertion delay target is 2.7 ns and the skew target
0.6 ns. Port budgets are counted from the mean clock arrival at the registers, so insertion delay does not eat into
the input and output budgets.

Timing budget
~~~~~~~~~~~~~

At 110 MHz the period is 9.091 ns. The setup uncertainty is 3% (0.273 ns) and the 5% late derate takes about
0.4 ns of an 8 ns path, which leaves about 8.3 ns of logic and wire per stage at the slow corner (1.08 V, 125 C).
The base flow repairs setup with a margin of 0.4 ns, the difference between the 110 MHz and 115 MHz periods
(8.696 ns), so that the ECO has to touch few cells.

Loop split
~~~~~~~~~~

With two carry-propagate adders in series, the second stage of the mismatch loop takes about 8.6 ns at the slow
corner before derate and uncertainty, which fails 110 MHz. Moving the accumulator and the leak into the first
stage's carry-save tree leaves one adder in the second stage. The first stage then holds the partial products, about
seven levels of full adders and the channel select of the gain, and the second stage a 40-bit adder, the saturation
and the four-way accumulator select.

Size
~~~~

The number of interpolation directions, N_DIR, sets the number of scores and missing-plane values and nothing
else. It is set after the first synthesis to the value from 2 to 6 whose cell count, buffers and ties aside, is
nearest 30,000. The counts are in the run records.
