# Alrescha-HDR

Alrescha-HDR is the split-pixel HDR combiner of a 1920 x 1280 automotive image sensor's logic die. It merges the
two conversion gains of the large photodiode, fills the photodiode plane that each row pair lacks along the best of
N_DIR directions, corrects the small photodiode by per-column calibration tables and a per-channel gain loop, and
blends both into a 20-bit linear stream at one pixel per cycle. It is one flat block, `alrescha`, on IHP SG13G2, with
about 30,000 standard cells and six RM_IHPSG13_1P_512x64_c2_bm_bist macros: four line stores and two calibration
tables.

![Routed layout](runs/routed.png)

Two revisions are delivered from the same RTL, pins, outline and clock tree: the base revision at 110 MHz, and the
115 MHz revision, reached by a timing ECO on the base's routed database that resizes 25 standard cells. The user
documentation is in `doc/`: the specification (`doc/specification.rst`), the interface at the ports and registers
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`) and the design review table
(`doc/design_review.rst`).

## Targets and results

Figures come from `runs/signoff-4.rst`: one `make signoff` on a clean clone of commit b679c92, which built the base
revision from the RTL, signed it off, applied the ECO and signed off the 115 MHz revision, unless the last column
names another run. `alrescha` is one flat level, so its own timing is the flat timing. SRAM figures rest on the
kit's Liberty views of the macro.

| Target | Specification | Base revision | 115 MHz revision | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF PASS (29 checks), every own check passes | SIGNOFF PASS (30 checks), every own check passes | signoff-4 |
| Pixel clock | 110 MHz base, 115 MHz after the ECO; 1.08 V 125 C, 5% OCV, 3% uncertainty | +0.273 ns setup at 9.0909 ns | +0.031 ns setup at 8.6957 ns | signoff-4, eco-1 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.072 ns (fast), +0.299 ns (slow) | +0.072 ns (fast), +0.298 ns (slow) | signoff-4 |
| Register clock | 24 MHz | met, in the slack above | met | signoff-4 |
| Scan shift | 25 MHz | +5.657 ns setup, +0.072 ns hold | the same | signoff-4 |
| ECO size | at most 4% of the base's standard cells touched | | 40 of 39,775 (0.10%): 25 resized, 15 of them moved | eco-1 |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles on every line | the same RTL | bench run `workload` |
| Size | about 30,000 cells, N_DIR nearest it | 29,900 cells at N_DIR = 3 | the same | synthesis-1, signoff-4 |
| Macros | six 512x64 | six RM_IHPSG13_1P_512x64_c2_bm_bist | the same | |
| Outline | 1.6 to 1 at 53% starting utilization; die 2,580,000 to 2,640,000 um2, aspect 1.58 to 1.62 | die 2044.32 x 1277.64 um (2,611,905 um2, 1.600), core 2007.84 x 1254.96 um | the same | signoff-4 |
| Utilization | 53% at floorplan | 52.9% at floorplan, 58.1% routed | 58.2% routed | placement-2, signoff-4 |
| `clk_pix` insertion delay | 2.7 ns | 2.132 ns (slow), 0.949 ns (fast) | the same | `make check-clock` in signoff-4 |
| `clk_pix` skew | 0.6 ns | 0.438 ns (slow), 0.224 ns (fast) | 0.439 ns, 0.225 ns | `make check-clock` in signoff-4 |
| Clock gating | window and arithmetic clocks idle in blanking | no gated edge in 26 blanking windows after the drain | the same RTL | bench-2 |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | signals on Metal2 to Metal5; grid on Metal1, Metal5 and TopMetal1 | the same | signoff-4 |
| Static IR drop | 3% per rail | 0.053% (0.64 mV) at 459 feed points of the assumed die straps | 0.055% (0.66 mV) | signoff-4 |
| Power | | 31.30 mW on the workload at 110 MHz | 32.31 mW at 115 MHz | signoff-4 |
| DRC, LVS | no marker | clean (main and extra rules), LVS clean | clean (main and extra rules), LVS clean | signoff-4, drc-extra-1 |
| Verification | bench, 90% coverage, mutants | 12 runs pass on RTL and both netlists; lines 99.2%, branches 98.1%; mutants 96.7% and 95.0% | the same | signoff-4 |

### Timing ECO rounds

Each round starts from the frozen base database and is counted against the base's 39,775 placed standard cells.
Setup is the slow corner at 8.6957 ns, from `signoff` at the ECO level (`signoff/alrescha_eco115.toml`).

| Round | Change | Setup WNS | Setup TNS | Failing endpoints | Hold WNS (fast) | Added, resized, moved | Touched in all |
|---|---|---|---|---|---|---|---|
| base | | -0.110 ns | -0.465 ns | 8 | +0.072 ns | | |
| eco-1 | stronger drivers on the calibration read and direction paths | +0.031 ns | 0 | 0 | +0.072 ns | 0, 25, 15 | 40 (0.10%) |

## Frozen base

The base revision's routed database, built by `make` from commit b679c92 (run signoff-4), is the frozen start of the
timing ECO. Later commits change no input of a flow stage, and the flow repeats exactly at its fixed thread count:
the DEF of sign-off 4 equals that of sign-off 3 line for line. A change to the base layout needs a reason from a
report, a review or a failing test, and restarts the ECO rounds. The RTL is frozen at commit 2f22572, and no RTL
change has been made since.

## Release 1.0

Release 1.0 is commit 085951a (tag `release-1.0`). On a clean checkout of it, one `make signoff` gave SIGNOFF PASS
at both levels with every own check passing, and `signoff run --release` passed at both levels
(`runs/release-1.rst`). Later commits change only records and documents. To rebuild it from a clean checkout of that
commit, with `build/` empty or missing:

```
make signoff
signoff run signoff/alrescha.toml --release --out build/signoff/release_base
signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_eco115
```

`make signoff` took 64 minutes at 8 threads. The views of both revisions are left in `build/views/base` and
`build/views/eco115`.

## Required tools

- `signoff` (1.6d or later), the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA
  (`sta`), KLayout with `strmcmp`, and the IHP SG13G2 PDK (`$PDK_ROOT`).

## Test command

```
make ci
```

`make ci` (also run by `.ci/run`) runs `signoff run signoff/alrescha.toml --only lock,design,bench,coverage,mutants`,
the clock-gate check, the full-size frame without an end of frame, the table-write check's bad-input test, synthesis
and the flow through placement, the constraint check of the placed design, `signoff run --early` on the placed
database at both levels, the floorplan and scan checks, the macro fan-in reset check and the four-state reset check,
each project check together with a test that shows it failing on a bad input. It ends with a line
`N passed, M failed`. On a clean clone of commit 632541a it gave 19 passed, 0 failed in 9 minutes.

## Make targets

| Target | What it builds or checks |
|---|---|
| `synth` | ORFS synthesis of the RTL and the cell count without buffers and ties |
| `floorplan`, `scan`, `pdn`, `place` | the project's own OpenROAD stages, each writing a database under `build/flow/` |
| `cts`, `route`, `gds`, `views` | clock tree, routing, layout stream and the base revision's views (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC by mode) |
| `eco`, `eco-views`, `eco-changes` | the ECO rounds on the base's routed database, the 115 MHz revision's views, and the cells that the rounds changed |
| `time-115` | the base timed at 115 MHz on sign-off's parasitics, with failing endpoints by class |
| `feed-points` | the IR-drop feed points of the assumed die straps, into `signoff/alrescha_feed.toml` |
| `check-floorplan`, `check-constraints`, `check-clock`, `check-scan`, `check-clock-gate`, `check-frozen-cells` | the project's own checks of the targets that `signoff` does not measure |
| `bench-extra` | the sign-off bench's full-size frame without an end of frame |
| `signoff` | both revisions from a clean checkout to GDS and views, then `signoff run` in full and the project's own checks at both levels |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
`signoff/alrescha_extra_drc.toml` and `signoff/alrescha_eco115_extra_drc.toml` run IHP's extra DRC rules on each
revision (about an hour), and
`signoff/alrescha_density.toml` the density rules, which fail on the unfilled block.

## Closed and open

Closed:

- Specification, interface, integration notes and review table (`doc/`), the reference model and the self-checking
  testbench. The bench, coverage and mutants checks of `signoff` pass and run in CI.
- The base revision at 110 MHz and the 115 MHz revision, each signed off with SIGNOFF PASS and every own check
  (`runs/signoff-4.rst`, `runs/eco-1.rst`), with hand-off views of both.
- The base timed at 115 MHz before the ECO: 8 failing endpoints in two classes, none through the line-store
  channel's wires (`runs/timing-115.rst`). The placement was kept for that reason, and the specification now states
  the placement, clock route and grid as built.
- The clock gates idle in blanking, checked by an own testbench that fails on either gate held open and on the valid
  flag that mutant 104 breaks (`runs/bench-2.rst`). The full-size frame without an end of frame runs in CI, and the
  bench checks a table write to a word in use against the interface's rule.
- IR drop from the die's assumed TopMetal2 straps (Alrescha-HDR Specification, section IR drop), and IHP's extra
  DRC rules on both revisions, clean (`runs/drc-extra-1.rst`).

Open:

- The 115 MHz revision has 31 ps of setup margin at the slow corner. Its worst path runs from a calibration macro's
  6.85 ns clock-to-output to the host read register, which sizing alone cannot speed up much further.
- `signoff`'s mutants 15 (a clock gate held open) and 104 (a valid flag reset to 1) still survive in its own
  mutants check, whose bars are met with them. The own clock-gate check catches both on the RTL only.
- The IR drop rests on the assumed die straps (150 um per net). The die's own drop from its pads adds to it.
- The kit's density rules fail on the base layout: the block has no Activ or metal fill, and TopMetal2 is left to the
  die, so fill is the die's (`runs/drc-extra-1.rst`, integration notes).
- The macro's fast Liberty view is at -55 C, the kit's nearest to the cells' -40 C corner.
- Scan capture is not tested in simulation. The scan shift check gives every flop output 1 ns of delay in Icarus,
  so it shows connectivity, not shift timing, which static timing covers.
- The bench models one changed table word per frame and writes only words in the transition zone.
- The clock check takes late-derated arrivals for both ends of the skew, which is conservative.
