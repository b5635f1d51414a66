Revision C RTL 1
================

The locked bench on revision C's RTL (commit 8f52e7f), run by ``signoff run signoff/alrescha_c.toml --only
lock,design,bench``, and again on two copies of the RTL with one fix of the plan's review undone each. The bench is
the block's own, unchanged. Only the model's identity value differs, which revision C's design file sets as the
bench define ``ALR_MODEL_ID_VALUE`` (0x41480003).

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - First failure
   * - revision C as committed
     - 12 of 12 runs pass, 1000 pixels per 1000 cycles
     -
   * - window reads the line store's first word instead of its copy (no copy register)
     - 0 of 12 runs pass
     - ``workload: FAIL frame 0 pixel (0,3): hdr_out_data 14288, expected 14064``
   * - ratio select takes the word one cycle early (words not held per column pair)
     - 0 of 12 runs pass
     - ``workload: FAIL frame 0 pixel (0,481): hdr_out_data 30361, expected 30367``

Both faults were made by editing one line in the working tree, running the bench, and restoring the file. The
output pixel (r, c) leaves 20 cycles after input pixel (r + 2, c + 2) as in revision B, since the bench compares
the stream cycle for cycle with the model.

The locked bench instantiates the design as ``alrescha``, and signoff requires the design's top to stand as the
bench's ``dut``. A first top named ``alrescha_c`` failed that item (``alrescha_c must stand once, as dut; found:
alrescha_tb.dut.u_revision_c`` with a wrapper), so revision C's top module keeps the name ``alrescha`` in its own
file, rtl/revision_c/alrescha.sv, and the level is named ``alrescha_c``.
