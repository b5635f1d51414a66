ECO 120, sign-off
=================

Revision B at 120 MHz after rounds 4 to 13, by ``make signoff-eco120 RECORD=--record`` at commit fefa528 in the
working build folder (8 threads), on the 115 MHz grade of release 2.0 (its DEFs equal to run release-4's). The level
is ``alrescha_eco120``: `clk_pix` 8.3333 ns at the slow corner with 5% OCV, 0.250 ns setup uncertainty and 50 ps hold,
the port budgets as percentages of that period, frozen against revision B's routed base.

Result
------

SIGNOFF PASS at ``alrescha_eco120`` (30 checks, record written to ``runs/signoff.csv``). The own checks of an ECO level
pass: frozen cells with every spare held (3,395 of 3,395 macros and sequential cells, 520 of 520 spare and tie cells
unchanged) and their bad-input test (20 passed), clock tree, scan shift through all eight chains, floorplan with the
spare plan on the base's placement and the decap on the 120 MHz database (51 of 51, decap 3 of 3), heavy-edge decap,
macro reset and four-state reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz (run power-3)
     - 120 MHz
   * - setup, slow and fast
     - +0.118, +3.346 ns
     - +0.044, +3.180 ns
   * - hold, fast and slow, functional
     - +0.085, +0.239 ns
     - +0.078, +0.246 ns
   * - shift, setup and hold (fast)
     - +6.094, +0.034 ns
     - +6.043, +0.034 ns
   * - power on the video window
     - 36.10 mW (goal 41.63)
     - 37.81 mW (goal 40.0)
   * - clock network, flip-flops, combinational, macros
     - 7.14, 14.13, 8.73, 6.10 mW
     - 7.45, 14.76, 9.22, 6.38 mW
   * - cells touched from the base (`signoff`)
     - 67 (0.17%)
     - 523 (1.36%): 51 added, 164 resized, 308 moved, 49 removed
   * - placed cells, cell area
     - 38,989, 549,021 um2
     - 38,997, 550,990 um2
   * - `clk_pix` insertion and skew, slow
     - 2.493, 0.501 ns
     - 2.487, 0.492 ns
   * - `clk_pix` insertion and skew, fast
     - 1.065, 0.233 ns
     - 1.066, 0.232 ns
   * - heavy edge: charge, decap needed, inserted
     - 1.066 nF needed (110 MHz, run power-2)
     - 102.1 pC, 1.003 nF needed, 1.061 nF required, 1.082 nF inserted
   * - static IR drop, VDD and VSS
     - 0.066%
     - 0.069% (0.83 mV), 0.047%
   * - wire length
     -
     - 1,783 mm on Metal2 to Metal5

The worst setup path runs from ``u_window.out_green`` to ``u_direction.stage1_vertical[50]``; the worst hold at the
fast corner is ``u_regs.stage_knee[10]`` into a scan input (+0.078 ns), and the shift mode's worst is the removal of
``rst_reg_n`` at its synchronizer (+0.034 ns), as at 115 MHz. The mismatch loop stays two cycles. Power rose 1.71 mW
from 115 MHz. Scaled by the clock rate alone, the 115 MHz figure would be 37.67 mW, so about 0.14 mW is the rounds'
added and larger cells and their wires (an estimate from the two totals, not a separate run).

A first sign-off of round 12 failed one item: ``capacitance/func/slow_1p08V_125C fail 1 pins over; worst
u_calib.u_ram1.u_macro/A_DOUT[49] 65.26 fF (at most 64)``, in both modes. That net was not changed by any round, but
round 5's new read wires of ``u_ram1`` run beside its 234 um to the first buffer and added coupling. Round 13 finds
every macro output within 10% of the limit on its own extraction (this one only, 65.3 fF), moves that net's buffer to
10 um off the pin with its neighbours free to shift (4 cells moved), and the second sign-off passed with setup and
hold unchanged.
