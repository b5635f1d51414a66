# Alrescha-HDR

Alrescha-HDR is the split-pixel HDR combiner of a 1920 x 1280 automotive image sensor's logic die. It merges the
two conversion gains of the large photodiode, fills the photodiode plane that each row pair lacks along the best of
N_DIR directions, corrects the small photodiode by per-column calibration tables and a per-channel gain loop, and
blends both into a 20-bit linear stream at one pixel per cycle. It is one flat block, `alrescha`, on IHP SG13G2, with
about 30,000 standard cells and six RM_IHPSG13_1P_512x64_c2_bm_bist macros: four line stores and two calibration
tables.

![Routed layout](runs/routed.png)

Two revisions are delivered from the same RTL, pins, outline, macros, flops and clock tree: the base revision at
110 MHz, and the 115 MHz revision, reached by a timing ECO on the base's routed database that resizes, moves or adds
standard cells. Both carry decap and 400 spare cells for metal-only fixes. This line builds revision B (release
2.0), the same block at lower power on the same workload: 22 clock gates stop the register groups that hold their
value, and the clock tree is built with buffers sized to their load. Its RTL holds the sticky flag PIX_FLAGS.SPD_CLIP,
which tells the host when the blend clipped a pixel's scaled SPD sample to full scale (so that it can shorten the
SPD exposure), and its ID reads 0x41480002. Release 1.2 made that flag in metal only, as metal revision 1 (ID
0x41480101). The user documentation is in `doc/`: the specification (`doc/specification.rst`), the interface at the
ports and registers (`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`) and the
design review table (`doc/design_review.rst`).

## Targets and results

Revision B's figures come from `runs/power-2.rst` (the base, `make signoff-base RECORD=--record` at commit 9d12c40 in
the working build folder) and `runs/power-3.rst` (the ECO rounds to 115 MHz at the same commit), which the release
run `runs/release-4.rst` repeated exactly on a clean checkout of release 2.0, commit 5283fc7 (SIGNOFF PASS and the
release bars at both levels, equal DEFs). Commits after 5283fc7 change only run records, documents and the README.
Revision A's column is release 1.2 (commit 981815b, runs
signoff-5, eco-2, fix1-1, fix1-2 and power-1), for comparison; earlier releases' figures are in their release
records. `alrescha` is one flat level, so its own timing is the flat timing. SRAM figures rest on the kit's Liberty
views of the macro.

| Target | Specification | Revision B base, 110 MHz | Revision B, 115 MHz | Revision A (release 1.2), base / 115 MHz |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS and the own checks | PASS | PASS | PASS / PASS |
| Power on the video window (`signoff`, typical corner) | at most 40.0 mW at 110 MHz, 41.63 mW at 115 MHz | 34.60 mW | 36.10 mW | 47.51 / 49.56 mW |
| of it: clock network, flip-flops, logic, macros | | 6.84, 13.54, 8.36, 5.86 mW | 7.14, 14.13, 8.73, 6.10 mW | 16.30, 16.75, 8.60, 5.85 mW (base) |
| Setup, slow corner (1.08 V, 125 C, 5% OCV, 3% uncertainty) | met at 110 MHz, and at 115 MHz after the ECO | +0.236 ns | +0.118 ns | +0.279 / +0.115 ns |
| Setup, fast corner | met | +3.534 ns | +3.346 ns | +3.228 / +3.043 ns |
| Hold, fast and slow corners (functional) | met, 50 ps uncertainty | +0.085, +0.239 ns | +0.085, +0.239 ns | +0.058, +0.302 ns |
| Scan shift, 25 MHz, setup and hold | met | +6.094, +0.035 ns | +6.094, +0.034 ns | +5.659, +0.058 ns |
| Placed standard cells (`placed_cells`, without fill and decap) | about 30,000 logic cells | 38,983 | 38,989 | 40,368 / 40,376 |
| Clock gates | | 22 | 22 | 2 / 2 |
| Decap | the heaviest video edge with every gate open, at least 1.061 nF | 1.082 nF (32,199 cells), 1.066 nF needed | the same cells | 1.061 nF |
| Spare cells | near 1% | 400 in 40 clusters, with 120 tie cells | the same | 16 used in metal revision 1 |
| Utilization, routed, cells and macros over the core | 53% at floorplan (revision A's outline kept) | 52.4% at floorplan, 57.5% routed | 57.5% routed | 52.9%, 58.5% |
| Static IR drop, 459 feed points of the assumed die straps | 3% per rail | 0.063% (0.76 mV) | 0.066% (0.79 mV) | 0.075% / 0.079% |
| ECO cells touched | at most 4% of the base's functional standard cells | | 67 of the base's (0.17%): 4 added, 36 resized, 27 moved | 43 (0.11%) |
| `clk_pix` insertion, slow and fast (`make check-clock`) | 2.7 ns | 2.492, 1.065 ns | the same tree | 2.155, 0.940 ns |
| `clk_pix` skew, slow and fast | 0.6 ns | 0.499, 0.232 ns | 0.501, 0.233 ns | 0.498, 0.238 ns |
| DRC, LVS | no marker | clean | clean | clean; extra rules clean |
| Outline | 1.6 to 1; die 2,580,000 to 2,640,000 um2 | 2044.32 x 1277.64 um (1.600) | the same | the same |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same RTL | the same |
| Verification | bench, 90% coverage, mutants | 12 runs pass on RTL and both netlists; lines 99.2%, branches 98.0%; mutants 100% and 90% by the bench alone; extra bench of 4 runs | the same RTL | lines 99.2%, branches 98.1%; mutants 96.7% and 95.0% |

The RTL of revision B was frozen at commit aa49185 (the gates); later commits change the flow, checks, documents and
records, not `rtl/`.

### Power of revision B

The clock tree of revision A was almost all sg13g2_buf_16, leaves included, with 152 dummy loads, and only two gates
stopped any of it (run power-1). Revision B names the buffer sizes (buf_4 at the leaves, buf_16 on the trunk, buf_8
elsewhere), drops the dummy loads, makes slow branch buffers buf_16 and trims the padding of the tree builder
(`flow/scripts/clock_balance.tcl`); the 22 gates (the specification, section Clocks, resets and test) stop the
line store's capture and write words, the calibration words, the mismatch accumulators, the host access, staging,
shadow and count registers and the `clk_reg` configuration. On the same workload window the clock network fell from
16.30 to 6.84 mW and the flip-flops from 16.75 to 13.54 mW, the whole block from 47.51 to 34.60 mW (-27%).

### Timing ECO rounds of revision B

Each round starts from the previous one; counts are against revision B's base. "Start" is the round's own timing
(round 1 on `signoff`'s parasitics of the base, rounds 2 and 3 on their own extraction); only the last round is
signed off by `signoff` (`runs/power-3.rst`).

| Round | Change | Setup WNS at start | After the round (estimate) | Added, resized, moved in the round |
|---|---|---|---|---|
| 1 | sizing on sign-off's parasitics | -0.147 ns | +0.069 ns | 0, 33, 24 |
| 2 | sizing on round 1 extracted | +0.045 ns | +0.063 ns | 0, 4, 4 |
| 3 | a buffer at each driver with an edge over 0.35 ns near failing paths, then sizing | +0.059 ns | +0.118 ns (`signoff` +0.118 ns) | 4, 0, 0 |

The mismatch loop's accumulators stay gated: at 115 MHz the loop keeps +0.620 ns.

## Releases
## Releases

Each release is named by its commit. To rebuild a release, check out its commit into a clean folder with `build/`
empty or missing, and run `make signoff`, then the release bars at each of its levels. For releases 1.0 (085951a),
1.1 (4e7a19b) and 2.0:

```
make signoff
signoff run signoff/alrescha.toml --release --out build/signoff/release_base
signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_eco115
```

Release 1.2 is rebuilt the same way from its commit (`git checkout 981815b`). There `make signoff` builds and signs
off all four levels, the two of release 1.1 and their metal revisions, and the release bars add:

```
signoff run signoff/alrescha_fix1.toml --release --out build/signoff/release_fix1
signoff run signoff/alrescha_eco115_fix1.toml --release --out build/signoff/release_eco115_fix1
```

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 085951a | base at 110 MHz, ECO round 1 to 115 MHz | `runs/release-1.rst` |
| 1.1 | 4e7a19b | decap, spare cells, three ECO rounds to 115 MHz | `runs/release-2.rst` |
| 1.2 | 981815b | metal revision 1 of both (SPD clip flag, ID 0x41480101), release 1.1 layouts unchanged | `runs/release-3.rst` |
| 2.0 | 5283fc7 | revision B: 22 clock gates and a tree built for power, metal revision 1 in the RTL (ID 0x41480002), both speed grades | `runs/release-4.rst` |


`make signoff` leaves the views of both revisions in `build/views/base` and `build/views/eco115`, the spare list
among them. The routed base database that `make` builds is the start of the ECO rounds; the flow repeats exactly at
its fixed 8 threads, and a change to the base layout restarts every later stage.

## Required tools

- `signoff` (1.6d or later), the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA
  (`sta`), KLayout with `strmcmp`, and the IHP SG13G2 PDK (`$PDK_ROOT`).
- ngspice with the kit's PSP model, only for `make decap-capacitance`, which estimates the decap cells' capacitance
  that the flow's settings take.

## Test command

```
make ci
```

`make ci` (also run by `.ci/run`) runs `signoff run signoff/alrescha.toml --only lock,design,bench,coverage,mutants`
(the locked bench and the extra bench), the clock-gate check on every gate, the register activity measurement, the
full-size frame without an end of frame, the bad-input tests of the table write and of the extra bench, synthesis
and the flow through placement, the constraint check of the placed design, `signoff run --early` on the placed
database at both levels, the floorplan and scan checks (spare cells included), the macro fan-in reset check and the
four-state reset check, each project check together with a test that shows it failing on a bad input. The decap and
heavy-edge checks need a routed database and run in `make signoff`, not in CI. It ends with a line
`N passed, M failed`; the figure for this commit is in `runs/release-4.rst`.

## Make targets

| Target | What it builds or checks |
|---|---|
| `synth` | ORFS synthesis of the RTL and the cell count without buffers and ties |
| `floorplan`, `scan`, `pdn`, `place` | the project's own OpenROAD stages, each writing a database under `build/flow/` |
| `cts`, `route`, `gds`, `views` | clock tree, routing, layout stream and the base revision's views (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC by mode) |
| `eco`, `eco-views`, `eco-changes` | the three ECO rounds on the base's routed database (`eco/round1.tcl` to `eco/round3.tcl`), the 115 MHz revision's views, and the cells that the rounds changed |
| `time-115` | the base timed at 115 MHz on sign-off's parasitics, with failing endpoints by class |
| `feed-points` | the IR-drop feed points of the assumed die straps, into `signoff/alrescha_feed.toml` |
| `check-floorplan`, `check-constraints`, `check-clock`, `check-scan`, `check-clock-gate`, `check-frozen-cells` | the project's own checks of the targets that `signoff` does not measure; `check-floorplan` holds the spare cells to their plan, and with `ROUTED_DB` set the decap too |
| `decap-capacitance` | the capacitance of the kit's decap cells by AC analysis in ngspice |
| `bench-extra` | the sign-off bench's full-size frame without an end of frame |
| `register-activity` | each register's load fraction and each clock gate's enabled fraction on the workload's video window |
| `signoff` | both revisions from a clean checkout to GDS and views, then `signoff run` in full and the project's own checks at every level |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
`signoff/alrescha_extra_drc.toml` and `signoff/alrescha_eco115_extra_drc.toml` run IHP's extra DRC rules on each
revision (about an hour), and
`signoff/alrescha_density.toml` the density rules, which fail on the unfilled block. `scripts/clock_tree_power.sh`
gives the clock tree and the registers by power from a routed database and its power run, and
`scripts/heavy_edge.sh` the decap that the heaviest video edge needs. `scripts/decap_reach.tcl`
gives the grid resistance from the decap to the flops (`runs/decap-reach-1.rst`), with a solver in plain Python 3.

## Closed and open

Figures here are from runs power-1 to power-3 at commit 9d12c40, repeated by release 2.0 (commit 5283fc7, run
release-4), unless a line names another run.

Closed:

- Revision B at 110 MHz (`alrescha`): SIGNOFF PASS with the power goal (34.60 mW against 40.0 mW on the video
  window) and every own check: clock tree, floorplan and decap, heavy-edge decap, scan shift through all eight chains
  and every gate, clock gates idle in blanking, macro reset, four-state reset (`runs/power-2.rst`).
- Revision B at 115 MHz (`alrescha_eco115`): SIGNOFF PASS with its power goal (36.10 mW against 41.63 mW) and every
  own check, three ECO rounds touching 67 cells (0.17%) (`runs/power-3.rst`).
- Release 2.0 (commit 5283fc7): one `make signoff` on a clean checkout, SIGNOFF PASS and the release bars at both
  levels, DEFs equal to the working runs (`runs/release-4.rst`).
- Metal revision 1 folded into `rtl/`, `model/` and `tb/`; the bench equals the locked bench; ID 0x41480002.
- Revision A measured on the video window at both levels before any change (`runs/power-1.rst`), with the tree by
  part and level and every register's load fraction from the bench's own activity (`make register-activity`).
- 20 new clock gates with enable = load condition OR synchronous reset (review row B3), each idle in blanking and
  its enabled fraction printed by `make check-clock-gate`; review rows B1 to B3 in `doc/design_review.rst`.
- The decap from the heaviest video edge with every gate open (review row B1): 1.066 nF needed, 1.082 nF inserted,
  never below revision A's 1.061 nF (`scripts/heavy_edge.sh`, in `make signoff`).
- An extra bench of four runs from the specification (idle outputs cycle by cycle, mid-frame and mid-line resets of
  both domains, every pixel register's reset value after a mid-frame reset), in coverage and mutants.
- `scripts/decap_reach.py` runs on the Python standard library; the figures of run decap-reach-1 are unchanged.
- Releases 1.0 to 1.2 rebuild from their commits (see Releases).

Open:

- `signoff`'s mutants 102 (`u_line_store.early_valid` reset value inverted) and 108 (`u_dcg_merge.stage_valid`
  reset value stuck at 1) survive; the bars are met. Both show only after a pixel reset shorter than the specified
  125 ns (a probe showed 102 at 20 ns and below), so no test within the specification catches them. The own
  clock-gate check catches the first kind on the RTL.
- 14 faults of the 66 that a probe put into the 22 gates (test enable inverted, enable stuck at 0 or 1) escape both
  benches: always-open faults of seven gates whose extra loads nothing reads (pipe, window, line-store capture, lane
  2, table command, calibration host word, copy crossing data). They change power only.
- The clock tree's estimate at the tree stage does not match the routed tree branch by branch; the flow's balancing
  judges on estimates, and the routed figures are those of `make check-clock`. A trim of the padding after routing
  was tried and dropped (it left the macro branch 0.4 ns early, run power-2).
- The electrical fix stage after the repair buffers nets that the repair's reroute led around the macros; the
  repair's reroute is not yet told to avoid them.
- By the heavy-edge method on its video window, revision A (releases 1.0 to 1.2) would need 1.349 nF of decap
  against the 1.061 nF it carries; those releases are not changed.
- The power figure leaves out glitch power (`signoff`'s activity has no cell delays). The clock network under the
  gates is judged on the bench's one workload; another workload opens them in other proportions.
- The IR drop rests on the assumed die straps (150 um per net). The die's own drop from its pads adds to it.
- The kit's density rules fail on the block: it has no Activ or metal fill, and TopMetal2 is left to the die, so
  fill is the die's (`runs/drc-extra-1.rst`, integration notes). IHP's extra DRC rules were not run on revision B.
- The decap's capacitance is an estimate from the transistor netlist at the typical corner, without layout
  parasitics; the decap reach (run decap-reach-1) was not repeated on revision B.
- The macro's fast Liberty view is at -55 C, the kit's nearest to the cells' -40 C corner.
- Scan capture is not tested in simulation. The scan shift check gives every flop output 1 ns of delay in Icarus,
  so it shows connectivity, not shift timing, which static timing covers.
- The bench models one changed table word per frame and writes only words in the transition zone.
- The clock check takes late-derated arrivals for both ends of the skew, which is conservative, and counts the
  spare flops among the sinks.
- Only the last ECO round is signed off by `signoff`; rounds 1 and 2 are judged by the next round's extraction.
- The locked bench's open-items list (`tb/pending`, one row `*`) is the project's one list, since `signoff` refuses
  a second list (`signoff/pending`); so a power goal that was missed would be listed in the README and run record
  only.
