Alrescha-HDR Design Review
==========================

The plan of Alrescha-HDR was reviewed before design work by reviewers who had only the requirements and the plan.
Each fault below was shown with a concrete failing case, and the plan was fixed before the RTL was written. Rows R1
to R9 are that review. Rows S1 to S5 come from a second review of the plan, and rows A1 onward record later changes
of the architecture, each reviewed the same way. Rows L1 to L4 come from the review of release 1.0 read as a block
that a chip team takes over for tapeout. Rows M1 to M5 come from the review of the plan of metal change 1, and rows
N1 to N13 from a second review of that change once its mapping onto spare cells was known, before its script was
final; rows N14 to N16 are weaknesses that its tests left. The last column names the bench run, assertion, script or
run record that covers the row. Bench runs are the `+test=` names of the top-level testbench. Rows M1 to N16 are the
record of release 1.2, and the scripts, tests, make targets and metal levels that their last column names are in that
release's commit, 981815b, where runs fix1-1 and fix1-2 were made. Rows B1 to B3 come from the review of the plan of
revision B, the lower-power revision of release 2.0. Rows C1 to C8 come from the review of the plan of revision C,
the derivative with three 1024x64 macros on a smaller die, and row C9 from a check of its routed layout against the
kit's antenna rule.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rows outside the frame were reflected about the frame edge, so rows 1 and 1278 used the present plane as the
       missing one. A highlight with LPD 60,000 and SPD 937 at a ratio of 64 filled SPD with about 30,468, 32 times
       too large, and dragged that row parity's gains to their limit.
     - high
     - A row or column outside the frame is replaced by the one on the other side of the centre.
     - bench run `edges` (first and last two rows and columns against the model, ratio 64)
   * - R2
     - The fill ran before normalization, so a diagonal fill applied column x's ratio to samples of columns x - 2 and
       x + 2. With ratios 66 and 64 a flat field read 99,000 on diagonals and 96,030 vertically.
     - medium
     - Every SPD sample is normalized with its own column's ratio as its column enters the window.
     - bench run `edges` (alternating per-column ratios, flat field)
   * - R3
     - Line-store accesses were planned by rate only, so the read of word w + 1 and the write of word w met in one
       cycle on a single-port macro, 480 times a line.
     - medium
     - Fixed phases: all macros read in phase 0, the oldest line's macro written in phase 2 of the next group from a
       holding register.
     - assertion in `alr_line_store`, active in every bench run
   * - R4
     - A host table read in a free cycle changed the macro output while the pipeline still used the last word, so
       three pixels were normalized with another column's ratio.
     - medium
     - The pipeline's capture register loads only in the cycle after a pipeline read; host read data has its own.
     - bench run `table` (back-to-back host reads during active video)
   * - R5
     - An asynchronous reset of one domain changed data that the other was sampling, mixing host and reset values
       in a shadow load and breaking a macro's address hold on a table write.
     - high
     - Only the request and acknowledge flops of a crossing are reset; crossing data is held without reset and
       registered on the receiving side.
     - bench run `resets_sweep` (each reset in each cycle of a table write and of a copy)
   * - R6
     - The frame-start configuration copy took 111 to 161 ns, so the first pixels of row 0 used the old knee, and
       with `rst_reg_n` low at start of frame the copy landed mid-frame.
     - medium
     - The copy goes to a staging register ahead of the frame; the shadows load from it in the cycle of start of
       frame.
     - bench run `config` (change at the shortest vertical blanking, register reset mid-frame)
   * - R7
     - A table or pixel-status access while the pixel domain was in reset or its clock stopped never got an
       acknowledge, and the register port hung.
     - high
     - The pixel reset state is synchronized into `clk_reg`; such accesses complete at once without effect and set
       a sticky status bit.
     - bench runs `resets_pix` and `clock_stop` (bound on every acknowledge)
   * - R8
     - The mismatch loop's second stage held two carry-propagate adders in series: 8.55 ns at the slow corner, a
       slack of -0.14 ns at 110 MHz and -0.52 ns at 115 MHz.
     - high
     - The accumulator and leak join the first stage's carry-save tree; the second stage keeps one adder.
     - placement run record (loop slack at 110 MHz and at the 115 MHz period)
   * - R9
     - With both line-store rows abutted, no clock or signal could enter the channel from the south, and the trunk
       ran 4.2 mm round the east end, giving 2.74 to 3.08 ns of insertion against 2.7 ns.
     - high
     - Gaps at the west core edge and between the two macros of each row.
     - floorplan check script (gaps free of macros); ``make check-clock`` on the routed layout (insertion and skew
       within target, with the trunk entering the channel through the spine only)
   * - S1
     - `rst_pix_n` falling alone within picoseconds of a `clk_pix` edge that reads or writes a calibration macro
       cleared the column counter and macro enables asynchronously, inside the macro's setup and hold window. A
       table word could be disturbed or a host write land at a wrong address, and neither RTL simulation nor STA
       shows it.
     - high
     - Every flop in the fan-in of a macro pin has a synchronous reset from a synchronizer, so its assertion is in
       step with `clk_pix`, and the enables drop in the first reset cycle. Only output registers, crossing handshake
       flops and the reset state keep the asynchronous assertion.
     - ``scripts/check_macro_reset.tcl`` on the synthesized and final netlists (no asynchronously reset flop in a
       macro pin's fan-in); bench run `resets_pix` (tables read back after pixel resets at varied phases)
   * - S2
     - In the present plane no same-color pair lies off the horizontal, so vertical and diagonal gradients compared
       red with green or blue. A vertical edge (R 1000 to 1400, G 4000, B 2500) chose horizontal (400 against 3000
       vertical). Same-color samples two rows away give only three lines through the centre.
     - high
     - Gradients are built from greens of both present rows (vertical by interpolated greens, diagonals by diagonal
       green pairs) and same-color horizontal pairs; six directions are defined with the samples that each averages,
       including horizontal estimates from one side.
     - bench run `edges` (colored edges at several angles against the model)
   * - S3
     - The loop's carry-save sum had the wrong sign (accumulator - leak + scaled SPD - LPD), so the gain ran away,
       and a leak on the accumulator itself pulled the gain below 1.0 with matched photodiodes.
     - high
     - The product is negated and LPD added; the leak acts on the deviation from a gain of 1.0 through a constant
       row of the same tree.
     - bench run `loop` (LPD 40,000 against scaled SPD 39,000 raises the gain; matched input keeps 1.0)
   * - S4
     - The configuration copy ran without a commit, so a frame could use a half-written zone (start 50,000, end
       40,000), and at power-up the first frame used the values from before the host configured the block.
     - medium
     - A COMMIT register snapshots the whole set in `clk_reg` and requests the copy; start of frame loads only the
       last completely copied snapshot, also before the first frame.
     - bench run `config`
   * - S5
     - With `clk_pix` stopped and `rst_pix_n` high, a table access waited for an acknowledge forever, because the
       reset state still showed the domain running.
     - high
     - A time-out of 33 `clk_reg` cycles ends the access, reported without effect (for a write, see the Interface,
       section When requests meet), and withdraws the request; pixel-domain accesses are refused until a heartbeat of
       the restarted clock shows that the old request has drained.
     - bench run `clock_stop`
   * - A1
     - The plan's window held five rows, but the row at distance 1 that is not the partner row belongs to the
       missing plane and no score or fill uses it, so its storage and a third normalize multiplier would serve
       nothing.
     - low
     - The line store selects four rows (r - 2, r, partner, r + 2) and normalize has two multipliers.
     - bench runs `edges` and `workload` (output against the model)
   * - A2
     - 128 bits of calibration words crossing the spine north to the window would take most of the spine's
       vertical tracks.
     - low
     - The two ratios that a column needs are selected beside the calibration macros, so 32 bits cross.
     - placement run record (congestion in the spine)
   * - L1
     - The layout carried no decap. The block switches about 32 mW at 115 MHz, 12.5 mW of it in the clock network, and
       the rows held only plain fill, on the belief that decap cells break rule M1.b.
     - medium
     - The specification derives 1.034 nF between VDD and VSS from the charge at each clock edge and a local droop
       of 60 mV (section Decoupling capacitance). The routing stage inserts about 1.05 nF of decap before the fill
       and the detailed routes, by the supply current of 60 um tiles, on at most 70% of a tile's free sites.
     - ``make check-floorplan`` with the routed database (decap total, tiles and regions) and its bad input; DRC
       of `signoff` (M1.b and every other rule) and IHP's extra rules, in runs signoff-5, drc-extra-2 and release-2
   * - L2
     - The layout had no spare cells, so a functional fix after release would need every mask again.
     - medium
     - 40 clusters of ten spare cells (inverters, NAND, NOR, a multiplexer, buffers and a flop), about 1% of the
       standard cells, created after global placement in the main band, the channel and the register block in
       proportion to their logic; inputs tied, gates dont_touch, the flop clocked by its region's clock and outside
       the scan chains (section Spare cells). The list is a hand-off view.
     - ``make check-floorplan`` (spare count, mix, clusters by region, ties) and its bad inputs; the scan checks'
       list of flops outside the chains and its bad input; equivalence and structure of `signoff` in run signoff-5
   * - L3
     - At 115 MHz the calibration table's host read limited the block: A_DOUT of a calibration macro passed two wire
       buffers and a read multiplexer standing far from the macro into ``u_calib.host_word``, +0.031 ns after the
       timing ECO.
     - medium
     - A trial placed each host read bit's gates beside their A_DOUT pins and the register with the rest of its
       fan-in midway between the bit's two pins; it stretched the multiplexer's enable and select nets and cost
       0.85 ns at 110 MHz, so the path stays where global placement puts it (specification, section Calibration
       read). Three ECO rounds, sizing and then buffers at slow drivers, give the 115 MHz revision +0.105 ns.
     - runs route-6 (the trial), timing-115-2 (the path before and after) and eco-2
   * - L4
     - The README and the release record named a tag that the repository as landed did not hold.
     - low
     - Each release is named by its commit; no tag is named.
     - README section Releases, run release-2
   * - M1
     - The flag's flop taken from the nearest cluster would be a register-block spare, clocked by `clk_reg`. A
       clipped pixel raises the set for one `clk_pix` cycle (8.70 ns), which the 41.67 ns clock samples in about one
       case in five, and a one-cycle clear is lost the same way.
     - high
     - The flag's flop is the spare flop of the main-band or channel cluster nearest the pixel-status registers, and
       the metal script checks that its clock pin reaches `clk_pix` through buffers and an even number of inverters.
       Register-block spares give only gates.
     - bench run `extremes,flags` (one clipping pixel sets the flag, a clear in the cycle of a set) on the patched
       RTL; equivalence, crossings and frozen clock_tree of `signoff` at both metal levels (runs fix1-1, fix1-2)
   * - M2
     - The router moves neighbouring wires and clock trunks. With +0.105 ns of setup and +0.058 ns of hold at 115 MHz,
       new nets through the congested rows above the calibration macros could take a clock branch or a near-critical
       net with them.
     - high
     - Every unchanged net is held as special wiring in a routing session of its own while the changed nets are
       routed, and their wires are spliced into the database. Neighbours are freed only where the router is left
       with violations, never a clock net, and are listed.
     - ``eco/fix1/check_metal.py`` (cells, pins and supply wiring equal to the start, every other net's wiring
       equal, `signoff`'s nets_rerouted equal to the changed and freed nets) and its bad inputs; clock check and
       timing in runs fix1-1 and fix1-2
   * - M3
     - The plan let only spare and tie cells change connections, but the read-back must move the D pin of
       ``pix_rdata[0]`` and the new identity bit the D pin of ``reg_rdata[8]``. No keep item checks connections.
     - medium
     - The script moves only the spares' used inputs and the pins that it names as needed (two D pins and the scan
       input of the next flop in the chain), prints each pin that it moves and fails on any other.
     - pins moved in runs fix1-1 and fix1-2; ``tests/metal_pins_bad.sh`` (an extra pin move refused), in CI
   * - M4
     - The cheapest place for the flag was PIX_ERRORS bit 9. Host software that takes a nonzero PIX_ERRORS as a
       protocol error would then resynchronize in every bright scene.
     - medium
     - The flag has a pixel-status register of its own, PIX_FLAGS at 0x102, and PIX_ERRORS keeps its meaning.
     - bench run `extremes,flags` (a clipping frame without protocol errors reads PIX_ERRORS as 0 and the flag as 1)
   * - M5
     - The flag's flop was left out of scan, against full scan, with 0.238 ns of skew against +0.058 ns of hold for
       a splice's shift hold at the fast corner.
     - low
     - The flag's flop joins the nearest `clk_pix` chain through a spare multiplexer on the scan enable, between
       two flops on its own clock leaf.
     - ``make check-scan`` on both metal revisions (chain 5 one flop longer, shifted through); shift-mode hold at the
       fast corner of the new paths in runs fix1-1 and fix1-2
   * - N1
     - The model and bench patches were missing when the mapping was reviewed, and make took the patches by
       wildcard, so a missing one was skipped. The bench still expected ID 0x41480001.
     - high
     - Patches for the model and the bench, with a bench run for the flag; make names all three patches and fails
       on a missing one.
     - bench, coverage and mutants of `signoff` at both metal levels, and in CI
   * - N2
     - Spares were chosen gate by gate, nearest to the pins known at that time, which left out the gate's consumer:
       eight clusters, a 960 um loop through the flag's hold logic and the ID bit's D net stretched from 125 to about
       620 um.
     - medium
     - After the first choice, each gate moves to the free spare nearest the mean place of every pin that it joins,
       until no gate moves (two passes). The run records give each spare's distance and each net's length.
     - runs fix1-1 and fix1-2 (spares used, wire lengths, timing of the new paths)
   * - N3
     - The flag's RESET_B hangs on ``pix_arst_n``, whose inv_1 driver also resets the crossing's acknowledge flops.
     - medium
     - Kept: the net has six loads and large removal and recovery margins. A spare buffer would add a repeater on
       the reset of the crossing for no gain.
     - electrical and slack of `signoff`; recovery and removal at RESET_B of the flag in the new-path reports
   * - N4
     - The script destroys the whole wire of an existing net that only gains a load, so about twenty released nets
       (address and write data flops, ``pix_arst_n``, a scan enable branch) are routed again.
     - medium
     - Open. The router offers no way to keep a net's wire and add a branch. The nets are listed with their lengths
       before and after, and timing at every corner is met.
     - runs fix1-1 and fix1-2
   * - N5
     - The script never checked that a spare is free, so a later change would rewire spares in use.
     - medium
     - A spare is free only with every input on its cluster's tie nets and its outputs open; others are skipped and
       counted.
     - ``tests/metal_spares_taken.sh`` on each metal revision (16 spares in use found)
   * - N6
     - The integration notes named two revisions and gave chain lengths and a spare list without the change.
     - medium
     - Section Metal revision 1 of the integration notes gives the revisions, the ID, the spares used and the chain
       that grew.
     - integration notes
   * - N7
     - A host could not tell how to watch the flag without losing a clip, whether draining clears it, or how a write
       that times out behaves.
     - low
     - The interface gives a read, clear and read procedure, separate rows for reset, draining and a time-out, and
       the ID check.
     - interface, sections Blend and When requests meet
   * - N8
     - The new-path report could not fail.
     - low
     - It fails on an untimed endpoint (but a scan input in functional mode) and on negative slack.
     - ``make signoff-fix1``: the report at a 2 ns pixel period must fail
   * - N9
     - Nothing compared `signoff`'s nets_rerouted with the changed nets, or held the supply grid.
     - medium
     - ``eco/fix1/check_metal.py``; [frozen] layers holds TopVia1 and TopMetal1.
     - ``tests/check_metal_bad.sh`` (a held net moved, a cell moved, a supply via dropped)
   * - N10
     - The flag's flop took the only load of its cluster's sg13g2_tiehi, which is left without a load.
     - low
     - Kept and listed: the tie cell is dont_touch and harmless; its output net is not routed.
     - runs fix1-1 and fix1-2
   * - N11
     - Logic and equivalence had run only on the base revision's patched database.
     - low
     - `signoff` runs every check at both metal levels.
     - runs fix1-1 and fix1-2
   * - N12
     - IHP's extra rules are left out at the metal levels, while release 1.1 recorded them clean on both revisions.
     - low
     - The extra rules run on both metal revisions as for release 1.1.
     - run drc-extra-3
   * - N13
     - The clock check of the flag's flop passed inverters without counting them.
     - low
     - Inversions are counted and must be even.
     - ``eco/fix1/metal.tcl``
   * - N14
     - A clear in the same cycle as a set cannot be pinned to the cycle at the ports: the bench sweeps 70 pairs of a
       read and a clear across two clipped pixels and checks that each read and the final flag disagree.
     - low
     - Kept as a sweep; equivalence proves the next state of the flag's flop against the RTL.
     - bench run `extremes,flags`; equivalence of `signoff`
   * - N15
     - The scan checks accept a splice through any multiplexer on scan_en into any flop without scan, and balance
       the chains on their stitched lengths, so splices could grow a chain without bound.
     - low
     - Kept: one flop is spliced, and the check names it.
     - ``make check-scan`` and its bad inputs
   * - N16
     - The used-spare list is checked for cell, cluster, load and untied input, not for its region and use text.
     - low
     - Kept; the metal script writes both from the database.
     - ``make check-floorplan`` with USED_SPARES and its bad inputs
   * - B1
     - Decap derived again from revision B's mean clock and flop charge falls to about 0.83 nF. Gating makes the
       charge vary from cycle to cycle: all 256 line-store read-word flops load on one edge of every four-pixel group
       while the window and pipe gates stay open, so a heavy video edge still draws about revision A's 92 pC, and
       0.83 nF then droops about 75 mV against the 60 mV allowed. `signoff` judges only static drop.
     - high
     - The decap comes from the heaviest video edge, with every gate that can open in that cycle open, and is never
       less than revision A's 1.061 nF.
     - specification, Decoupling capacitance; ``scripts/heavy_edge.sh`` and ``make check-floorplan`` with
       ``ROUTED_DB`` on revision B's routed database
   * - B2
     - The power figure counted the whole workload run, 44% of which is the table load before the first frame with
       the window and pipe gates shut, so a revision B reading 28.5 mW on that figure could still draw over 30 mW
       while streaming. The plan also quoted release 1.0's 32.3 mW as the baseline.
     - medium
     - Power is judged from the bench's `workload_start_ns` to its `workload_end_ns` at every level, set in the
       limits, and the goals are restated from revision A on that window: 47.51 mW at 110 MHz (goal 40.0 mW) and
       49.56 mW at 115 MHz (goal 41.63 mW).
     - run power-1 (revision A at both levels); `signoff`'s power check at both levels of revision B
   * - B3
     - A gate enabled only by its group's load condition blocks the group's synchronous reset: held low for 125 ns
       in mid-frame, `rst_pix_n` clears `stage_update`, `staging_valid` and the error sets in the first cycle, no
       gated edge arrives, and the shadows, the mismatch accumulators, PIX_ERRORS and FRAME_COUNT keep their old
       values; from a random start in gate simulation the accumulators are never set.
     - medium
     - Each gate's enable is its group's load condition OR the group's synchronous reset, and the configuration
       gate of `clk_reg` opens during the register reset.
     - bench runs `resets_pix` and `resets_sweep`; the extra bench's reset tests; `signoff`'s gate simulation from
       random starts at both levels
   * - C1
     - With both tables in one macro, the two words of a group were read in consecutive cycles and each was captured
       after its own read, so they loaded one edge apart while both served the same four columns. Read at lead
       phases 0 and 1, column 4k of an odd row took the ratio of column 4k - 4 (a ratio of 1.0 instead of 1.5 left an
       SPD sample of 1000 at 1000 instead of 1500). Read one cycle earlier, column 4k + 3 took the ratio of column
       4k + 7. Either way every fourth column of every line came out wrong.
     - high
     - The tables are interleaved by column pair, so word w holds columns 2w and 2w + 1 of both row parities and
       serves two columns only. The host map stays, and the row parity picks the half.
     - signoff's bench and gatesim on alrescha_c (the locked bench, twelve runs); run revision-c-rtl-1 (the bench
       fails with the tables not interleaved)
   * - C2
     - The line store captures the first line's word one cycle ahead of the second's, and the next group's first read
       overwrote it while column 4k + 3 still needed it. At column 3 the window then got line 0's pixel of column 7,
       at every fourth column of every line.
     - high
     - When the second word is captured, the first is copied into a register of its own, and the window reads that
       copy (128 flops).
     - signoff's bench and gatesim on alrescha_c; the no-two-accesses assertion in alr_line_store_c; run
       revision-c-rtl-1 (the bench fails without the copy register)
   * - C3
     - The plan kept every released script as it was, but the floorplan script sizes the main band as the core
       height less three macro heights and the channel, which comes to -14.4 um for revision C, and the spare-cell
       regions look up `u_line_store.u_ram2`. Revision C's placement in CI stopped at the floorplan.
     - medium
     - The shared scripts take the level's macro plan, core, gaps, regions and pin ranges as settings, and revision
       B's DEFs, byte-equal to release 2.2's, show that its settings kept their values.
     - revision C's flow through global placement in CI (make c-place); revision B's DEFs compared with release
       2.2's (run revision-c-1)
   * - C4
     - ID was a localparam of `alr_regs` (0x41480002), and revision C uses that unit unchanged, so its ID showed
       revision B's value and the bench's identity check failed.
     - medium
     - `alr_regs` takes the identity as a parameter whose default is revision B's, written so that revision B's
       netlist stays the same. Revision C's top sets 0x41480003.
     - the bench's identity checks on alrescha_c; revision B's synthesized netlist byte-equal to release 2.2's (run
       revision-c-1)
   * - C5
     - The read budget counted 0.08 ns of setup, but scan insertion turns the capture flops into sg13g2_sdfrbpq_1
       with about 0.33 ns at the slow corner. The margin is +0.22 ns, not +0.47 ns, and a macro clock that arrives
       0.3 ns after its capture flops', which the skew target allows, fails by up to 0.08 ns.
     - medium
     - The budget is restated. From the first run the tree brings each macro's clock no later than its capture
       flops' and at most 0.2 ns earlier, and the capture flops stand beside the pins.
     - read capture placement (flow/scripts/read_capture.tcl); macro read paths in runs placement-c-1 and route-c-1;
       the clock check's macro window (make check-clock at alrescha_c), runs signoff-c-1 and signoff-c-2 (a 6 ps
       miss on the calibration macro) and signoff-c-3 (the fix stage levels the capture gates on routed wires; every
       macro inside its window)
   * - C6
     - With revision B's south pin range scaled to the smaller die, the register and test pins fall at x = 1613 to
       1927 um, while a calibration macro east of the centre covers 975 to 1759 um. About 45 pins then lie in the die
       margin under a macro that blocks Metal1 to Metal4.
     - low
     - The register and test pins lie east of the calibration macro and its halo, never under a macro, and the macro
       stands between the clock entry and the register block.
     - check-floorplan's pin_keepout, calibration_row and register_clock_pin items at alrescha_c;
       tests/check_floorplan_c_bad.sh
   * - C7
     - The pipeline's two consecutive reads make a host table access that arrives with the first one wait two
       cycles, where the Interface promised at most one.
     - low
     - The Interface gives two `clk_pix` cycles for revision C and rechecks its `clk_reg` bound, which stays 5 to 10
       cycles.
     - the bench's table-access runs on alrescha_c (+test=table); the Interface's revision C bound
   * - C8
     - The requirements name six 512x64 macros and a 110 MHz base taken to 115 MHz by ECO, but revision C has three
       1024x64 macros and closes 115 MHz in the flow.
     - low
     - Revision C is added beside the delivered revision B, which does not change. Its documents present it as a
       derivative of the block and tie it to no customer request.
     - revision B's three levels signed off unchanged in the release run (run release-7: revision B's 16 DEFs equal
       to release 2.2's)
   * - C9
     - The macros' LEFs give their pins' own wire and gates only in part, and check_antennas, the flow's repair and
       `signoff`'s antenna check read the LEF. The kit's antenna deck counts a net's diode or driver at every metal
       once any metal joins it. Measured on the GDS of the layout of runs signoff-c-3 and signoff-c-4 with the
       macros' wire and gates, a diode or driver counting only from the metal that joins it, A_ADDR[7] and A_ADDR[9]
       of `u_line_store.u_ram1` had cumulative ratios of 251 at Metal3 and 236 at Metal4 against 200, while every
       check passed. That measurement was not repeated here, as the layout has changed.
     - high
     - An antenna diode of its net beside each macro input and each gate that a macro output drives, fixed in the
       row along the macro's pin edge where it fits, kept through every stage that changes the netlist; a strict
       copy of the kit's deck checks the GDS.
     - ``make c-check-antenna`` in ``make signoff-c`` (run signoff-c-5: no marker at a macro edge);
       tests/antenna_strict_bad.sh and tests/macro_diodes_bad.sh in CI
