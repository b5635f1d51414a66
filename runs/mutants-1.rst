Mutants 1
=========

``signoff run signoff/alrescha.toml --only lock,design,bench,coverage,mutants`` on the RTL of commit 2f22572 first
passed with five survivors. Each got a better test or an analysis. The draw is fixed by the RTL text, so the same
mutants came back in every later run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Answer
   * - 4 (all)
     - ``alr_pixel_in.sv:131``: the ``if (sof)`` match stuck at 0 in the error logic, so a `pix_in_sof` pixel that
       also carries `pix_in_eol` or `pix_in_eof` no longer sets MARKER_MISPLACED
     - bench run ``errors``: four 4-row frames with those markers on column 0, on a sof pixel and on a sol pixel.
       Caught: ``pixel status 0x100 reads 0x00000000, expected 0x00000004``
   * - 101 (control)
     - ``alr_regs.sv:267``: the snapshot of DCG_RATIO taken in every cycle instead of at COMMIT
     - bench runs ``config`` and ``clock_stop``: a write without commit followed by the automatic copy after a pixel
       reset, and by a copy retried after a time-out, must still carry the committed value. Caught in ``clock_stop``
   * - 107 (control)
     - ``alr_regs.sv:533``: staging's DCG_RATIO loaded in every cycle instead of when a copy is served
     - bench runs ``config`` (`pix_in_sof` on each of 20 cycles across a copy, configurations differing in every
       field) and ``resets_sweep`` (`rst_reg_n` at ten points in the 41 ns after a copy starts). Caught in
       ``resets_sweep``: ``frame 14, pixel (0,14): 4077, expected 3902``
   * - 104 (control)
     - ``alr_line_store.sv:164``: ``early_valid`` reset to 1, so one stray column leaves the line store after each
       reset
     - survives. The line-store macros take their controls from the input stage, not from this flag, and the stray
       column is always column 0 of row 0 (its tags are flushed to 0 during the minimum reset), which the window
       shifts in but never marks valid and always overwrites before use. A patched copy of the RTL showed no port
       difference over 29 resets and about 4.5 million compared cycles. Only a reset shorter than the minimum, or
       `scan_mode`, could show it.
   * - 15 (all)
     - ``alr_clock_gate.sv:10``: the pipe clock gate's test enable inverted, so the gate stays open in functional
       mode
     - survives. The gate's enable covers every valid flag of the stages it clocks, so an open gate only clocks idle
       registers that are read under a valid flag, and the output data is 0 outside valid pixels. It shows only as
       power. The same comparison found no port difference.

After the new tests: 29 of 30 mutants caught over all modules (96.7%, two further ones proved equivalent) and 19 of
20 in control logic (95.0%). The twelve runs take 10 s together on the RTL. The random comparison used for 104 and
15 supports the reasoning but is not a proof; it also missed mutant 107, which needs a hit within a few cycles.
