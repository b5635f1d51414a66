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
standard cells. Both carry decap and 400 spare cells for metal-only fixes. This line builds revision B (release 2.0,
in work), which keeps every function of release 1.2 and aims at lower power on sustained video. Its RTL holds the
sticky flag PIX_FLAGS.SPD_CLIP, which tells the host when the blend clipped a pixel's scaled SPD sample to full scale
(so that it can shorten the SPD exposure), and its ID reads 0x41480002. Release 1.2 made that flag in metal only, as
metal revision 1 (ID 0x41480101), from 16 spare cells on the release 1.1 routed databases. The user documentation is
in `doc/`: the specification (`doc/specification.rst`), the interface at the ports and registers
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`) and the design review table
(`doc/design_review.rst`).

## Targets and results

The figures below are those of releases 1.0 to 1.2, rebuilt from their commits (see Releases). Revision B's
figures take their place once its sign-off has run.

Release 1.1 figures come from `runs/signoff-5.rst` (the base revision, `make signoff` in the working build folder
with the flow of the release 1.1 commit) and `runs/eco-2.rst` (the ECO rounds at the same commit), which the release
run `runs/release-2.rst` repeated exactly on a clean checkout of commit 4e7a19b (equal DEFs). Release 1.0 figures are those of `runs/signoff-4.rst` and
`runs/eco-1.rst`. `alrescha` is one flat level, so its own timing is the flat timing. SRAM figures rest on the kit's
Liberty views of the macro.

| Target | Specification | Release 1.0 base | Release 1.0, 115 MHz | Release 1.1 base | Release 1.1, 115 MHz | Release 1.2 base, metal 1 | Release 1.2, 115 MHz, metal 1 |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS and the own checks | PASS | PASS | PASS | PASS | PASS | PASS |
| Setup, slow corner (1.08 V, 125 C, 5% OCV, 3% uncertainty) | met at 110 MHz, and at 115 MHz after the ECO | +0.273 ns | +0.031 ns | +0.251 ns | +0.105 ns | +0.279 ns | +0.115 ns |
| Setup, fast corner | met | +3.409 ns | +3.224 ns | +3.229 ns | +3.044 ns | +3.228 ns | +3.043 ns |
| Hold, fast and slow corners | met, 50 ps uncertainty | +0.072, +0.299 ns | +0.072, +0.298 ns | +0.058, +0.302 ns | +0.058, +0.302 ns | +0.058, +0.302 ns | +0.058, +0.302 ns |
| Scan shift, 25 MHz | met | +5.657 ns setup | the same | +5.658 ns setup, +0.058 ns hold | the same | +5.659 ns, +0.058 ns | the same |
| Placed standard cells (`signoff`'s `placed_cells`, without fill and decap) | about 30,000 logic cells | 39,775 | 39,775 | 40,368 | 40,376 | 40,368 | 40,376 |
| Decap | the specification's 1.034 nF | none | none | 31,711 cells, 1.061 nF, 0.383 mm2 | the same cells | the same cells | the same cells |
| Spare cells | near 1% | none | none | 400 in 40 clusters, with 120 tie cells | the same | 16 used, 384 free | 16 used, 384 free |
| Metal change: pins moved, nets changed and freed, layers changed | metal only, Metal1 to Metal5 | | | | | 3 pins; 41 nets changed, 5 freed (46 rerouted); Metal1 to Metal5 and Via1 to Via4 | the same |
| Utilization, routed, cells and macros over the core | 53% at floorplan | 58.1% | 58.2% | 58.5% (73.7% with decap) | 58.5% | 58.5% | 58.5% |
| Power on the workload | | 31.30 mW | 32.31 mW | 32.65 mW | 33.72 mW | 32.64 mW | 33.72 mW |
| Static IR drop, 459 feed points of the assumed die straps | 3% per rail | 0.053% | 0.055% | 0.075% (0.91 mV) | 0.079% (0.94 mV) | 0.075% | 0.079% |
| ECO cells touched | at most 4% of the base's functional standard cells | | 40 of 39,775 (0.10%) | | 43 of 39,848 (0.11%): 8 added, 22 resized, 13 moved | 0 | 0 |
| `clk_pix` insertion, slow and fast (`make check-clock`) | 2.7 ns | 2.132, 0.949 ns | the same | 2.155, 0.940 ns | the same | the same | the same |
| `clk_pix` skew, slow and fast | 0.6 ns | 0.438, 0.224 ns | 0.439, 0.225 ns | 0.498, 0.238 ns | 0.498, 0.239 ns | 0.498, 0.238 ns | 0.498, 0.239 ns |
| DRC, LVS | no marker | clean; extra rules clean | clean; extra rules clean | clean; extra rules clean | clean; extra rules clean | clean; extra rules clean | clean; extra rules clean |
| Outline | 1.6 to 1 at 53%; die 2,580,000 to 2,640,000 um2 | 2044.32 x 1277.64 um (1.600) | the same | the same | the same | the same | the same |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same RTL | the same RTL | the same RTL | 1000 per 1000 | the same RTL |
| Verification | bench, 90% coverage, mutants | 12 runs pass on RTL and both netlists; lines 99.2%, branches 98.1%; mutants 96.7% and 95.0% | | the same | | 12 runs on the patched RTL and both netlists; lines 99.2%, branches 98.1%; mutants 96.7% and 95.0% | the same |

Release 1.2 figures come from `runs/fix1-1.rst` and `runs/fix1-2.rst` (`eco/fix1/metal.tcl`, `signoff` in full and
the own checks in the working build folder at commit 981815b, on the release 1.1 layouts), which the release run
`runs/release-3.rst` repeated exactly on a clean checkout of 981815b: SIGNOFF PASS and the release bars at all four
levels, DEFs of the release 1.1 levels equal to release 1.1's and of the metal levels equal to the working runs.
Up to commit af0a0f1, the commits after 981815b change only run records, documents and the README.

The earliest `clk_pix` sink of release 1.1 is a spare flop, so the skew figure counts the spares' short branches.
IHP's extra DRC rules on release 1.1 are in `runs/drc-extra-2.rst`.

### Timing ECO rounds of release 1.1

Each round starts from the previous one; counts are against the base of release 1.1. Setup is the slow corner at
8.6957 ns from `signoff` at the ECO level after the round.

| Round | Change | Setup WNS after | Failing endpoints | Added, resized, moved in the round | Touched in all |
|---|---|---|---|---|---|
| base | | -0.132 ns (timing-115-2) | 7 | | |
| 1 | sizing on sign-off's parasitics | -0.019 ns | 1 | 0, 18, 11 | 29 (0.07%) |
| 2 | sizing on round 1 extracted | -0.010 ns | 1 | 0, 3, 1 | 33 |
| 3 | a buffer at each driver with an edge over 0.35 ns near failing paths, then sizing | +0.105 ns | 0 | 8, 1, 1 | 43 (0.11%) |

The calibration table's host read is no longer the worst path of the 115 MHz revision after round 3. A trial that
placed it by the macro pins cost 0.85 ns at 110 MHz and was not kept (`runs/route-6.rst`); what limits that path is
in `runs/timing-115-2.rst`.

### Metal change 1 of release 1.2

Release 1.2 made the flag and the new ID as patches of the released RTL, model and bench, and mapped them onto 16
spare cells of each routed revision of release 1.1: 7 NAND, 3 NOR, 3 inverters, 2 multiplexers (one links the flag
into scan chain 5) and the spare flop of cluster spare_c03 on `clk_pix`. It moved three pins of existing flops,
routed the 41 changed nets with every other net held and freed 5 neighbours, none a clock net. No cell was added,
removed, resized or moved, and only Metal1 to Metal5 and Via1 to Via4 changed. The patches, the metal scripts and
the levels `alrescha_fix1` (110 MHz) and `alrescha_eco115_fix1` (115 MHz) are in commit 981815b. On this line the
change is ordinary source in `rtl/`, `model/` and `tb/`, and the 400 spare cells stay free.

## Releases

Each release is named by its commit. To rebuild a release, check out its commit into a clean folder with `build/`
empty or missing, and run `make signoff`, then the release bars at each of its levels. For releases 1.0 (085951a)
and 1.1 (4e7a19b):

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

Release 2.0 (revision B) is in work on this line and has no commit of record yet.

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

`make ci` (also run by `.ci/run`) runs `signoff run signoff/alrescha.toml --only lock,design,bench,coverage,mutants`,
the clock-gate check, the full-size frame without an end of frame, the table-write check's bad-input test, synthesis
and the flow through placement, the constraint check of the placed design, `signoff run --early` on the placed
database at both levels, the floorplan and scan checks (spare cells included), the macro fan-in reset check and the
four-state reset check, each project check together with a test that shows it failing on a bad input. The decap check
needs a routed database and runs in `make signoff`, not in CI. It ends with a line `N passed, M failed`. At commit
981815b, whose CI also ran the metal revision's steps, a clean clone with an empty HOME gave 23 passed, 0 failed in
12 min 40 s, run beside the release build.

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
| `signoff` | both revisions from a clean checkout to GDS and views, then `signoff run` in full and the project's own checks at every level |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
`signoff/alrescha_extra_drc.toml` and `signoff/alrescha_eco115_extra_drc.toml` run IHP's extra DRC rules on each
revision (about an hour), and
`signoff/alrescha_density.toml` the density rules, which fail on the unfilled block. `scripts/decap_reach.tcl`
gives the grid resistance from the decap to the flops (`runs/decap-reach-1.rst`), with a solver in plain Python 3.

## Closed and open

Closed:

- Specification, interface, integration notes and review table (`doc/`), the reference model and the self-checking
  testbench. The bench, coverage and mutants checks of `signoff` pass and run in CI.
- Release 1.1: the base revision at 110 MHz and the 115 MHz revision, each with SIGNOFF PASS and every own check
  (`runs/signoff-5.rst`, `runs/eco-2.rst`, `runs/release-2.rst`), with hand-off views of both.
- Decap: 1.061 nF against the 1.034 nF that the specification derives (section Decoupling capacitance), spread by
  current, held by the decap check with a bad input; DRC clean, rule M1.b included.
- Spare cells: 400 in 40 clusters by the plan of the specification (section Spare cells), held by
  `check-floorplan` with bad inputs, outside the scan chains by name, listed in the views; equivalence and structure
  pass with them and without an entry.
- The 115 MHz revision's setup margin: +0.105 ns at the slow corner after three ECO rounds that touch 0.11% of the
  base's functional standard cells (`runs/eco-2.rst`).
- The constraint check now also fails on a cell whose supply pin is on no supply net, which the grid check missed
  (seen on spare cells that global connection skips once they are dont_touch).
- IR drop from the die's assumed TopMetal2 straps (Alrescha-HDR Specification, section IR drop), and IHP's extra
  DRC rules on both revisions of release 1.1, clean, outside the release bars (`runs/drc-extra-2.rst`).
- Metal change 1 of release 1.2 (commit 981815b) on both revisions (`runs/fix1-1.rst`, `runs/fix1-2.rst`): SIGNOFF
  PASS at `alrescha_fix1` and `alrescha_eco115_fix1` with every own check, 16 spares used, 3 pins moved, 46 nets
  rerouted, every other net, cell, fill, decap and supply wire equal to release 1.1; bench tests of the flag and the
  ID on the patched RTL, written from the specification, in CI. Review rows M1 to M5 and N1 to N16
  (`doc/design_review.rst`). IHP's extra DRC rules are clean on both metal revisions (`runs/drc-extra-3.rst`).
- The decap reach: 0.744 ohm from the channel's decap to the main band's flops, 0.28 ns against the 1.11 ns window
  (`runs/decap-reach-1.rst`).
- The calibration read placement script, never run by the released flow, is removed (commit 4e7a19b holds it), and
  scripts open with a title only.

Open:

- The calibration table's host read path stays where global placement puts it. Placing it by the macro pins cost
  0.85 ns at 110 MHz (`runs/route-6.rst`); the path's limits are in `runs/timing-115-2.rst`. It passes at 115 MHz
  after the ECO with the block's margin.
- Release 1.2's metal change 1 routes every existing net that gains a load whole again (about 20 released nets;
  `pix_arst_n` grew from 799 to 1025 um), since the router cannot add a branch to a kept wire; timing is met at every
  corner. The neighbours freed are those the router names, not a proven minimum. The tie cell spare_c03_tiehi_0 is
  left without a load. The decap reach leaves out the decap cells' series resistance and the grid's inductance.
- `signoff`'s mutants 15 (a clock gate held open) and 104 (a valid flag reset to 1) still survive in its own
  mutants check, whose bars are met with them. The own clock-gate check catches both on the RTL only.
- The IR drop rests on the assumed die straps (150 um per net). The die's own drop from its pads adds to it.
- The kit's density rules fail on the block: it has no Activ or metal fill, and TopMetal2 is left to the die, so
  fill is the die's (`runs/drc-extra-1.rst`, integration notes). Not rerun on release 1.1.
- The decap's capacitance is an estimate from the transistor netlist at the typical corner, without layout
  parasitics; the derivation leaves out the intrinsic decoupling of the logic and the macros.
- The macro's fast Liberty view is at -55 C, the kit's nearest to the cells' -40 C corner.
- Scan capture is not tested in simulation. The scan shift check gives every flop output 1 ns of delay in Icarus,
  so it shows connectivity, not shift timing, which static timing covers.
- The bench models one changed table word per frame and writes only words in the transition zone.
- The clock check takes late-derated arrivals for both ends of the skew, which is conservative, and counts the
  spare flops among the sinks.
