Bench 2
=======

Three gaps of the verification were closed on the frozen RTL: the clock gates had no check, a full-size frame
without its end of frame ran only by hand, and a table write to a word in use was not compared with the rule of
the Alrescha-HDR Interface, section Calibration table. The figures below come from ``.ci/run`` on a clean clone of
commit ec7db18 (19 steps, 19 passed, 7 minutes).

Clock gates in blanking
-----------------------

``scripts/check_clock_gate.sh`` runs the RTL in Icarus with the kit's cell and macro models and counts the edges of
`clk_window` and `clk_pipe`. It is a testbench of its own (``tests/clock_gate/clock_gate_tb.sv``), because the
sign-off bench may not look inside the design. Five frames of 4 and 6 rows with line blanking of 4 to 280 cycles and
frame blanking of 3,900 to 5,000 cycles run with two pixel resets, one in mid-line. Both clocks must run in every
active line, and no edge may come once the pipeline has drained: 4 + 20 cycles after `pix_in_eol`, 4 + 2 x 1924 + 20
after `pix_in_eof` (the two flush rows), and 10 cycles after a pixel reset. The drain bounds follow from the 20-cycle
latency in the Alrescha-HDR Specification::

    clock_gate: 25 output lines, 71986 clk_window and 72145 clk_pipe edges in 82395 cycles
    clock_gate: 26 blanking windows of 9824 cycles in all checked after the drain
    clock_gate: last gated edge after pix_in_eol 21 (bound 24), after pix_in_eof 3869 (bound 3872), after the reset 3 (bound 10)
    clock_gate: gated edges after the drain: 0 in line blanking, 0 in frame blanking, 0 after a reset
    clock_gate: PASS

The same testbench holds the valid flags of the DCG merge, line store and normalize stages to exactly their depths
(2, 3 and 2 cycles), each cleared by the reset. That is the invariant that `signoff`'s mutant 104 breaks
(``early_valid`` reset to 1 sends a stray column out of the line store after each reset).

``tests/check_clock_gate_bad.sh`` patches three copies of the RTL in the build folder, and the check failed on each:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - window gate enable tied to 1
     - FAIL, 2,584 edges in line blanking, 1,338 in frame blanking, 5,929 after a reset
   * - pipe gate enable tied to 1
     - FAIL, the same counts on `clk_pipe`
   * - ``early_valid`` reset to 1
     - FAIL, 3 columns left the line store without a matching input

`signoff`'s mutants 15 (the pipe gate's test enable inverted, which holds the gate open) and 104 still survive in
its own mutants check, which uses only its own bench and ports, and its bars are met with them (96.7% and 95.0% in
sign-off 3). The own check catches both symptoms, but on the RTL only. No gate-level run of it was made.

Full-size frame without an end
------------------------------

``scripts/run_bench_extra.sh`` builds the sign-off bench with Verilator (``--binary --timing``) and runs
``+test=errors +seed=9 +eof_missing``, whose frame of 1,280 rows ends with no `pix_in_eof`. It stays outside the
twelve sign-off runs, which must stay under 40 seconds together. It passed in 10 s of simulation after a 10 s build::

    errors: 25 frames and 2699520 pixels checked, 2014 register transfers, longest acknowledge 6 cycles (register domain 1)
    BENCH PASS

Table write to a word in use
----------------------------

The interface lets a write reach the pipeline with the next read of its word. The `table` run now forks candidate
models at each row start where the switch from the old to the new word is still possible, and accepts only a single
switch within the frame. A row must keep the old word if its output pixel had left before `reg_req` rose, and must
use the new word if its input column arrived after `reg_ack`. Every frame that starts after `reg_ack` must use the
new word. Six writes land during active lines, one during the vertical flush and four race a `pix_in_sof`. The old
test wrote words whose SPD samples were 0, so the output could not show the change. The run went from 1.05 s to
1.47 s.

``tests/bench_table_write_bad.sh`` patches a copy of ``alr_calib.sv`` to drop host writes while a pipeline read is
pending, and the bench failed inside frame 3::

    table: FAIL frame 3 pixel (2,908): hdr_out_data 39771, expected 30021 (...), table word 0x9c6 written at pixel
    cycles 454901 to 454925, candidates switching at rows -1 1 2 (-1 keeps the old word)
    BENCH FAIL

Not covered: a design that switches twice within a frame was not tried, only one changed word per frame is
modelled, and only words in the transition zone are written, since below it the SPD value does not reach the
output. Scan capture is still not tested in simulation.
