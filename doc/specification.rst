Alrescha-HDR Specification
==========================

Alrescha-HDR is the HDR combiner of a 1920 x 1280 automotive split-pixel image sensor. It sits in the sensor's logic
die between the column readout and the MIPI packer, one block per die. It merges the two conversion gains of the
large photodiode (LPD), fills the plane that each row pair lacks, corrects the small photodiode (SPD) by a per-column
calibration and a per-channel gain loop, and blends both into one 20-bit linear stream at one pixel per cycle.

The block is one flat level, `alrescha`, on IHP SG13G2. It contains about 30,000 standard cells and six
RM_IHPSG13_1P_512x64_c2_bm_bist macros. The pixel clock runs at 110 MHz in the base revision, and at 115 and 120 MHz
in the two timing ECO revisions. The ports, the pixel function and the registers are in the Alrescha-HDR Interface, which is the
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
32 bits instead of 128 run north into the main band, where normalize is placed.

Calibration read
~~~~~~~~~~~~~~~~

The host read register ``u_calib.host_word`` takes each bit from one of the two calibration macros, whose read data
pins for that bit stand about 830 um apart along the calibration row. At 115 MHz this is the slowest path of the
block: the macro's clock-to-output is 6.85 ns at the slow corner, which leaves about 1 ns for the wire, the read
multiplexer and the register's setup. Global placement puts the register and its multiplexer near the east macro's
pins, so the west macro's read data crosses about 800 um, buffered after routing. At 120 MHz the chain of wire
buffers on that read data is one sg13g2_buf_16 at the macro pin instead (ECO round 5, run eco120-1), since the wire's
own RC is small at this length and the lighter pin load shortens the macro's clock-to-output.

A trial placed each bit's gates that read a pin beside that pin, and the register with the rest of its fan-in
midway between the bit's two pins (run route-6). The enable and select nets of the multiplexer then spanned 700 um
of the congested rows above the macros, their detailed routes went far around, and the base lost 0.85 ns at 110 MHz.
The path therefore stays where global placement puts it. The trial's placement script is not part of the flow, and
run route-6 names the commit that holds it for an attempt that keeps those nets short.

Mismatch loop
~~~~~~~~~~~~~

Every row carries two channels that alternate by column, so the next pixel of the same channel comes two cycles
later. The loop is closed in exactly two cycles. The first stage reduces, in one carry-save tree, the 16 partial
products of the SPD sample times the gain (negated), the LPD sample, the channel's accumulator, its negated leak term
and a constant, all aligned to the accumulator. The accumulator is ready in time because the same channel wrote it
two cycles earlier. The second stage holds the only carry-propagate adder, the saturation and the accumulator
register. The four accumulators are selected by row and column parity. Global placement puts the loop in the main
band, without a group or region of its own.

SPD clip flag
~~~~~~~~~~~~~

The blend saturates the scaled SPD sample at full scale (0xFFFFF). A valid pixel whose sample is clipped sets the
sticky flag PIX_FLAGS.SPD_CLIP at 0x102 (see the Registers section of the Alrescha-HDR Interface), which tells the
host that the SPD range was exceeded. The flag holds across frames until the host writes 1 to it or `rst_pix_n`
resets it. It has a register of its own, and PIX_ERRORS never shows it, because host software may take any nonzero
PIX_ERRORS as a protocol error. The flag is the flop ``u_regs.spd_clipped``.

.. list-table::
   :header-rows: 1

   * - Item
     - Logic
   * - Set
     - the first blend stage holds a valid pixel whose ``(spd * g) >> 14`` has a bit above bit 19, which the second
       stage saturates (``u_blend.stage1_valid`` and ``u_blend.stage1_scaled[21:20] != 0``). The stage is clocked
       by the gated pipeline clock, which runs while it holds a pixel, so each clipped pixel sets the flag in one
       `clk_pix` cycle and blanking sets nothing
   * - Clear
     - a status write served in the pixel domain (``serve_status`` and ``tab_we``) to status address 0x02 with write
       data bit 0 set. The next state is ``(flag and not clear) or set``, so a set in the cycle of a clear wins
   * - Read
     - a status read of address 0x02 returns ``{31'b0, flag}`` through the pixel-status crossing, as every
       pixel-status register does. In reset or while draining, the register side refuses the access
   * - Reset
     - asynchronous, by the pixel domain's synchronized reset ``pix_arst_n``, like the crossing's acknowledge. The
       flag is in no macro's fan-in, so it needs no synchronous reset. `rst_reg_n` leaves it as it is
   * - Clock
     - `clk_pix`, not gated
   * - Scan
     - an ordinary scan flop of the `clk_pix` domain, replaced and stitched into a chain by the flow like any other

Release 1.2 made the same flag, with ID 0x41480101, in metal only from 16 spare cells of each routed revision of
release 1.1. That release is rebuilt from its commit, 981815b.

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
     - 110 MHz (9.0909 ns), 115 and 120 MHz after the ECO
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

Registers that hold their value in most cycles have gates of their own, so that their flops and the leaves of the
tree under them stop between loads. A register group gets a gate when its flops take a new value in well under half
of the workload's cycles and it has about 16 flops or more (run power-1 gives each register's load fraction). Each
gate's enable is the group's load condition, OR its synchronous reset where it has one, so that a reset in
mid-frame still reaches the group while every load condition is low. The enables come from flops through one or two
gates, because a gate's latch closes at the gate's own clock arrival, which is earlier than its sinks'. The
configuration registers of `clk_reg` have an asynchronous reset; their gate opens during that reset too, so that a
simulator applies it. The test enable of every gate is `scan_en`, so every chain shifts through the gated flops.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers
     - Flops
     - Enable
     - Open on the workload
   * - `u_line_store.u_clock_gate_capture`
     - `clk_pix`
     - `captured`, the read words of the four line macros
     - 256
     - the cycle after a macro read (`read_done`)
     - 24.8%
   * - `u_calib.u_clock_gate_table`
     - `clk_pix`
     - `table_word`, the pipeline's calibration words
     - 128
     - `pipe_capture`
     - 24.8%
   * - `u_line_store.g_lane[0..2].u_clock_gate`
     - `clk_pix`
     - `assembly`, one lane each
     - 16 each
     - a valid sample in the lane's column
     - 24.9% each
   * - `u_line_store.g_lane[3].u_clock_gate`
     - `clk_pix`
     - `hold`, the word written to the line macro
     - 64
     - a valid sample in the fourth column
     - 24.9%
   * - `u_calib.u_clock_gate_host`
     - `clk_pix`
     - `host_word`
     - 64
     - `host_capture`
     - 0.3%
   * - `u_mismatch.g_acc[0..3].u_clock_gate`
     - `clk_pipe`
     - the accumulator of one channel
     - 24 each
     - the channel's update, or `srst`
     - 5.2% each
   * - `u_regs.u_clock_gate_command`
     - `clk_pix`
     - `tab_we`, `tab_addr`, `tab_wdata`
     - 44
     - an accepted request
     - 0.3%
   * - `u_regs.u_clock_gate_rdata`
     - `clk_pix`
     - `pix_rdata`
     - 32
     - a status read served, or table read data returned
     - 0.3%
   * - `u_regs.u_clock_gate_staging`
     - `clk_pix`
     - `stage_*`
     - 77
     - a configuration copy served
     - under 0.01%
   * - `u_regs.u_clock_gate_shadow`
     - `clk_pix`
     - `cfg_*`, the shadows
     - 77
     - frame start with staging valid, or `pix_srst`
     - under 0.01%
   * - `u_regs.u_clock_gate_count`
     - `clk_pix`
     - `frame_count`
     - 16
     - a frame sent, or `pix_srst`
     - under 0.01%
   * - `u_regs.u_clock_gate_config`
     - `clk_reg`
     - CONTROL, KNEE, DCG_RATIO and the zone registers
     - 77
     - a local register write, or the register reset
     - under 0.01%
   * - `u_regs.u_clock_gate_snapshot`
     - `clk_reg`
     - `snap_*`
     - 77
     - a COMMIT write
     - under 0.01%
   * - `u_regs.u_clock_gate_xfer_host`
     - `clk_reg`
     - `xfer_write`, `xfer_addr`, `xfer_wdata`
     - 44
     - a host access's request raised
     - 1.4%
   * - `u_regs.u_clock_gate_xfer_copy`
     - `clk_reg`
     - `xfer_*` of the configuration
     - 77
     - a copy's request raised
     - under 0.01%

The fractions are of the clock's cycles on the workload's video window (``make register-activity``, commit aa49185);
the window and pipe gates are open in 99.5% and 99.6% of them. Every gate is shut in blanking after the drain, at
most two cycles aside for a frame-end count and a configuration copy (``make check-clock-gate``). The window,
direction and most pipeline registers load in every active cycle and stay on the window and pipe gates alone; the
status errors (9 flops) and the one-bit flags are below the group size. The mismatch accumulators sit behind two
gates in series, the pipe gate and their own; the loop keeps its slack at 115 MHz (see the run records).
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
     - free of macros. The spine carries the clock into the channel and the read data out of it. The west gap carries
       a supply strap pair, no clock and no bus
   * - Channel
     - between the line-store rows
     - line-store read capture and write packing (1,720 registers), and about 2,250 other logic cells
   * - Calibration row
     - south edge, below the spine
     - both calibration macros, pins facing north
   * - Main band
     - between the sandwich and the calibration row
     - input stage, DCG merge, normalize, window (816 registers), direction (1,202 registers), fill, mismatch loop,
       blend, output stage toward the east pins
   * - Register block
     - southeast corner
     - register file, crossings, register and test pins
   * - Clock entry
     - southwest corner
     - `clk_pix` pin and its root buffer

All four line-store macros face one channel. The macros block Metal1 to Metal4 and Metal5 runs east-west, so no
signal can cross a macro row from north to south, and the gaps are the only way into the channel from the south.
The pixel input pins lie on the west edge at the height of the channel, so the input bus enters the channel
directly and needs no gap.

The plan placed the input stage, DCG merge, normalize, window, direction and fill in the channel. Global placement put
their logic in the main band instead, below the lower line-store row, and the channel holds the line store's read
capture and write packing. The register counts in the table are by register name in the routed base revision, because
combinational cells carry no unit name after flat synthesis. The read data leave the channel through the spine. The
repair after routing had to buffer the macro read data pins (A_DOUT) whose read multiplexer stands 200 to 320 um from
the macro. The calibration ratios reach normalize directly from the calibration row, and the fill output stays in the
main band.

This placement is kept because the routed base revision, timed at the 115 MHz period, has no failing path through
the channel's wires (runs timing-115 and timing-115-2 in the run table). No line-store read path fails, and the
timing ECO of release 1.1 closes 115 MHz by touching 43 cells (run eco-2).

.. list-table::
   :header-rows: 1

   * - Base revision at 8.6957 ns
     - Result
   * - Slow corner, `func`, setup
     - WNS -0.110 ns, TNS -0.465 ns, 8 failing endpoints
   * - Failing paths
     - 5 from a calibration macro's read data to the host read register `u_calib.host_word`, 3 from the window's
       `out_green` register into the first stage of the direction unit
   * - Fast corner, and `shift` mode
     - met, hold +0.072 ns at the fast corner

Soft placement blockages over the west gap and the spine, at the height of the sandwich and of the calibration row,
keep global placement out of them. Legalization and repair may still put buffers there, and in the routed base
revision 73 cells stand in the west gap and 12 in the spine. In the built layout the west gap carries no clock trunk
and serves no bus into the channel. It is kept because its TopMetal1 strap pair feeds the Metal1 rails that the
macros cut off, and because removing it would change the outline, which is frozen with the base revision.

Signal routes use Metal2 to Metal5, and the pins Metal2 and Metal3. The cells' grid is Metal1 rails joined directly
to upright TopMetal1 straps, 4 um wide and 4 um apart, with a VDD and VSS pair every 75.86 um (27 straps per net).
The pitch puts a pair in the west gap and in the spine, and the straps carry the block's supply pins. Metal5
straps, 2 um wide at a 15 um pitch, lie only over the macros, where they cross the macros' Metal4 supply pins and
join the TopMetal1 straps. Nothing is drawn on TopMetal2.

The flow repairs antennas from the cells' and macros' LEF views and puts no diodes at the macros' edges. The
project's antenna check on the GDS, which reads the macros' own wires and gates (section Antennas at the macro edges
under Revision C; ``make check-antenna``, ``eco-check-antenna`` and ``eco120-check-antenna`` in ``make signoff``),
reads 200.54 against 200 from Metal4 on at two gates inside ``u_line_store.u_ram3``, 8.1 um from its pin A_DIN[59],
at each of the three levels, the same gates with the same ratio (run signoff-6). These are misses.

Main sizes and margins
----------------------

Outline
~~~~~~~

The six macros cover 6 x 784.48 x 191.34 um = 0.901 mm2. The core is sized for 53% utilization at the floorplan,
standard cells and macros counted together over the core, from the cell area of the first synthesis, and has a
1.6 to 1 aspect ratio with its long side east-west. With about 0.5 mm2 of cells this is 1.40 mm2 / 0.53 = 2.65 mm2,
a core of about 2.06 x 1.29 mm. Revision A's netlist gave a core of 2007.84 x 1254.96 um (2.52 mm2) at 52.9%, in a
die of 2044.32 x 1277.64 um. Revision B keeps that outline, with its pins and macros, so the core is fixed in the
flow settings; its netlist, without the enable multiplexers of the gated registers, starts at 52.4%.

Channel and gaps
~~~~~~~~~~~~~~~~

The width of a line-store row is 50 + 784.48 + 50 + 784.48 = 1669 um with the west gap and the spine, which leaves an
east strip of about 390 um on a 2.06 mm core. The sandwich is 2 x 191.34 um of macros plus the channel. The channel
was sized for about 1,200 flops of read capture, window and pipeline and the direction logic, of the order of 0.15 mm2
of cells, which fits a 200 um channel (0.33 mm2) at about 50% local density. The plan had the spine carry 32 ratio
bits north, about 40 fill output bits south and the clock trunk. On the two vertical routing layers (Metal2 and
Metal4, 0.48 um pitch) a 50 um gap has about 200 tracks, so it is used to less than half. Rows stop 4 um short of
every macro, because a narrower p-well between a macro's n-well and a cell's breaks the kit's rule NW.b1. The channel
height and the gaps are set from the first placement's congestion map. As built, the channel holds the line store's
capture and packing instead, and the spine carries the clock tree and the read data (see Floorplan).

Clock budget
~~~~~~~~~~~~

The clock pin is at the southwest corner. The plan took the trunk up the west gap, where the farthest channel flop
is about 2.6 mm of wire away, against 4.2 mm around the east end of the sandwich. The tree builder took the spine
instead. The trunk runs from the pin and its root buffer through the main band to the centre of the die, and the
register tree enters the channel through the spine, where four of its buffers stand. The west gap carries no clock.
In the first clock tree run (run cts-1 in the run table) the latest sinks were the input registers at the west end
of the channel, reached from the spine over a 560 um branch.

Insertion is the latest late-derated arrival of `clk_pix` at a flop or macro clock pin, and skew is the latest minus
the earliest such arrival, measured by the project's own check (``make check-clock``) on the routed base revision.
Revision A met them at 2.155 and 0.498 ns at the slow corner (release 1.1, run signoff-5); revision B's figures are
in the README and its run records.

Revision B builds the tree for power. Run power-1 found every buffer of revision A's tree a buf_16, leaves included,
though a leaf drives at most eight flops within 60 um: left to choose, the tree builder sized each leaf for a wire
across the die and took the fastest buffer for the trunk, and it added 152 dummy loads and 27 delay buffers. The
flow now names the sizes: buf_4 at the leaves, buf_16 on the trunk, buf_8 at the other branch levels and for the
delay buffers, and no dummy loads. Three steps follow the builder (``flow/scripts/clock_balance.tcl``):

- A tree net that drives more than eight loads gets new buffers for its loads in groups of up to eight. On a small
  gated group the builder hung every leaf on the subtree's root buffer, 16 to 32 of them.
- A branch buffer whose edge reaches its loads slower than 0.12 ns (estimated, slow corner) becomes a buf_16. On the
  routed wires of a first trial, a buf_8 at the last branch level gave the far leaves a 0.39 ns edge, the leaves
  then took 0.48 ns, and those sinks were the latest by 0.3 ns.
- The delay buffers above the latest sink are taken out one at a time, nearest the root first, while neither the
  latest arrival nor the skew grows. The builder pads the short gated branches to meet the deepest one and
  overshoots.

Port budgets are counted from the mean clock arrival at the registers, so insertion delay does not eat into the
input and output budgets.

Timing budget
~~~~~~~~~~~~~

At 110 MHz the period is 9.091 ns. The setup uncertainty is 3% (0.273 ns) and the 5% late derate takes about
0.4 ns of an 8 ns path, which leaves about 8.3 ns of logic and wire per stage at the slow corner (1.08 V, 125 C).
The base flow repairs setup with a margin of 0.4 ns, the difference between the 110 MHz and 115 MHz periods
(8.696 ns), so that the ECO has to touch few cells.

The margin eroded through the clock tree and routing to +0.251 ns at sign-off in release 1.1 (run signoff-5;
+0.273 ns in release 1.0). The 115 MHz period is 0.395 ns shorter and its uncertainty 0.012 ns smaller, so the ECO
starts 0.132 ns short and cannot close on the margin alone.

The specification's limits give budgets to the pixel, HDR and register ports in functional mode. The sign-off
settings add budgets for the tester, which drives and samples the scan ports against their clock in a capture
cycle, and every port against the 25 MHz shift clock in scan shift mode. Every input, clocks, resets, `scan_mode`
and `scan_en` included, is driven by sg13g2_buf_2, and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - `scan_in`, `scan_out`
     - `func`
     - 45% of the period
     - 40% of the period
   * - every port
     - `shift` (25 MHz)
     - 45% of the period
     - 40% of the period

Loop split
~~~~~~~~~~

With two carry-propagate adders in series, the second stage of the mismatch loop takes about 8.6 ns at the slow
corner before derate and uncertainty, which fails 110 MHz. Moving the accumulator and the leak into the first
stage's carry-save tree leaves one adder in the second stage. The first stage then holds the partial products, about
seven levels of full adders and the channel select of the gain, and the second stage a 40-bit adder, the saturation
and the four-way accumulator select.

IR drop
~~~~~~~

The die is expected to run TopMetal2 straps east-west over the block, VDD and VSS alternating, each net every 150 um,
and to join them to the block's TopMetal1 straps at every crossing. The first VDD strap lies 37.5 um above the die's
south edge and the first VSS strap 75 um higher, at 112.5 um. This gives 243 VDD and 216 VSS feed points, which
scripts/feed_points.tcl writes from the routed database (``make feed-points``). At the workload's power (32.65 mW at
110 MHz, run signoff-5) the worst static drop is 0.075% (0.91 mV), against the specification's 3%. In release 1.0, without decap
and spares, it was 0.053%, and 0.050% fed over all of the block's TopMetal1 pins.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The clock tree and the flip-flops draw most of the block's charge within the clock tree's insertion delay after each
clock edge. The die feeds the block through TopMetal2 straps, bumps and the package, whose inductance lets it supply
only about the average current on that time scale, so decap between VDD and VSS inside the block supplies the rest.
The grid inside the block is not the limit: its static drop is 0.66 mV at 26.9 mA, an effective resistance of about
25 milliohm from the feed points.

The figures are those of the 115 MHz revision's workload in release 1.0 (run signoff-4 in the run table), at the
typical corner that the power analysis uses (1.2 V).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Workload power
     - all cells and macros, 115 MHz
     - 32.31 mW
   * - Clock network and flip-flops
     - 12.52 mW and 12.87 mW of it
     - 25.39 mW
   * - Average supply current
     - 32.31 mW / 1.2 V
     - 26.9 mA
   * - Charge at each rising edge
     - clock network and flip-flops switch on both edges, so half their charge per cycle:
       25.39 mW / (1.2 V x 115 MHz) / 2
     - 92.0 pC
   * - Window after the edge
     - mean `clk_pix` arrival at the registers, typical corner
     - 1.11 ns
   * - Charge that the supply gives in the window
     - 26.9 mA x 1.11 ns
     - 29.9 pC
   * - Charge that the decap gives
     - 92.0 pC - 29.9 pC
     - 62.0 pC
   * - Local droop allowed
     - 5% of 1.2 V
     - 60 mV
   * - Decap needed
     - 62.0 pC / 60 mV
     - 1.034 nF

That table took the mean power of the whole workload run, which includes the table load before the first frame
with the window and pipe gates shut. Revision B gates 20 more register groups, so the charge varies from edge to
edge, and the decap is derived from its heaviest video edge instead: the power of the clock network and the
flip-flops on the video window with every clock-tree net at its clock's own activity, so that every gate is open
(``scripts/heavy_edge.sh`` on the routed base and `signoff`'s power run, run power-2). The decap is never less than
revision A's 1.061 nF.

.. list-table::
   :header-rows: 1

   * - Quantity (revision B, 110 MHz)
     - Derivation
     - Value
   * - Video window power
     - all cells and macros
     - 34.60 mW
   * - Clock network and flip-flops, every gate open
     - 10.09 mW and 16.92 mW (6.84 and 13.54 mW as the workload runs)
     - 27.01 mW
   * - Charge at each rising edge
     - 27.01 mW / (1.2 V x 110 MHz) / 2
     - 102.3 pC
   * - Charge that the supply gives in the window
     - 34.60 mW / 1.2 V x 1.33 ns (mean `clk_pix` arrival at the registers, typical corner)
     - 38.3 pC
   * - Decap needed
     - (102.3 pC - 38.3 pC) / 60 mV
     - 1.066 nF
   * - Decap inserted
     - 28,711 sg13g2_decap_8 and 3,488 sg13g2_decap_4
     - 1.082 nF

By the same method on its video window, revision A would need 1.349 nF against the 1.061 nF that it carries; that
release is not changed. The flow asks for 1.09 nF.

The droop allowance follows from the timing corner. The slow corner times the cells at 1.08 V, 10% below the nominal
supply. Half of that is left to the die's regulator, package and grid up to the block's pins, and the other half,
60 mV, is the block's own. Its static drop, 0.7 mV, takes about 1% of it; the margin of the inserted decap over the
derived figure covers it. Not counted, and left as margin: the capacitance of the cells that do not switch in a
cycle, of the n-wells and of the macros.

The capacitance of a decap cell is an estimate: an AC analysis at 100 MHz of the kit's transistor netlist of the
cell in ngspice, with the kit's typical models (mos_tt) at 27 C and no layout parasitics
(``scripts/decap_capacitance.sh``). It gives 35.5 fF for sg13g2_decap_8 (2.84 um2 of gate, 3.36 um wide) and
17.9 fF for sg13g2_decap_4, within 0.3% from 1.08 V to 1.32 V. The oxide alone, 2.24 nm for the NMOS and 1.97 nm
for the PMOS in the model cards, would give 48 fF for sg13g2_decap_8; the analysis includes the depletion of the
gate and the inversion layer. 1.034 nF is about 29,100 sg13g2_decap_8 cells, or 0.37 mm2.

The flow (``flow/scripts/decap.tcl``) inserts the decap after the last timing repair on the global routes and
before the fill and the detailed routes. It cuts the core into 60 um tiles and gives each tile decap in proportion
to the supply current of its cells, taken as each cell's power at the slow corner over the supply, as the power
analysis of the grid takes it. Decap takes at most 70% of a free gap and leaves at least 12 sites (5.76 um) of it
free in one piece, so that the repair after routing and the timing ECO find room beside the logic; gaps under 16
sites get none. A tile's room is the sum over its gaps, what a full tile cannot take goes to the other tiles by their
current, and what those cannot take goes to the rest by their room. Whole cells fall about 1 to 2% short of each
tile's share, so the flow asks for more than it needs. The dense main band has mostly short gaps and little room, so the channel,
where free sites are many, carries more decap than its share of the current. A first trial, which centred the decap
in every gap, left only slivers of free sites, and the repair after routing then moved a cell 323 um (run route-6).

The main band carries 56.9% of the decap for 87.9% of the current, and the channel 35.4% for 6.5%, so about 300 pF
of the main band's share stands in the channel. Its charge reaches the main band's flops, nearly all of which lie
south of the inner line-store row, through the TopMetal1 straps over that row. ``scripts/decap_reach.tcl`` builds
the resistive network of each supply net from the routed database's rails, straps and vias, with the sheet and cut
resistances of the kit's technology LEF, and solves it (run decap-reach-1). The spread resistance takes a current
that leaves every decap cell in proportion to its capacitance and enters every flop in proportion to its current at
the slow corner. The lumped resistance joins all pins of each side and is a lower bound.

.. list-table::
   :header-rows: 1

   * - Resistance
     - VDD
     - VSS
     - Loop
   * - Channel decap to the main band's flops, spread
     - 0.375 ohm
     - 0.369 ohm
     - 0.744 ohm
   * - Channel decap to the main band's flops, lumped
     - 0.119 ohm
     - 0.119 ohm
     - 0.238 ohm
   * - Main band decap to the main band's flops, spread
     - 0.327 ohm
     - 0.320 ohm
     - 0.647 ohm

The loop's spread resistance times the channel's 376.1 pF of decap is a time constant of 0.28 ns, so the channel's
decap gives 95% of its charge within three time constants (0.84 ns), inside the 1.11 ns window. The channel's decap and
the main band's own 604.3 pF share charge with a time constant of 0.17 ns. The inner row adds about 0.1 ohm to the
loop against the main band's own decap. These figures leave out the die's TopMetal2 straps, which would lower
them, and the decap cells' own series resistance and the grid's inductance, which would raise them.

Spare cells
~~~~~~~~~~~

Spare cells let a functional fix after release change the metal masks only. The plan:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Mix of a cluster
     - 2 sg13g2_inv_2, 2 sg13g2_nand2_2, 2 sg13g2_nor2_2, 1 sg13g2_mux2_2, 2 sg13g2_buf_4 and 1 sg13g2_dfrbpq_1
       (ten cells), with two sg13g2_tielo and one sg13g2_tiehi that tie them off
   * - Count
     - 40 clusters, 400 cells, about 1% of the standard cells
   * - Spread
     - over the main band, the channel and the register block in proportion to the standard cells that global
       placement puts in each, at the densest places of each region and at least 250 um apart where the region
       allows
   * - Names
     - spare_cNN_CELL_K, and the tie cells spare_cNN_tielo_K and spare_cNN_tiehi_0, NN numbered from the south-west

The count follows from the fixes a metal change can make: a changed compare, an inverted or gated flag, a missing
term in an enable need two to five gates and at most a flop, close to the logic that they mend. Forty clusters put
one within about 200 um of most of the logic, and 1% of the cells costs about 1% of the cell area and no timing,
since no spare is on a path.

The flow (``flow/scripts/spares.tcl``) creates the clusters after global placement, before the ports are buffered
and the design repaired, and the legalizer puts them on free sites around their place. Every input of a spare is
tied low through the cluster's sg13g2_tielo cells, at most eight inputs to a tie cell; no output is connected.
Gates, tie cells and their nets are dont_touch, so that no repair sizes, buffers or removes them. The spare flop is
clocked by its region's clock, `clk_pix` in the main band and the channel and `clk_reg` in the register block, and
the clock tree builder takes it as a sink, so that a fix can use it on a balanced branch without touching the tree.
Its D is tied low and its RESET_B high. It is not dont_touch, because the tree builder stops on a dont_touch sink.
It has no scan: a spare holds no function until a fix uses it, and a chain through it would change with the fix.
The scan checks list the spare flops outside the chains by name and fail on any other flop without scan. A spare
flop that a metal change puts into a chain through a spare multiplexer on `scan_en` counts as a chain member.

The list of spares, with cell, place, orientation, cluster and region, is a hand-off view
(``build/views/base/alrescha_spares.csv``, written by ``make views``).

Size
~~~~

The number of interpolation directions, N_DIR, sets the number of scores and missing-plane values and nothing
else. It is set after the first synthesis to the value from 2 to 6 whose cell count, buffers and ties aside, is
nearest 30,000. The counts are in the run records.

Revision C
----------

Revision C is a derivative of the block for a lower-cost logic die. It holds the line store and the calibration
tables in three RM_IHPSG13_1P_1024x64_c2_bm_bist macros (784.48 x 336.46 um each, 0.792 mm2) instead of six 512x64
macros (0.901 mm2). Function, ports, register map, clocks, modes, scan plan and clock gating are revision B's, except
that the gates of the macro reads' capture registers are split by macro and by word, which gives 28 clock gates
against revision B's 22; each is shut in blanking after the drain as in revision B (``make c-check-clock-gate``). The
targets are those of revision B at 115 MHz, and revision B stays as released beside it. The level is `alrescha_c`.
Its top module in ``rtl/revision_c/alrescha.sv`` is also named `alrescha`, because the block's testbench instantiates
the design under that name and the sign-off requires the design to stand as the testbench's `dut`. It takes revision
B's units, with `alr_line_store_c` and `alr_calib_c` in place of the line store and the calibration, and the wrapper
`alr_sram_1024x64` ties off the BIST port and A_DLY as `alr_sram_512x64` does.

ID reads 0x41480003 (block 0x4148, metal revision 0, version 3). `alr_regs` takes the value as its parameter BLOCK_ID,
whose default is revision B's 0x41480002, and the top of revision C sets it. The pixel stream is revision B's cycle
for cycle, so output pixel (r, c) leaves exactly 20 cycles after input pixel (r + 2, c + 2). At the register port you
see one difference: a table access can wait up to two `clk_pix` cycles for the pipeline instead of one (see the
Interface, sections Register port and Calibration table).

Line store
~~~~~~~~~~

`u_line_store.u_ram0` holds ring lines 0 and 1, and `u_line_store.u_ram1` ring lines 2 and 3. Address bit 9 is the
ring line's low bit and bits 8 to 0 are the word. In every group of four columns each macro reads its even line's word
one cycle before its odd line's word, and the previous group's word of the oldest line is written two cycles after the
odd read. One cycle stays free. The odd read falls in the cycle in which revision B read all four macros.

The even-line word is captured one cycle before the odd-line word. The next group's even read replaces it while the
group's last column still needs it, so it is copied into a second register (``first_copy``) when the odd word is
captured, and the window reads the copy. This costs 128 flops more than revision B, and the window gets the same
column in the same cycle as in revision B. Revision B's single capture gate becomes three gates for each macro,
placed beside it so that the capture flops' clock stays close to the macro's own:
`u_line_store.g_capture[0..1].u_clock_gate_first` for the even word, `u_clock_gate_second` for the odd word and
`u_clock_gate_copy` for the copy, 64 flops each. The assertion that no macro gets two accesses in one cycle stays.

Calibration
~~~~~~~~~~~

`u_calib.u_ram0` holds both tables, interleaved by column pair. Word w holds the ratios of columns 2w and 2w + 1, even
rows in bits 31 to 0 and odd rows in bits 63 to 32, and 960 of the 1024 words are used. The host map does not change.
tab_addr[9:0] is the macro address, and tab_addr[10] selects the half through the write mask and for the read data.

The pipeline reads word 2k and word 2k + 1 in the first two cycles of each group (lead columns 4k and 4k + 1). Each is
captured in a 64-bit register of its own that loads only after its own read (`u_calib.g_table[0..1].u_clock_gate`),
and each serves two columns only, so both hold their word for as long as it is used. That takes as many capture flops
as revision B (128). A host access takes one of the two other cycles of the group, so it can wait up to two `clk_pix`
cycles. The host read keeps its own capture register, which now takes the macro's 64 bits without a multiplexer, so
revision B's slowest path (see Calibration read) does not exist here.

Macro reads
~~~~~~~~~~~

At the slow corner the 1024x64 macro's clock-to-output is 7.27 to 7.41 ns for 0.8 to 64 fF of load, against 6.42 ns
for the 512x64. The capture flops are scan flops (sg13g2_sdfrbpq_1) with about 0.33 ns of setup. At 115 MHz a capture
flop beside the pins keeps 8.696 - 0.261 - 1.05 x 7.41 - 0.33 - 0.1 (wire) = +0.22 ns before the difference between
the two clock arrivals. Each A_DOUT bit therefore drives only its capture flops, two in the line store and three in
the calibration. The flow places them in rows along the macro's pin edge, within about 31 um of the pins, and fixes
them there (``flow/scripts/read_capture.tcl``). Each macro's clock must arrive no later than its capture flops' clock
and at most 0.2 ns earlier than the latest of them, and the project's clock check (``make check-clock``) measures that
window.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows revision B's rule (1.6 to 1, 53% at the floorplan, cells and macros counted over the core) and is
set from revision C's first synthesis. The limits give a die area of 2.33 to 2.42 mm2 and an outline of 1.58 to 1.62.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells of the first synthesis
     - 28,381, not counting ABC's 6,869 buffers and 2 tie cells
   * - Area at the floorplan
     - 422,550 um2 of cells and 791,838 um2 of macros
   * - Core
     - 1917.12 x 1194.48 um, 53.0% utilization
   * - Die
     - 1953.60 x 1217.16 um = 2.378 mm2, 1.605 to 1

The line-store row lies along the north edge with its pins facing south, with a 50 um gap at the west core edge and a
50 um spine between the two macros. A channel of 200 um lies below it. The calibration macro stands on the south edge
with its pins facing north, its east edge 360 um west of the core's east edge. The clock entry in the southwest corner
is thus free of macros, and the register block lies east of the calibration macro. The register and test pins lie on
the south edge east of the calibration macro and its 4 um halo, never under a macro. The pixel input pins lie on the
west edge at the channel's height, and the HDR output pins on the east edge between the register block and the
channel.

Clocks
~~~~~~

`clk_pix` runs at 115 MHz (8.6957 ns) with 3% setup uncertainty (0.261 ns) and 50 ps hold uncertainty, so that one
part serves both frame rates. `clk_reg` runs at 24 MHz and the scan shift clock at 25 MHz, as in revision B.

The tree levels each macro's capture gates and brings the macro's clock into its window on estimated wires. Routed,
those estimates can move by 0.1 ns: in run signoff-c-2 the calibration macro's host capture gate came out 0.09 ns
ahead of its two table gates, which left the macro 0.07 ns of its window, and it missed by 6 ps. The electrical fix
stage after routing (``flow/scripts/fix.tcl``, with ``flow/scripts/clock_balance_routed.tcl``) therefore levels the
capture gates again on the extracted wires and sets each macro's clock to the middle of its window, by the size of
the macro's own delay buffer or by a buffer at its clock pin, which stands outside the macro across the pin's edge
and is legalized before its size is chosen (run signoff-c-5: the calibration macro 0.007 to 0.095 ns ahead of its
capture flops at the slow corner and 0.003 to 0.052 ns at the fast, the line-store macros 0.065 to 0.090 ns and 0.024
to 0.041 ns).

Antennas at the macro edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's LEF gives its pins' own wire and gates only in part, so a net into or out of a macro can break the antenna
rule in the layout while the flow's antenna repair and `signoff`'s antenna check, which read the LEF, pass. The flow
therefore puts an sg13g2_antennanp diode of the net beside each macro input, tied inputs included, and beside each
gate that a macro output drives (``flow/scripts/macro_diodes.tcl``): before global routing, after the repairs on the
global routes, after the post-route repair and in the electrical fix stage, wherever a change has moved a macro pin
or load onto a new net. The inputs come first. A diode takes the free sites nearest its gate's pin in the rows along
the macro's pin edge, the nearest row first. The pin-edge keepout closes that row to other cells, and each diode
opens only its own sites there; as no fill goes into the row, a diode stands at most 0.48 um or at least 1.10 um from
its neighbour, which keeps the n-wells to rule NW.b. A load's diode that finds no such place within reach is
legalized beside the load. Diodes are fixed once placed. Each of those stages fails when a gate is left without a
diode of its net within 35 um of its pin (the control pins' cluster at the middle of each macro's edge needs that
much). Run signoff-c-5: 1,306 gates, 1,064 diodes, all in the pin rows, a median 10.0 um and at most 33.6 um from
their gates' pins.

The project's antenna check (``make c-check-antenna``, in ``make signoff-c``) runs on the GDS, with the macros' own
wires and gates, a copy of the kit's antenna deck in which a diode or driver protects a gate only at the metals that
join it, and holds the cumulative ratio to the technology's 200 at every metal. Runs signoff-c-5 and signoff-6: no
marker at a macro edge; one standard-cell net, the D input of `u_regs.pix_rdata[21]`, which a gate drives over about
480 um, reads 200.16 from Metal4 on, and stays a miss.
