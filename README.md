# Alrescha-HDR

Alrescha-HDR is the split-pixel HDR combiner of a 1920 x 1280 automotive image sensor's logic die. It merges the
two conversion gains of the large photodiode, fills the photodiode plane that each row pair lacks along the best of
N_DIR directions, corrects the small photodiode by per-column calibration tables and a per-channel gain loop, and
blends both into a 20-bit linear stream at one pixel per cycle. It is one flat block, `alrescha`, on IHP SG13G2, with
about 30,000 standard cells and six RM_IHPSG13_1P_512x64_c2_bm_bist macros: four line stores and two calibration
tables.

![Routed layout](runs/routed.png)

The user documentation is in `doc/`: the specification (`doc/specification.rst`), the interface at the ports and
registers (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Targets and results

Figures come from `runs/signoff-3.rst`: the layout built by `make signoff` from commit 3252ca3 and signed off
again at commit f66bf4e, which changed only records, unless the last column names another run. The 110 MHz base
revision is signed off there. `alrescha` is one
flat level, so its own timing is the flat timing. SRAM figures rest on the kit's Liberty views of the macro.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF PASS (30 checks), and every own check passes | signoff-3 |
| Pixel clock, base revision | 110 MHz, setup at 1.08 V 125 C with 5% OCV and 3% uncertainty | +0.273 ns of setup slack | signoff-3 |
| Hold | at the slow and fast corners, 50 ps uncertainty | +0.072 ns (fast), +0.299 ns (slow) | signoff-3 |
| Register clock | 24 MHz | met, in the slack above | signoff-3 |
| Scan shift | 25 MHz | +5.657 ns setup, +0.072 ns hold | signoff-3 |
| Pixel clock after ECO | 115 MHz, at most 4% of cells touched | not started | |
| Setup margin left for the ECO | about 0.4 ns | 0.273 ns at sign-off; the mismatch loop has +0.380 ns at the 115 MHz period after placement | signoff-3, placement-2 |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles on every line | bench run `workload` |
| Size | about 30,000 cells, N_DIR nearest it | 29,900 cells at N_DIR = 3 | synthesis-1, signoff-3 |
| Macros | six 512x64 | six RM_IHPSG13_1P_512x64_c2_bm_bist | |
| Outline | 1.6 to 1, long side east-west | core 2007.84 x 1254.96 um (1.600) | placement-2 |
| Utilization at floorplan | 53% | 52.9% (58.1% after routing) | placement-2, signoff-3 |
| `clk_pix` insertion delay | 2.7 ns | 2.132 ns (slow), 0.949 ns (fast) | `make check-clock` in signoff-3 |
| `clk_pix` skew | 0.6 ns | 0.438 ns (slow), 0.224 ns (fast) | `make check-clock` in signoff-3 |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | signals on Metal2 to Metal5; grid on Metal1, Metal5 and TopMetal1 | signoff-3 |
| Static IR drop | 3% per rail | 0.050% (0.6 mV), fed over the block's TopMetal1 pins | signoff-3 |
| Power | | 31.30 mW on the workload at 110 MHz, 12.07 mW of it in the clocks | signoff-3 |
| DRC, LVS | no marker | DRC clean (main rules; IHP's extra rules are left to the release run), LVS clean | signoff-3 |
| Verification | bench, 90% coverage, mutants | 12 runs pass on RTL and both netlists; lines 99.2%, branches 98.1%; mutants 96.7% and 95.0% | signoff-3 |

## Required tools

- `signoff` (1.6d or later), the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA
  (`sta`), KLayout, and the IHP SG13G2 PDK (`$PDK_ROOT`).

## Test command

```
make ci
```

`make ci` (also run by `.ci/run`) runs `signoff run signoff/alrescha.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement, the constraint check of the placed design (a constraint that matches
nothing, an unconstrained endpoint, an illegal placement or an unconnected supply fails it), `signoff run --early`
on the placed database, the floorplan and scan check, the macro fan-in reset check and the four-state reset check,
each project check together with a test that shows it failing on a bad input. It ends with a line
`N passed, M failed`.

## Make targets

| Target | What it builds or checks |
|---|---|
| `synth` | ORFS synthesis of the RTL and the cell count without buffers and ties |
| `floorplan`, `scan`, `pdn`, `place` | the project's own OpenROAD stages, each writing a database under `build/flow/` |
| `cts`, `route`, `gds`, `views` | clock tree, routing, layout stream and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `check-floorplan`, `check-constraints`, `check-clock`, `check-scan` | the project's own checks of the targets that `signoff` does not measure |
| `signoff` | every stage from a clean checkout to GDS, then `signoff run` in full and the project's own checks |

A stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

## Closed and open

The RTL is frozen at commit 2f22572. After it, an RTL change needs a reason from a report, a review or a failing
test, written in its commit message and in `runs/`. None has been made.

Closed:

- Specification, interface and review table (`doc/`), the reference model and the self-checking testbench. The
  bench, coverage and mutants checks of `signoff` pass and run in CI.
- Synthesis, floorplan, scan, grid, placement, clock tree, routing, repair after routing, GDS and hand-off views
  from the project's own scripts, and `signoff` in full in both modes at the slow, typical and fast corners
  (`runs/signoff-3.rst`).
- The project's own checks: floorplan and scan targets, constraints of the placed design, insertion delay and skew,
  scan shift through all eight chains, the four-state reset check and the macro fan-in reset check, each seen to fail
  on a bad input.

Open:

- The 115 MHz timing ECO has not started, so the 115 MHz revision is not signed off. Setup slack at sign-off is +0.273 ns, short of the 0.4 ns margin that the
  plan meant to leave for it.
- The clock trunk reaches the channel through the spine, not through the west gap that review finding R9 planned;
  insertion delay and skew meet their targets all the same.
- Global placement puts most of the window, direction and fill logic in the main band rather than in the channel;
  the read buses leave the channel through the gaps, and timing and routing close with it.
- IHP's extra DRC rules and the density rules were not run; the first full run with the extra rules (sign-off 1)
  found no marker of them.
- The IR drop is static and feeds each supply over all of the block's TopMetal1 pins; the die's real feed points are
  not known here.
- The macro's fast Liberty view is at -55 C, the kit's nearest to the cells' -40 C corner.
- Two mutants survive (a clock gate forced open, and a valid flag reset to 1 that no port can show); the reasons are
  in `runs/mutants-1.rst`.
- The bench leaves out a 1280-row frame (EOF_MISSING runs only with `+eof_missing`), the outcome of a table write to
  a word in use during a frame, and scan capture. The scan shift check gives every flop output 1 ns of delay in
  Icarus, so it shows connectivity, not shift timing, which static timing covers.
