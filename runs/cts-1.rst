Clock tree 1
============

These runs built the clock trees on the placed database of placement 1 (RTL of commit 4b931b8) with
``flow/scripts/cts.tcl``, and measured ``clk_pix`` with ``make check-clock``. Parasitics are placement estimates,
and the SRAM figures rest on the kit's Liberty views of the macro. The last row is the committed script, run with
``make route``. The variants before it were copies of the script with one value changed.

Results
-------

Insertion is the latest rising arrival of ``clk_pix`` at any of the 3,126 flop clock pins and six macro clock
pins, with the late derate. Skew is the latest minus the earliest such arrival. The targets are 2.7 ns and 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion slow
     - Skew slow
     - Insertion fast
     - Skew fast
     - Setup WNS slow
     - Hold WNS fast
   * - Ports buffered with a timing buffer, 100 um
     - no tree
     - no tree
     - no tree
     - no tree
     - -1.217 ns
     - +0.004 ns
   * - Ports buffered as netlist cells, 100 um
     - 3.195 ns
     - 0.438 ns
     - 1.699 ns
     - 0.297 ns
     - +0.269 ns
     - +0.002 ns
   * - 200 um between tree buffers
     - 2.910 ns
     - 0.616 ns
     - 1.490 ns
     - 0.292 ns
     - +0.371 ns
     - +0.018 ns
   * - 400 um
     - 2.724 ns
     - 0.537 ns
     - 1.573 ns
     - 0.442 ns
     - +0.262 ns
     - +0.011 ns
   * - 600 um
     - 2.748 ns
     - 0.531 ns
     - not run
     - not run
     - +0.296 ns
     - -0.019 ns
   * - 900 um
     - 2.849 ns
     - 0.626 ns
     - not run
     - not run
     - +0.264 ns
     - +0.006 ns
   * - 400 um, clock gates moved to their registers (committed)
     - 2.540 ns
     - 0.537 ns
     - 1.500 ns
     - 0.442 ns
     - +0.383 ns
     - +0.017 ns

Setup and hold are after repair at both corners with a setup margin of 0.4 ns and a hold margin of 0.03 ns, so
a setup slack under 0.4 ns is reported by the repair as unrepaired (RSZ-0062). TNS was 0 at both corners in every
run but the first.

Causes and fixes
----------------

The ports were first left as they came from placement. ``clk_pix`` then drove 0.24 pF of wire from the
southwest pin to the tree's root near the centre of the die, 0.6 ns with a 0.7 ns slew at the slow corner. A
``sg13g2_buf_16`` now stands at each clock pin. ``insert_buffer`` marks its buffer as a timing cell, and the tree
builder then skipped both clocks with::

    [WARNING CTS-0105] Net "clk_pix" already has clock buffer clk_pix_root15644. Skipping...
    [WARNING CTS-0105] Net "clk_reg" already has clock buffer clk_reg_root15645. Skipping...

Only the two gated nets got a tree, and hold stood at -2.1 ns at the slow corner before repair. The port buffers
are now marked as netlist cells, after which the builder takes their output nets as roots.

With a tree buffer every 100 um the trunk from the pin to the centre and the top levels of the H-tree were
strings of ``sg13g2_buf_16`` at 0.11 to 0.13 ns each, and the register tree reached a depth of 12 to 13. Wider
spacing helped up to 400 um. Beyond it the longest segments slowed more than the buffers saved.

The two clock gates sat at the east end of the main band, beside their enable logic. The gated trees started
there, so the tree builder padded the ungated register tree with seven delay buffers (0.7 ns) to balance it
against them. Each gate is now moved to the centre of the registers that it drives before the tree is built::

    cts: clock gate u_clock_gate_pipe.u_cell moved to 1443.6 497.1, the centre of 1195 sinks
    cts: clock gate u_clock_gate_window.u_cell moved to 1077.4 543.7, the centre of 411 sinks

The gate of ``clk_pipe`` now passes the clock at 1.36 ns, the padding fell to five delay buffers, and insertion
fell by 0.18 ns. The tree's own summary::

    [INFO CTS-0098] Clock net "clk_pix_root15635_regs"
    [INFO CTS-0099]  Sinks 1600
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO CTS-0033] Balancing latency for clock clk_pix
    [INFO CTS-0036]  inserted 30 delay buffers
    check_clock: slow insertion 2.540 ns (target 2.700), skew 0.537 ns (target 0.600): PASS
    check_clock: fast insertion 1.500 ns (target 2.700), skew 0.442 ns (target 0.600): PASS

``make test-check-clock`` runs the check against a skew target of 0.01 ns and requires it to fail, which it
did (``skew 0.537 ns (target 0.010): FAIL``). A missing database or an unknown corner stops the check with an
error.

Open points
-----------

The trunk does not take the west gap. It runs from the pin through the main band to the centre of the die, and
the register tree enters the channel through the spine, where four of its buffers stand. The latest sinks are
the input registers (``u_pixel_in``) at the west end of the channel, reached from the spine over a 560 um branch
(0.35 ns for its buffer and 0.31 ns for the leaf). A branch up the west gap would serve them earlier and take
most of the 0.537 ns of skew away, which leaves little room at the slow corner.

The macros' clock pins are balanced against the registers with delay buffers, 30 in all, twelve of them on the
way to ``u_line_store.u_ram0``. The tree holds 856 buffers, all but some dummy loads ``sg13g2_buf_16``.
