Alrescha-HDR Interface
======================

Alrescha-HDR takes the raw stream of a 1920-column split-pixel sensor, one pixel per cycle, and gives one 20-bit
linear HDR pixel per cycle for every input pixel. This document describes everything that you can see at the ports
and registers of the block `alrescha`: the pixel streams, the pixel function, the register port, the registers, the
calibration table window and the resets. The internal structure is in the Alrescha-HDR Specification.

Ports
-----

All pixel ports are synchronous to `clk_pix`, all register ports to `clk_reg`. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - `clk_pix`
     - in
     - 1
     -
     - pixel clock, 110 MHz (115 or 120 MHz after the timing ECO)
   * - `rst_pix_n`
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - `pix_in_valid`
     - in
     - 1
     - `clk_pix`
     - input pixel valid
   * - `pix_in_sof`, `pix_in_sol`
     - in
     - 1
     - `clk_pix`
     - start of frame, start of line (qualified by `pix_in_valid`)
   * - `pix_in_eol`, `pix_in_eof`
     - in
     - 1
     - `clk_pix`
     - end of line, end of frame (qualified by `pix_in_valid`)
   * - `pix_in_data`
     - in
     - 24
     - `clk_pix`
     - LPD rows: HCG sample in [23:12], LCG sample in [11:0]. SPD rows: SPD sample in [11:0], [23:12] ignored
   * - `hdr_out_valid`
     - out
     - 1
     - `clk_pix`
     - output pixel valid
   * - `hdr_out_sof`, `hdr_out_sol`, `hdr_out_eol`, `hdr_out_eof`
     - out
     - 1
     - `clk_pix`
     - output markers, valid with `hdr_out_valid`
   * - `hdr_out_data`
     - out
     - 20
     - `clk_pix`
     - HDR pixel, unsigned linear
   * - `clk_reg`
     - in
     - 1
     -
     - register clock, 24 MHz
   * - `rst_reg_n`
     - in
     - 1
     - async
     - register domain reset, active low
   * - `reg_req`, `reg_we`
     - in
     - 1
     - `clk_reg`
     - transfer request, write (1) or read (0)
   * - `reg_addr`
     - in
     - 12
     - `clk_reg`
     - word address
   * - `reg_wdata`
     - in
     - 32
     - `clk_reg`
     - write data
   * - `reg_ack`
     - out
     - 1
     - `clk_reg`
     - transfer done, one cycle
   * - `reg_rdata`
     - out
     - 32
     - `clk_reg`
     - read data, valid while `reg_ack` is high
   * - `scan_mode`
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizers. Hold at 0 in operation
   * - `scan_en`
     - in
     - 1
     - static
     - scan shift enable, also the test enable of the clock gates. Hold at 0 in operation
   * - `scan_in`, `scan_out`
     - in, out
     - 8
     - shift clock
     - scan chains 0 to 7. `scan_out` is 0 in the RTL, chains are inserted in the layout

Frame geometry
--------------

A frame has exactly 1920 columns and H rows, where H is even and 4 <= H <= 1280. Rows and columns count from 0.
Row pairs alternate between the two photodiodes: row r carries the large photodiode (LPD) when bit 1 of r is 0
(rows 0, 1, 4, 5, ...) and the small photodiode (SPD) when it is 1 (rows 2, 3, 6, 7, ...). The plane that row r
carries is the present plane of its pixels, and the other plane is the missing plane. The CFA is Bayer, and the
channel of pixel (r, c) is ``ch = 2 * (r mod 2) + (c mod 2)``. A pixel is green when r + c is odd.

Input stream
------------

A line is 1920 consecutive cycles that start with a pixel that has `pix_in_sol` set (the first line of a frame has
`pix_in_sof` and `pix_in_sol` set, and outside a frame `pix_in_sof` alone also starts one). The pixel of column 1919 carries `pix_in_eol`, and on the last line of a frame
also `pix_in_eof`. `pix_in_valid` must be high in every cycle of a line. Markers are read only while
`pix_in_valid` is high.

Between two lines of a frame there must be at least 4 idle cycles (horizontal blanking): the `pix_in_sol` pixel can
come in the fifth cycle after the `pix_in_eol` pixel or later. Between the `pix_in_eof` pixel and the `pix_in_sof`
pixel of the next frame there must be at least 3900 idle cycles (vertical blanking). During these cycles the block
produces the last two output pixels of each line and the last two output rows of each frame.

At 110 MHz with 280 cycles of horizontal blanking and 35 lines of vertical blanking, a 1920 x 1280 frame takes
2,893,000 cycles, which gives 38 frames per second.

Protocol errors
---------------

The block counts columns itself from the `pix_in_sol` pixel, so a line always has 1920 columns. Every departure from
the rules above sets a sticky bit of PIX_ERRORS (see Registers) and is handled as the table says. The output stream
stays well formed in every case: every output line has 1920 gapless pixels, and every output frame that starts also
ends.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Condition
     - Outcome
   * - 0
     - STRAY_PIXEL
     - a valid pixel outside a line that does not start one (no `pix_in_sol` between lines, no `pix_in_sof` outside
       a frame, or any pixel during the vertical flush that is not a `pix_in_sof`)
     - the pixel is ignored
   * - 1
     - GAP
     - `pix_in_valid` low in a cycle of a line
     - the sample of that column is taken as 0
   * - 2
     - MARKER_MISPLACED
     - `pix_in_sof` or `pix_in_sol` on columns 1 to 1919, or `pix_in_eol` or `pix_in_eof` on columns 0 to 1918
     - the marker is ignored and the pixel is taken as a sample of the current line
   * - 3
     - EOL_MISSING
     - no `pix_in_eol` on column 1919
     - the line ends at column 1919 all the same
   * - 4
     - HBLANK_SHORT
     - a `pix_in_sol` or `pix_in_sof` pixel within 4 cycles after column 1919
     - that pixel is ignored, so its line is lost and its other pixels count as STRAY_PIXEL
   * - 5
     - SOF_EARLY
     - a `pix_in_sof` pixel between two lines of a frame (a missing `pix_in_eof`)
     - the current frame ends after its last complete line, and the new frame is lost
   * - 6
     - VBLANK_SHORT
     - a `pix_in_sof` pixel during the vertical flush, within 3900 cycles after the `pix_in_eof` pixel or, after
       SOF_EARLY, before the 3896th cycle after the `pix_in_sof` pixel that ended the frame
     - the pixel is ignored, so the new frame is lost
   * - 7
     - EOF_MISSING
     - row 1279 ends without `pix_in_eof`
     - the frame ends after row 1279, as if column 1919 of row 1279 had carried `pix_in_eof`
   * - 8
     - FRAME_SIZE
     - a frame ends on an even row or before row 3 (H odd or H < 4)
     - the output frame has H rows of 1920 pixels, but its pixel values are not specified

A few cases set more than one bit. A `pix_in_valid` low on column 1919 sets GAP and EOL_MISSING. During the four
cycles after the last line of a frame, a `pix_in_sof` pixel sets HBLANK_SHORT and VBLANK_SHORT, and a `pix_in_sol`
pixel sets HBLANK_SHORT and STRAY_PIXEL. A `pix_in_sof` pixel in the four cycles after any other line sets only
HBLANK_SHORT, and the frame goes on. After a frame that ended early (SOF_EARLY), the flush rows start in the cycle of
the `pix_in_sof` pixel that ended it, and the next `pix_in_sof` is accepted from the 3896th cycle after it.

Output stream
-------------

Output row r of a frame is sent while input row r + 2 arrives, and the last two rows during the vertical blanking.
Every output line is 1920 gapless cycles with `hdr_out_valid` high. `hdr_out_sol` marks column 0, `hdr_out_eol`
column 1919, `hdr_out_sof` column 0 of row 0 and `hdr_out_eof` column 1919 of the last row. The markers and
`hdr_out_data` are 0 while `hdr_out_valid` is low. Output pixel (r, c) is on the ports exactly 20 cycles after
input pixel (r + 2, c + 2) was, and the last two pixels of a line and the last two rows of a frame follow at the same
distance from the flush cycles that stand in for the missing input. The flush cycles of a line are the four cycles
after its column 1919. The two flush rows of a frame, 1924 cycles each, follow the last line's flush cycles at once.
The output has as many rows as the input frame.

Pixel function
--------------

The function is defined per pixel, with integer arithmetic. All divisions by a power of two round toward minus
infinity (an arithmetic shift), ``min`` and ``max`` are the usual, and ``|x|`` is the absolute value.

DCG merge
~~~~~~~~~

On an LPD row, with HCG sample ``h`` and LCG sample ``l`` (12 bits each), KNEE (12 bits) and DCG_RATIO (16 bits,
unsigned, 8 fraction bits)::

    s = h                                   if h < KNEE
    s = min(65535, (l * DCG_RATIO) >> 8)    otherwise

On an SPD row, ``s`` is the 12-bit SPD sample. Sample ``s(r, c)`` is the result for row r and column c.

Normalization
~~~~~~~~~~~~~

Every sample is brought to the LPD scale. ``ratio(p, c)`` is the 16-bit calibration ratio (unsigned, 8 fraction
bits) of row parity p and column c, from the calibration table::

    v(r, c) = s(r, c)                           on an LPD row
    v(r, c) = (s(r, c) * ratio(r mod 2, c)) >> 8   on an SPD row

``v`` has at most 20 bits.

Window and frame edges
~~~~~~~~~~~~~~~~~~~~~~

For the pixel (r, c), a row or column outside the frame is replaced by the one on the other side of the centre::

    R(i) = r + i   if 0 <= r + i < H,   else r - i
    C(j) = c + j   if 0 <= c + j < 1920, else c - j

and the samples used are, for j in -2 to 2:

- ``A[j] = v(R(-2), C(j))`` and ``B[j] = v(R(2), C(j))``, the missing plane two rows above and below,
- ``X[j] = v(r, C(j))``, the centre row, and ``Y[j] = v(q, C(j))`` with ``q = r xor 1``, the partner row of the
  same row pair. X and Y carry the present plane.

Because H is even, q is always inside the frame. The other row at distance 1 from r belongs to the missing plane
and is not used.

Gradients
~~~~~~~~~

Every gradient compares samples of one color. Of the two present rows, ``E`` is the one whose greens lie at even
offsets j and ``O`` the one whose greens lie at odd offsets: ``E = X, O = Y`` when the centre pixel is green, else
``E = Y, O = X``. ``U`` is the upper of the two present rows (X when r is even, else Y) and ``L`` the lower one.
``U`` has its greens at even offsets when ``U = E``::

    Hsum = |X[-2]-X[0]| + |X[0]-X[2]| + |X[-1]-X[1]| + |Y[-2]-Y[0]| + |Y[0]-Y[2]| + |Y[-1]-Y[1]|
    Vsum = |2E[0]-O[-1]-O[1]| + |2O[-1]-E[-2]-E[0]| + |2O[1]-E[0]-E[2]|
    D1sum = |U[-2]-L[-1]| + |U[0]-L[1]|      if U = E     (down-right)
            |U[-1]-L[0]|  + |U[1]-L[2]|      otherwise
    D2sum = |U[0]-L[-1]|  + |U[2]-L[1]|      if U = E     (down-left)
            |U[-1]-L[-2]| + |U[1]-L[0]|      otherwise
    N = A[-2] + 2 A[0] + A[2]
    S = B[-2] + 2 B[0] + B[2]
    P4 = 4 X[0]

The scores of the six directions, each on the scale of twelve sample differences:

.. list-table::
   :header-rows: 1

   * - Index
     - Direction
     - Score G
     - Missing-plane value M
   * - 0
     - vertical
     - ``2 Vsum``
     - ``(A[0] + B[0] + 1) >> 1``
   * - 1
     - horizontal
     - ``2 Hsum + |P4-N| + |P4-S|``
     - ``(N + S + 4) >> 3``
   * - 2
     - down-right diagonal
     - ``6 D1sum``
     - ``(A[-2] + B[2] + 1) >> 1``
   * - 3
     - down-left diagonal
     - ``6 D2sum``
     - ``(A[2] + B[-2] + 1) >> 1``
   * - 4
     - horizontal, upper side
     - ``2 Hsum + 2 |P4-N|``
     - ``(N + 2) >> 2``
   * - 5
     - horizontal, lower side
     - ``2 Hsum + 2 |P4-S|``
     - ``(S + 2) >> 2``

The block is built with N_DIR directions, indices 0 to N_DIR - 1 (N_DIR is 2 to 6, set once at synthesis, see the
Specification). The chosen direction is the one with the smallest score, and of equal scores the lowest index.
With N_DIR = 3 or 5 the set is not symmetric, which is accepted as a size setting.

Fill
~~~~

With M of the chosen direction::

    lpd = X[0],  spd = M     when the present plane is LPD
    lpd = M,     spd = X[0]  when the present plane is SPD

``lpd`` has 16 bits and ``spd`` 20.

Mismatch loop
~~~~~~~~~~~~~

Each channel ch has a 24-bit accumulator ``acc[ch]`` (unsigned, 22 fraction bits), set to 4194304 (a gain of 1.0) by
the pixel reset. Its gain is ``gain[ch] = acc[ch] >> 8`` (16 bits, 14 fraction bits). The pixels are taken in raster
order. Pixel (r, c) uses ``g = gain[ch]`` as it stands before its own update. It then updates ``acc[ch]`` when
LOOP_ENABLE is 1 and ``ZONE_START <= lpd < ZONE_END``::

    p    = min(spd, 65535) * g
    t    = ((acc[ch] + lpd + 1024 - (acc[ch] >> 12)) << 14) - p
    acc[ch] = min(16777215, max(0, t >> 14))

The error ``lpd - scaled SPD`` raises the gain when LPD is the larger, and the leak of 1/4096 pulls the accumulator
toward the gain of 1.0 (1024 = 4194304 >> 12), so with matched photodiodes the gain stays at 1.0.

Blend
~~~~~

With ZONE_START, ZONE_END and ZONE_SLOPE (16 bits each)::

    scaled = min(1048575, (spd * g) >> 14)
    w = 256                                               if lpd >= ZONE_END
    w = 0                                                 else if lpd < ZONE_START
    w = min(256, ((lpd - ZONE_START) * ZONE_SLOPE) >> 16)    otherwise
    hdr = ((256 - w) * lpd + w * scaled + 128) >> 8

``hdr`` is `hdr_out_data` of the pixel. A pixel whose ``(spd * g) >> 14`` exceeds 1048575, so that ``scaled`` is
clipped to full scale, sets PIX_FLAGS.SPD_CLIP, whatever its weight ``w``: the flag tells the host that the SPD range
was exceeded and that it can shorten the SPD exposure. A scaled sample of exactly 1048575 does not set it. Only
pixels that reach `hdr_out_data` are counted, so a frame without a clipped pixel leaves the flag as it was. The
largest normalized SPD sample stays below full scale at a gain of 1.0, so a pixel clips only where the mismatch loop
has raised its channel's gain. In a frame that breaks the input rules, the pixel values, the gains and the flag follow
from the outcomes in Protocol errors. A FRAME_SIZE frame leaves its pixel values, and the gains and flag that follow
from them, unspecified.

To watch the flag over frames, read PIX_FLAGS, write 1 to clear it, and read it again once FRAME_COUNT has advanced
by two. A pixel that clips between your read and your clear is not reported. This block reads 0x41480002 from ID,
and revision C 0x41480003. Releases 1.0 and 1.1 (ID 0x41480001) have no PIX_FLAGS and read it as 0, so if your
software must also drive them, read ID first and use the flag only where ID is not 0x41480001.

ZONE_SLOPE should be ``ceil(16777216 / (ZONE_END - ZONE_START))``, so that
the weight reaches 256 at the end of the zone; other values are applied as given.

Configuration
-------------

The pixel function uses a set of shadow registers (KNEE, DCG_RATIO, ZONE_START, ZONE_END, ZONE_SLOPE, LOOP_ENABLE)
that you never write directly. You write the configuration registers, then write COMMIT. The commit takes a
snapshot of all six registers in one `clk_reg` cycle and copies it into a staging register of the pixel domain. At
every accepted `pix_in_sof` pixel, the shadows load the last snapshot that was copied completely, and keep it for
the whole frame, its flush included. So a frame never uses a half-written set, and writes without a commit never
reach the pixels.

STATUS.COPY_PENDING is 1 from the COMMIT write until the copy has completed, and also while the pixel domain is in
reset and a snapshot exists. A frame whose `pix_in_sof` pixel comes after you have read COPY_PENDING as 0 uses the
committed values. A commit before the first frame after a reset works the same way. The copy is taken from the
snapshot in the cycle it starts, into a crossing register that the pixel domain samples, so a COMMIT never waits
and can come at any time: if a copy is in flight, another copy with the newer snapshot follows it.

After a pixel reset the shadows hold their reset values and the staging register holds nothing. When the pixel
domain leaves reset, the last snapshot committed since the last register reset is copied again on its own, so
you need not commit again. After a register reset no snapshot exists until the next commit.

Register port
-------------

The port is word addressed and carries one transfer at a time. You raise `reg_req` with `reg_we`, `reg_addr` and
`reg_wdata`, and hold them until the cycle in which the block raises `reg_ack` for exactly one cycle. In that
cycle a read returns `reg_rdata`. The transfer ends at that clock edge. `reg_req` can stay high in the next cycle
to start the next transfer, so a new transfer can start every second cycle. The block never raises `reg_ack`
without a request, and a write or read of an unused address completes normally (reads return 0).

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles from the first `reg_req` cycle to `reg_ack`
   * - register domain (0x000 to 0x0FF, 0x200 to 0x7FF), COMMIT included
     - exactly 1, so `reg_ack` comes in the second cycle
   * - pixel status (0x100 to 0x1FF), pixel domain running
     - 4 to 8
   * - calibration table (0x800 to 0xFFF), pixel domain running
     - 5 to 10
   * - pixel domain in reset, or draining
     - exactly 1, without effect
   * - access in flight when `rst_pix_n` falls
     - at most 4 after the fall, normally or without effect (see Resets)
   * - pixel clock stopped without reset
     - 34 to 36 (the time-out), without effect
   * - any pixel-domain access behind configuration copies (one in flight and one queued at most)
     - at most 72 more (at most 12 more with the pixel clock running)

These bounds hold for a pixel clock of 100 to 120 MHz against the 24 MHz register clock. Table and status accesses
need a pixel clock well above the register clock, and at much lower pixel clock rates they can time out. A stop of
the pixel clock that ends before the time-out only delays the access, which then completes normally within 36
cycles or times out.

Revision C keeps the table bound of 5 to 10 cycles, although its table access can wait one `clk_pix` cycle longer
(see Calibration table). From the raised request to the pixel side's acknowledge it takes at most 2 + 6 + 2 = 10
`clk_pix` cycles (synchronizer, access and wait) instead of 9, which at 100 MHz is 100 ns and, like revision B's
90 ns, ends within three `clk_reg` periods (125 ns), so the latest `reg_ack` comes in the same `clk_reg` cycle as
in revision B.

Without effect means that a write changes nothing (for a write that times out, see When requests meet), a read
returns 0, and STATUS.PIX_ACCESS_FAILED is set. When a pixel-domain access or a copy times out, the block enters the
draining state (STATUS.DRAINING). Until the pixel clock has run for at least 16 cycles with the old request withdrawn
and the acknowledge low, or until a pixel reset has been seen, every pixel-domain access completes at once without
effect, so a request that the stopped domain might still hold can never act later on a new one. DRAINING ends at the
latest once the pixel clock has run 64 cycles since the time-out, plus 6 `clk_reg` cycles. STATUS.PIX_ACCESS_FAILED
is set by host accesses only, never by a copy, which stays pending and is retried. Register-domain registers work
normally in every state.

Registers
---------

.. include:: register_map.inc

Calibration table
-----------------

The tables fill 0x800 to 0xFFF. Address bit 10 selects the row parity p (0 for even rows, 1 for odd rows) and bits
9 to 0 a column pair k. Word k holds the ratios of columns 2k in bits 15 to 0 and 2k + 1 in bits 31 to 16. Pairs 0
to 959 are the 1920 columns, and pairs 960 to 1023 are storage that the pixel function never reads. A write changes
only the 32 bits of its word. The table contents are not reset by either reset, and are not defined after power-up,
so you must load both tables before the first frame.

You can read and write the table at any time, also during active video. The pixel pipeline reads each table word once
a row, ahead of the columns that it serves, and has priority, so a host access waits at most one cycle for it. In
revision C the pipeline reads the tables in two consecutive cycles of every four, so a host access can wait up to two
`clk_pix` cycles. A read never changes the ratios that the pipeline uses. A write takes effect with the next pipeline
read of its word after the write. Within the frame in progress, the output rows up to that read use the old value and
every later output row the new one. Because the write and the row reads are not synchronized, the row at which the
new value starts is not defined more closely than this: output rows whose pixels had left before `reg_req` rose keep
the old value, and output rows r whose input row r + 2 reaches column 2k after `reg_ack` use the new one. Every frame
that starts after the write's `reg_ack` uses the new value.

Resets
------

Each reset is asserted asynchronously and released inside the block in step with its own clock. Both clocks must
run during and after a reset for the minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - `rst_pix_n`
     - 3 `clk_reg` periods and 8 `clk_pix` periods, the longer of the two (125 ns)
     - the pixel pipeline and the frame in progress, the mismatch gains (to 1.0), the shadows (to their reset values),
       the staging register, PIX_ERRORS, PIX_FLAGS and FRAME_COUNT
     - the calibration tables, all register-domain registers and the last snapshot
   * - `rst_reg_n`
     - 4 `clk_reg` periods (167 ns)
     - all register-domain registers, STATUS, the snapshot and a pending copy
     - the pixel domain: the frame in progress, shadows, staging, gains and tables

While `rst_pix_n` is low, and for 8 or 9 `clk_pix` cycles after it rises (the release is synchronized, so the count
depends on where it falls against the clock), `hdr_out_valid` is 0 and input pixels are ignored without error. The
first `pix_in_sof` pixel from the tenth cycle on starts a frame. STATUS.PIX_IN_RESET is 1 from at most 3 `clk_reg`
cycles after `rst_pix_n` falls until at most 3 `clk_reg` cycles after the pixel domain has left reset. While it is 1,
table and pixel status accesses complete without effect. An access that the pixel domain has not served when
`rst_pix_n` falls ends the same way, and whether a table write in flight was written is not defined. One that it has
already served completes normally, with read data from before the reset. The calibration macros are never left with
an access cut short by the reset, so the other table words keep their values.

While `rst_reg_n` is low, and until 3 `clk_reg` cycles after it rises, `reg_ack` is 0 and requests wait. A request
held high across the end of the reset completes after it: as the release is synchronized, it counts as raised in the
cycle that ends at the third `clk_reg` edge after the release, so a register-domain access held this way gets
`reg_ack` in the cycle that ends at the fourth. A pixel-domain access in flight when `rst_reg_n` falls either
completes in the pixel domain or has no effect, and gets no acknowledge. A configuration copy in flight either
completes or leaves the staging register as it was; both outcomes are allowed.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host table access and pipeline read in the same cycle
     - the pipeline read goes first, the host access takes the next free cycle
   * - host table read while the pipeline uses the same word
     - the pipeline keeps its own copy of the word, so the output does not change
   * - host table write to a word that the pipeline reads
     - see Calibration table: either value for the frame in progress, the new one from the next frame
   * - configuration writes during a frame
     - no effect on any frame until COMMIT, and then from the next `pix_in_sof`
   * - COMMIT while a copy is in flight
     - acknowledged at once; the copy in flight completes, then the new snapshot is copied
   * - copy completing in the cycle of the `pix_in_sof` pixel
     - the frame uses the previous snapshot
   * - table or pixel-status access while `rst_pix_n` is low
     - completes without effect (see Resets)
   * - any access while `rst_reg_n` is low
     - waits until the reset ends
   * - PIX_ERRORS write in the cycle an error is detected
     - the new error stays set
   * - PIX_FLAGS write of 1 to SPD_CLIP in the cycle a clipped pixel is detected
     - the flag stays set
   * - PIX_FLAGS read in the cycle a clipped pixel is detected
     - the read returns the flag as it was before that pixel; the next read returns 1
   * - PIX_FLAGS read or write while the pixel domain is in reset (STATUS.PIX_IN_RESET is 1)
     - completes at once without effect: a read returns 0 and STATUS.PIX_ACCESS_FAILED is set. The reset clears the
       flag
   * - PIX_FLAGS read or write while draining (STATUS.DRAINING is 1)
     - completes at once without effect, as above; the flag keeps its value
   * - table, PIX_ERRORS or PIX_FLAGS write that times out
     - reported without effect, but if the pixel clock restarts without a pixel reset, the request that the stopped
       domain holds can still be carried out. Read a table word back before you rely on it
   * - `rst_reg_n` alone
     - PIX_FLAGS and PIX_ERRORS keep their values; only `rst_pix_n` clears them
