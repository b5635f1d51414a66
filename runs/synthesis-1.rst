Synthesis 1: choice of N_DIR
============================

``scripts/ndir_counts.sh`` synthesized the RTL of commit 74e1f9b with ORFS (ABC_AREA = 1, slow-corner mapping,
as in ``flow/synth/config.mk``) once for each number of interpolation directions. The counts leave out buffers and
tie cells, as the Specification asks.

.. list-table::
   :header-rows: 1

   * - N_DIR
     - Cells without buffers and ties
     - Buffers
     - Distance from 30,000
   * - 2
     - 27,637
     - 6,993
     - 2,363
   * - 3
     - 29,786
     - 7,669
     - 214
   * - 4
     - 31,432
     - 8,066
     - 1,432
   * - 5
     - 31,619
     - 8,146
     - 1,619
   * - 6
     - 32,738
     - 8,269
     - 2,738

N_DIR = 3 is nearest to 30,000 and becomes the default of `alrescha`. Its set of directions (vertical, horizontal
and the down-right diagonal) is not symmetric, which the Interface accepts as a size setting. The fourth and fifth
directions add few cells because their scores share the horizontal sum with direction 1.

The first placement (placement-1) was made at N_DIR = 4 from the earlier commit 4b931b8, which counted 30,715
cells. Later RTL changes to the window and direction units moved the count at N_DIR = 4 to 31,432.
