# Alrescha-HDR

Alrescha-HDR is the split-pixel HDR combiner of a 1920 x 1280 automotive image sensor's logic die. It merges the
two conversion gains of the large photodiode, fills the photodiode plane that each row pair lacks along the best of
N_DIR directions, corrects the small photodiode by per-column calibration tables and a per-channel gain loop, and
blends both into a 20-bit linear stream at one pixel per cycle. It is one flat block, `alrescha`, on IHP SG13G2, with
about 30,000 standard cells and six RM_IHPSG13_1P_512x64_c2_bm_bist macros: four line stores and two calibration
tables.

![Placed layout](runs/placed.png)

The user documentation is in `doc/`: the specification (`doc/specification.rst`), the interface at the ports and
registers (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Targets and results

Figures come from the runs named in the last column. `alrescha` is one flat level, so its own timing is the flat
timing.

Figures below come from the sign-off run `runs/signoff-1.rst`, on a layout rebuilt from commit 2f22572 (the
frozen RTL), unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock, base revision | 110 MHz, setup at 1.08 V 125 C with 5% OCV and 3% uncertainty | +0.310 ns of setup slack | signoff-1 |
| Hold | at the slow and fast corners, 50 ps uncertainty | +0.020 ns (fast), +0.271 ns (slow) | signoff-1 |
| Register clock | 24 MHz | met, in the slack above | signoff-1 |
| Scan shift | 25 MHz | +5.386 ns setup, +0.020 ns hold | signoff-1 |
| Pixel clock after ECO | 115 MHz, at most 4% of cells touched | not started | |
| Setup margin for the ECO | about 0.4 ns | 0.310 ns | signoff-1 |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles on every line | bench run `workload` |
| Size | about 30,000 cells, N_DIR nearest it | 29,900 cells at N_DIR = 3 | synthesis-1, signoff-1 |
| Macros | six 512x64 | six RM_IHPSG13_1P_512x64_c2_bm_bist | |
| Outline | 1.6 to 1, long side east-west | core 2007.84 x 1254.96 um (1.600) | floorplan of signoff-1 |
| Utilization at floorplan | 53% | 52.9% (58.2% after routing) | floorplan of signoff-1 |
| `clk_pix` insertion delay | 2.7 ns | 2.162 ns (slow), 0.961 ns (fast) | route-4, `make check-clock` |
| `clk_pix` skew | 0.6 ns | 0.550 ns (slow), 0.275 ns (fast) | route-4, `make check-clock` |
| Routing layers | signals on Metal1 to Metal5, nothing on TopMetal2 | signals on Metal2 to Metal5; grid on Metal1, Metal5, TopMetal1 | signoff-1 |
| Static IR drop | 3% per rail | 0.067% (0.8 mV) | signoff-1 |
| Power | | 32.36 mW on the workload at 110 MHz | signoff-1 |
| DRC, LVS | no marker, clean | DRC: 4 NW.b1 markers (fixed in the scripts, not yet rerun); LVS clean | signoff-1 |
| Verification | bench, 90% coverage, mutants | 12 runs pass; lines 99.2%, branches 98.1%; mutants 96.7% and 95.0% | signoff-1 |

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
test, written in its commit message and in `runs/`.

Closed:

- Specification, interface, review table (`doc/`), reference model and the self-checking testbench; the bench, coverage
  and mutants checks of `signoff` pass, and run in CI.
- Synthesis, floorplan, scan, grid, placement, clock tree, routing and GDS from the project's own scripts; the design
  has been taken through `signoff` in full (`runs/signoff-1.rst`), with slack in both modes at every corner, clocks,
  gate-level simulation, equivalence, structure, routing, antennas, grid, power, IR drop and LVS passing.
- The project's own checks: floorplan and scan targets, constraints of the placed design, insertion delay and skew,
  scan shift through all eight chains, the four-state reset check and the macro fan-in reset check, each seen to fail
  on a bad input.

Open (each listed in `signoff/pending` with its figure while it fails):

- The design is not signed off. `signoff` electrical fails on 18 slew and 14 capacitance pins after routing.
- DRC had four NW.b1 markers beside the inner macros; the rows are now cut farther from the macros, and the layout
  has not yet been signed off again.
- runs/signoff.csv is not recorded yet.
- The setup margin for the 115 MHz ECO is 0.31 ns, short of the planned 0.4 ns, and the ECO has not started.
- The clock trunk reaches the channel through the spine but not through the west gap (R9 of the review); insertion
  and skew meet their targets all the same.
- Power and IR drop use the kit's typical SRAM view; timing rests on the kit's Liberty views of the macro.
