# Alrescha-HDR

Alrescha-HDR is the split-pixel HDR combiner of a 1920 x 1280 automotive image sensor's logic die. It merges the
large photodiode's two gains, fills the plane that each row pair lacks along the best direction, corrects the small
photodiode by column tables and a gain loop, and blends both into 20-bit linear pixels, one per cycle. It is one
flat block, `alrescha`, on IHP SG13G2, with about 30,000 cells and six 512x64 SRAM macros.

![Routed layout](runs/routed.png)

This is revision B (ID 0x41480002), which lowers revision A's power by 22 clock gates and a tree sized to its load.
Its base runs at 110 MHz, and the 115 and 120 MHz levels are timing ECO rounds on the base's routed database with its
RTL, pins, outline, macros, flops and tree. `doc/` holds the Alrescha-HDR Specification, Interface, Integration Notes
and Design Review.

## Targets and results

The figures come from runs power-2 and power-3 (commit 9d12c40, repeated by run release-4 at 5283fc7) and eco120-4
(commit fefa528), all three repeated by run release-5 at 2341fe6. `alrescha` is one flat level, so its own timing is
the flat timing. SRAM figures rest on the kit's Liberty views of the macro.

| Target | Specification | `alrescha`, 110 MHz | `alrescha_eco115`, 115 MHz | `alrescha_eco120`, 120 MHz |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS and the own checks | PASS (power-2) | PASS (power-3) | PASS (eco120-4) |
| Power, video window, typical | at most 40.0 mW (41.63 mW at 115 MHz) | 34.60 mW | 36.10 mW | 37.81 mW |
| Setup, slow (1.08 V, 125 C, 5% OCV) | met | +0.236 ns | +0.118 ns | +0.044 ns |
| Setup, fast corner | met | +3.534 ns | +3.346 ns | +3.180 ns |
| Hold, fast and slow | met | +0.085, +0.239 ns | +0.085, +0.239 ns | +0.078, +0.246 ns |
| Shift at 25 MHz, setup and hold | met | +6.094, +0.035 ns | +6.094, +0.034 ns | +6.043, +0.034 ns |
| Placed cells, without fill and decap | about 30,000 logic cells | 38,983 | 38,989 | 38,997 |
| ECO cells touched from the base | at most 4% | | 67 (0.17%) | 523 (1.36%) |
| `clk_pix` insertion, slow and fast | 2.7 ns | 2.492, 1.065 ns | 2.493, 1.065 ns | 2.487, 1.066 ns |
| `clk_pix` skew, slow and fast | 0.6 ns | 0.499, 0.232 ns | 0.501, 0.233 ns | 0.492, 0.232 ns |
| Decap | heaviest edge, at least 1.061 nF | 1.082 nF, 1.066 nF needed | the same cells | the same cells, 1.003 nF needed |
| Spare cells | near 1% | 400 in 40 clusters | the same | the same, all 520 cells unchanged |
| Utilization | 53% at floorplan | 52.4% at floorplan, 57.5% routed | 57.5% routed | 57.6% routed |
| Static IR drop | 3% per rail | 0.063% (0.76 mV) | 0.066% (0.79 mV) | 0.069% (0.83 mV) |
| DRC, LVS | no marker | clean | clean | clean |
| Outline | 1.6:1, 2.58 to 2.64 mm2 | 2044.32 x 1277.64 um | the same | the same |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same RTL | the same RTL |
| Verification | bench, 90% coverage, mutants | 12 runs pass, lines 99.2%, branches 98.0%, mutants 100%, 90% | the same RTL | the same RTL |

The RTL of revision B was frozen at commit aa49185. The power and verification behind these figures are described in
the Alrescha-HDR Integration Notes.

## ECO rounds to 120 MHz

Rounds 4 to 13 start from the 115 MHz level's round 3, which times -0.233 ns, TNS -11.99 ns with 104 failing
endpoints at 120 MHz (run timing-120-1). Each round's end is its layout on the next round's extraction, the last on
`signoff`'s. Cells are added, resized, moved in the round. The total from the base is the project's count
(`make eco120-table`), which takes antenna diodes and counts a resized and moved cell twice.

| Round | Change | WNS, TNS (ns) | Failing | Hold, fast | In the round | From the base |
|---|---|---|---|---|---|---|
| 4 | buffers at 43 slow drivers | -0.233, -10.91 | 93 | +0.085 | 43, 0, 0 | 112 (0.29%) |
| 5 | one buf_16 for each calibration read chain | -0.221, -4.85 | 50 | +0.076 | 0, 54, 296, 48 removed | 421 (1.09%) |
| 6 | sizing | -0.256, -1.27 | 14 | +0.084 | 0, 64, 47 | 532 (1.38%) |
| 7 | buffers at 4 slow drivers | -0.095, -0.54 | 12 | +0.076 | 4, 0, 0 | 536 (1.39%) |
| 8 | sizing | -0.076, -0.33 | 7 | +0.084 | 0, 6, 6 | 548 (1.42%) |
| 9 | a buffer pair merged | -0.066, -0.26 | 7 | +0.076 | 0, 1, 1, 1 removed | 549 (1.43%) |
| 10, 11 | sizes tried one at a time | -0.044, -0.11; -0.019, -0.02 | 5; 2 | +0.084; +0.078 | 0, 9, 6; 0, 7, 6 | 575 (1.49%) |
| 12 | the same against 60 ps more uncertainty | +0.044, 0 | 0 | +0.084 | 0, 20, 13 | 604 (1.57%) |
| 13 | a buffer moved to an overloaded macro pin | +0.044, 0 | 0 | +0.078 | 0, 0, 4 | 608 (1.58%); `signoff` 1.36% |

Runs eco120-1 to eco120-3 record the three attempts and what failed on the way.

## Build, test and sign-off

The tools are `signoff` (1.6d or later), OpenROAD with ORFS (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), and ngspice for `make decap-capacitance` only.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS signs a level off. The project's own checks
cover the targets that `signoff` does not measure (clock tree, floorplan and decap, heavy-edge decap, scan shift,
clock gates, frozen cells, macro reset, four-state reset). `make signoff` builds every level from a clean checkout to
GDS and views and runs `signoff` in full and the own checks at each level. With `RECORD=--record` it also writes
`signoff`'s figures to `runs/signoff.csv`, which every later run is checked against.

The test command, which `.ci/run` also calls, ends with a line `N passed, M failed`:

```
make ci
```

The make targets, scripts and CI steps are listed in the Alrescha-HDR Integration Notes, section Building and
checking.

## Releases

Each release is named by its commit. To rebuild one, check out the commit into a clean folder with `build/` empty or
missing, run `make signoff`, then `signoff run signoff/LEVEL.toml --release --out build/signoff/release_LEVEL` for
each level of the release (`alrescha`, `alrescha_eco115`, and `alrescha_eco120` from 2.1; release 1.2 adds its metal
revisions, as the Alrescha-HDR Integration Notes, section Rebuilding a release, give).

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 085951a | base at 110 MHz, ECO round 1 to 115 MHz | release-1 |
| 1.1 | 4e7a19b | decap, spare cells, three ECO rounds to 115 MHz | release-2 |
| 1.2 | 981815b | metal revision 1 of both (SPD clip flag, ID 0x41480101) | release-3 |
| 2.0 | 5283fc7 | revision B at 110 and 115 MHz (ID 0x41480002) | release-4 |
| 2.1 | 2341fe6 | revision B at 110, 115 and 120 MHz | release-5 |

## Open items

- Mutants 102 and 108 (reset values) survive within the bars. They show only after a pixel reset under 125 ns.
- 14 of 66 probed clock-gate faults escape both benches. They hold gates open and change power only.
- The tree builder balances on estimates that differ from the routed tree. `make check-clock` gives routed figures.
- By the heavy-edge method revision A (releases 1.0 to 1.2) would need 1.349 nF against its 1.061 nF.
- The power figure leaves out glitch power and rests on the bench's one workload.
- The IR drop assumes the die's straps (150 um per net). The die's own drop from its pads adds to it.
- The density rules fail on the unfilled block, whose fill is the die's. IHP's extra rules pass at all three levels
  (run drc-extra-4).
- The decap's capacitance is a typical-corner estimate without layout parasitics. The decap reach on revision B
  (run decap-reach-2) passes against its 1.33 ns window with 0.195 ns to spare, and would miss revision A's 1.11 ns.
- At 120 MHz sizing estimates came out up to 0.28 ns off after routing, and `repair_timing`'s buffer moves crash
  on this layout (runs eco120-1 to eco120-3). The margin is +0.044 ns.
- The macro's fast Liberty view is at -55 C against the cells' -40 C.
- Scan capture is not simulated. The shift check shows connectivity, static timing the shift timing.
- The bench models one changed table word per frame and writes only words in the transition zone.
- The clock check takes late-derated arrivals at both ends of the skew and counts the spare flops among the sinks.
- Only each level's last ECO round is signed off. Earlier rounds are judged by the next round's extraction.
- Release 2.1's passing `make signoff` was the second on its build folder. The first, on the empty folder, failed
  only the 120 MHz record item, whose rows came in a later commit (run release-5).
- `tb/pending` is the one open-items list, as `signoff` refuses a second (`signoff/pending`).
