Sign-off C 4
============

Revision C's sign-off with the clock-gate check at its level. On an empty build folder, ``make c-gds THREADS=8``
(09:17 to 10:26 UTC, started at commit 6e5ce92, whose flow inputs equal f070ddb's: the commits between change only
documents, check scripts, their tests and CI), then ``make signoff-c THREADS=8`` at commit f070ddb (10:39:39 to
10:57:48 UTC, exit 0), which found every flow stage current by its content stamp and built the views.

What changed
------------

The checks only; RTL, constraints and flow are unchanged. ``scripts/check_clock_gate.sh`` and
``scripts/register_activity.sh`` read the RTL files, bench defines and macro models from the design description that
``ALR_DESIGN`` names, and ``signoff-c`` now runs ``c-register-activity``, ``c-check-clock-gate`` and
``c-test-check-clock-gate`` on ``designs/alrescha_c.json`` (revision C's RTL and bench, the 1024x64 macro model).
Revision B's runs read ``design.json`` as before.

Clock gates
-----------

``make c-check-clock-gate`` found revision C's 28 gates (the line store's six capture gates and two calibration
table gates among them) and none clocked in blanking after the drain::

    clock_gate: 25 output lines, 71986 clk_window and 72145 clk_pipe edges in 83267 cycles
    clock_gate: 27 blanking windows of 10722 cycles in all checked after the drain
    clock_gate: last gated edge after pix_in_eol 21 (bound 24), after pix_in_eof 3869 (bound 3872), after the reset 3 (bound 10)
    clock_gate: gated edges after the drain: 0 in line blanking, 0 in frame blanking, 0 after a reset
    clock_gate: 71984 columns left the line store, 0 without a matching input
    clock_gate: 28 gates held to 2 cycles in 25 blanking windows without host access, 2 windows with host access, 6 host transfers
    check_clock_gate: PASS

Enabled fractions on the workload's video window (``build/c/activity``, 77,271 ``clk_pix`` cycles): window and pipe
gates 0.9960 and 0.9964, line store lane gates 0.2490, calibration table gates 0.2485 each, line store capture gates
0.1739 (macro 0) and 0.1988 (macro 1) each, mismatch accumulator gates 0.0520 to 0.0524, register and host gates
below 0.015.

``make c-test-check-clock-gate``: 18 cases as expected. The check failed on the window and pipe gates held open, on
``early_valid`` set by the reset, on an added gate held open, on the largest other gate held open
(``u_regs.u_clock_gate_xfer_copy``), and on each kind of gate that revision C adds held open:
``g_capture[0].u_clock_gate_first``, ``g_capture[0].u_clock_gate_second``, ``g_capture[1].u_clock_gate_copy`` and
``u_calib.g_table[1].u_clock_gate`` (a gate inside a generate loop is opened in both instances, since they share the
source line). Both scripts failed on a design description with the other revision's macro, with a macro that has no
model, with an RTL file outside ``rtl/`` and with no description. The check passed on the unchanged RTL.
Revision B's bad-input test (``make test-check-clock-gate``) passed its 14 cases: its six as before and the four
design-description cases in each script.

Other results
-------------

::

    SIGNOFF PASS alrescha_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    rename_views: 13 views of alrescha_c against alrescha: PASS
    model_views: alrescha_c: 36 groups and arcs, 0 misses: PASS
    check_clock: u_calib.u_ram0.u_macro clock 2.261 ns, 192 capture flops 2.303 to 2.402 ns, leads them by 0.042 to 0.141 ns (window 0.000 to 0.200): PASS
    check_clock: slow insertion 2.578 ns (target 2.700), skew 0.564 ns (target 0.600): PASS
    check_clock: fast insertion 1.069 ns (target 2.700), skew 0.227 ns (target 0.600): PASS
    heavy_edge: PASS, 1.256 nF of decap inserted, 1.234 nF required
    check_floorplan: 41 passed, 0 failed
    check_scan_shift: PASS (8 chains)
    PASS: no register with an asynchronous reset or set drives a macro pin
    check_reset_x: PASS
    check_sdc_period: PASS (source and hand-off SDC)
    check_line_store_c: PASS

The layout is the one signed off before: ``build/c/flow/routed.png`` is byte-equal to ``runs/routed-c.png``, and
`signoff`'s figures equal revision C's rows in ``runs/signoff.csv`` (setup +0.098879 ns, hold +0.060695 ns, power
38.992 mW, wire length 1,938,088 um, 38,250 placed cells), which the record check compared. Figures were not
recorded again.

CI on a clean clone of f070ddb with an empty HOME: 38 passed, 0 failed (23 min 41 s, beside the flow), the three
new revision C steps among them.

Noted
-----

- The workload that measures the enabled fractions reads no ID, so revision C's bench define (its ID) does not
  change the measurement: a run on a description without it also passed. No bad input shows that the define is
  passed.
- The register activity measurement's own bad-input test (``tests/register_activity_bad.sh``) runs on revision B's
  description only; at revision C the measurement is held by the four design-description cases above.
- The clock-gate bench runs ``clk_pix`` at 110 MHz at both levels; its bounds are in cycles.
