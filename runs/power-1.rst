Power 1
=======

Revision A's power on the video window, measured before any change for revision B. The window is the bench's
video frames, from its ``workload_start_ns`` figure (561,649 ns) to its ``workload_end_ns`` figure (1,264,550 ns at
110 MHz, 1,235,380 ns at 115 MHz), so the table load before the first frame is left out.

What was run:

- ``signoff run signoff/<level>.toml --only power`` at ``alrescha`` and ``alrescha_eco115`` in a clean checkout of
  release 1.2 (commit 981815b) with its full build (the release 1.1 layouts, run release-3), with the limits files
  of this commit, which add the window. The power settings are otherwise revision A's: the run named workload, the
  typical corner, signoff's own extraction and the feed points of ``signoff/alrescha_feed.toml``.
- ``scripts/clock_tree_power.sh`` on each routed database and its power run: the clock network of both clocks by
  master, level and part, the wire by layer, and the flops by register. Its traced tree and flops give signoff's
  clock and sequential figures to the last digit at both levels.
- ``scripts/register_activity.sh`` on the RTL of commit 139b1fa (revision A with the SPD clip flag folded in, two
  clock gates): the fraction of the window's cycles in which each register takes a new value, from the locked
  bench's workload run (``+test=workload +seed=1``; 77,326 ``clk_pix`` and 16,870 ``clk_reg`` cycles).

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 110 MHz (``alrescha``)
     - 115 MHz (``alrescha_eco115``)
   * - all
     - 47.51
     - 49.56
   * - clock network
     - 16.30
     - 17.01
   * - flip-flops
     - 16.75
     - 17.48
   * - combinational
     - 8.60
     - 8.97
   * - macros
     - 5.85
     - 6.10
   * - leakage
     - 0.034
     - 0.034

The goals follow: 40.0 mW at 110 MHz (locked) and 0.84 x 49.56 = 41.63 mW at 115 MHz.

Clock tree
----------

At 110 MHz the ``clk_pix`` network is 760 cells and 15.95 mW, ``clk_reg``'s 67 cells and 0.35 mW. 634 of the
``clk_pix`` cells are sg13g2_buf_16 (15.65 mW: 10.11 internal, 5.53 switching of the nets they drive).

.. list-table:: ``clk_pix`` tree by part, 110 MHz (115 MHz)
   :header-rows: 1

   * - Part
     - Cells
     - Masters
     - Power (mW)
   * - leaf buffers ``clkbuf_leaf_*``
     - 424
     - buf_16
     - 9.30 (9.72)
   * - branch and trunk buffers ``clkbuf_*``
     - 141
     - buf_16
     - 5.00 (5.22)
   * - dummy loads ``clkload*``
     - 152
     - 40 buf_16, 18 buf_8, 94 inverters
     - 0.86 (0.90)
   * - delay buffers ``delaybuf_*``
     - 27
     - buf_16
     - 0.65 (0.67)
   * - port, wire and post-route buffers
     - 14
     - 2 buf_16, 12 buf_4
     - 0.12
   * - clock gates
     - 2
     - slgcp_1
     - 0.02

.. list-table:: ``clk_pix`` tree by level (the port buffer is level 1), 110 MHz
   :header-rows: 1

   * - Level
     - Cells
     - Sinks driven
     - Power (mW)
   * - 1 to 7
     - 32
     - 0
     - 0.90
   * - 8
     - 51
     - 1
     - 1.70
   * - 9
     - 230
     - 1,478
     - 4.85
   * - 10
     - 61
     - 0
     - 0.70
   * - 11
     - 66
     - 19
     - 2.26
   * - 12
     - 253
     - 1,532
     - 5.03
   * - 13 to 16
     - 67
     - 6
     - 0.52

The 3,036 sinks (3,030 flop clock pins and 6 macro clock pins) hang on 449 leaf buffers, 6.76 sinks a leaf on
average (1 to 8). The clock wire is 94.0 mm: Metal2 26.0, Metal3 49.3, Metal4 11.1, Metal5 7.5 mm. The gated
branches below ``u_clock_gate_pipe`` (1,071 sinks) and ``u_clock_gate_window`` (408) draw 4.92 and 2.19 mW.

The first cause is the buffer size. Every leaf buffer is a buf_16, though it drives at most eight flops within
60 um, and every trunk and branch buffer too: the tree builder sized leaves for a wire across the die and took the
fastest buffer for the trunk. The switching of the flop clock pins and leaf wires (about 2.2 mW) stays whatever the
size; the internal power of the buffers (10.1 mW) scales with it. The second cause is the 152 dummy loads and 27
delay buffers (1.5 mW). The third is that only two gates stop any part of the tree.

Flip-flops by register
----------------------

The 3,365 flops draw 16.75 mW, 4 to 9 uW each whether or not they load. The registers with at least 16 flops whose
load fraction is well under a half, the candidates for gating:

.. list-table:: 110 MHz
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Power (mW)
     - Loads a new value
   * - ``u_line_store.captured``
     - 256
     - ``clk_pix``
     - 1.131
     - 24.2%
   * - ``u_calib.table_word``
     - 128
     - ``clk_pix``
     - 0.562
     - 24.8%
   * - ``u_mismatch.acc`` (4 channels)
     - 96
     - pipe gate
     - 0.395
     - 20.7% (5.2% each channel)
   * - ``u_line_store.hold``
     - 64
     - ``clk_pix``
     - 0.267
     - 19.9%
   * - ``u_calib.host_word``
     - 64
     - ``clk_pix``
     - 0.251
     - 0.3%
   * - ``u_line_store.assembly`` (3 lanes)
     - 48
     - ``clk_pix``
     - 0.199
     - 54.9% (18% each lane)
   * - ``u_regs.tab_we``, ``tab_addr``, ``tab_wdata``
     - 44
     - ``clk_pix``
     - 0.198
     - 0.3%
   * - ``u_regs.pix_rdata``
     - 32
     - ``clk_pix``
     - 0.125
     - 0.3%
   * - ``u_regs.stage_*`` (staging)
     - 77
     - ``clk_pix``
     - 0.377
     - 0.0%
   * - ``u_regs.cfg_*`` (shadows)
     - 77
     - ``clk_pix``
     - 0.371
     - 0.0%
   * - ``u_regs.frame_count``
     - 16
     - ``clk_pix``
     - 0.074
     - 0.01%
   * - ``u_regs`` configuration, snapshot, crossing data
     - 77, 77, 44 and 77
     - ``clk_reg``
     - 0.288 together
     - 0.0 to 1.4%

Everything else loads in most cycles of a line: the window and direction stages (93 to 99.5%), the calibration
ratios (99.3%), the input and merge stages (78%) and the mismatch loop's stage registers (99%). The status errors
(9 flops) and one-bit flags are below the group size. The spare flops (40) are tied off and not gated.

Choice for revision B
---------------------

- Gate each register above through its own ``alr_clock_gate``: the assembly lanes and the write word one gate each,
  since together they load in more than half the cycles; the mismatch accumulators one gate a channel.
- Build the tree with buffers sized to their load: buf_4 at the leaves, buf_8 on the trunk and branches, no dummy
  loads.
