Route 6: calibration read placed by the macro pins, first decap insertion
========================================================================

A trial of the base flow at commit 9dd767a, made by ``make gds`` at 8 threads in the working build folder and
stopped during the repair after routing. It carried three changes over release 1.0: spare cells after global
placement, decap before the detailed routes, and the host read path of the calibration table placed by its macro
pins (``flow/scripts/calib_read.tcl``). The query found the 64 ``u_calib.host_word`` flops, 128 gates that read an
A_DOUT pin, which went just above their pin, and 128 other cells, which went midway between the bit's two pins
with their flop. The decap took each tile's share of every free gap, centred in the gap, on up to 70% of the tile's
free sites: 33,496 cells, 1051.3 pF.

The release 1.0 column is the base revision's flow log of the release run of commit 085951a. Setup is at the slow
corner at 110 MHz (9.0909 ns), from the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Route 6
   * - Global route wire length, first route
     - 2,327,522 um
     - 2,496,571 um (+7.3%)
   * - Metal5 demand, first global route
     - 60,926 (13.7%)
     - 75,813 (17.1%)
   * - Setup WNS after the repairs on the global routes
     - -0.081 ns
     - -0.113 ns
   * - Detailed route wire length
     - 1,800,195 um
     - 1,970,050 um (+9.4%)
   * - Setup WNS on the extracted detailed routes
     - +0.344 ns
     - -0.852 ns, TNS -7.544 ns
   * - Setup WNS at the start of the repair after routing
     - +0.260 ns
     - -1.640 ns, TNS -27.875 ns
   * - Setup WNS after that repair
     - +0.260 ns
     - -0.475 ns
   * - Largest legalization move of a repair cell after routing
     - 40.4 um
     - 323.0 um

The worst path on the extracted routes ran from ``u_calib.host_capture`` through the enable of the host read
multiplexer, which now spanned the 700 um between the midway cells, over seven buffers of 0.7 to 1.2 ns each into
``u_calib.host_word[39]``. The rows just above the calibration macros held the readers, the midway cells, the
pipeline's capture flops and the macros' pin access, and the detailed routes of the enable and select nets went far
around them. Line-store address nets (``u_line_store.mem_addr``) that cross the inner macro row reached 3.1 ns of
slew on the detailed routes, before the repair.

The repair after routing had to put new cells where the centred decap left only slivers of free sites, and the
legalizer moved one 323 um.

Decisions, both taken into the next run, the base of release 1.1 (run signoff-5):

- The calibration read path stays where global placement puts it (``calib_read_placement 0`` in
  ``flow/scripts/settings.tcl``). Release 1.1 ships the script switched off, and the flow after it no longer has the
  script or its setting. Commit 4e7a19b (release 1.1) holds both, for a later attempt, which would have to keep the
  enable and select nets short.
- Decap takes at most 70% of each free gap and leaves at least 12 sites of it free in one piece, at the gap's east
  end, and a tile's room is the sum over its gaps.
