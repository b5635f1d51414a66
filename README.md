# Alrescha-HDR

Alrescha-HDR is the split-pixel HDR combiner of a 1920 x 1280 automotive image sensor's logic die. It merges the
large photodiode's two gains, fills the plane that each row pair lacks along the best direction, corrects the small
photodiode by column tables and a gain loop, and blends both into 20-bit linear pixels, one per cycle. It is one
flat block, `alrescha`, on IHP SG13G2, with about 30,000 cells.

![Routed layout of revision B](runs/routed.png)

Revision B (ID 0x41480002) is the delivered design: six 512x64 SRAM macros, 22 clock gates, a base at 110 MHz, and
115 and 120 MHz levels made by timing ECO rounds on the base's routed database. Revision C (ID 0x41480003, level
`alrescha_c`) is a derivative for a smaller die: the same function, ports, register map and targets with three
1024x64 macros and 28 clock gates, closed at 115 MHz by the flow itself (runs/routed-c.png). `doc/` holds the
Alrescha-HDR Specification, Interface, Integration Notes and Design Review.

## Targets and results

Revision B's figures come from runs power-2, power-3 (commit 9d12c40) and eco120-4 (fefa528), repeated from an empty
build folder by runs release-6 (98786cb), release-7 (1645212) and release-8 (f18e517). Revision C's come from run
signoff-c-5 (d76a8c4 and 47aeea7) in a clean clone, the first layout with antenna diodes at the macros' edges. The
antenna figures of all four levels come from run signoff-6 (826e7a4), one `make signoff` in a clean clone, which
rebuilt every level with the layouts of release 3.1 (revision B) and signoff-c-5 (revision C). Each level is one
flat block, so its own timing is the flat timing. SRAM figures rest on the kit's Liberty views of the macros.

| Target | Specification | `alrescha`, 110 MHz | `alrescha_eco115`, 115 MHz | `alrescha_eco120`, 120 MHz | `alrescha_c`, 115 MHz |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS and the own checks | SIGNOFF PASS (power-2); own antenna check fails (signoff-6) | SIGNOFF PASS (power-3); own antenna check fails (signoff-6) | SIGNOFF PASS (eco120-4); own antenna check fails (signoff-6) | SIGNOFF PASS; own antenna check fails (signoff-c-5, signoff-6) |
| Power, video window, typical | at most 40.0 mW (41.63 mW at 115 MHz) | 34.60 mW | 36.10 mW | 37.81 mW | 38.85 mW |
| Setup, slow (1.08 V, 125 C, 5% OCV) | met | +0.236 ns | +0.118 ns | +0.044 ns | +0.121 ns |
| Setup, fast corner | met | +3.534 ns | +3.346 ns | +3.180 ns | +3.226 ns |
| Hold, fast and slow | met | +0.085, +0.239 ns | +0.085, +0.239 ns | +0.078, +0.246 ns | +0.071, +0.294 ns |
| Shift at 25 MHz, setup and hold | met | +6.094, +0.035 ns | +6.094, +0.034 ns | +6.043, +0.034 ns | +5.275, +0.071 ns |
| Placed cells, without fill and decap | about 30,000 logic cells | 38,983 | 38,989 | 38,997 | 39,267, of them 1,141 antenna diodes |
| ECO cells touched from the base | at most 4% | | 67 (0.17%) | 523 (1.36%) | none, closed by the flow |
| `clk_pix` insertion, slow and fast | 2.7 ns | 2.492, 1.065 ns | 2.493, 1.065 ns | 2.487, 1.066 ns | 2.528, 1.046 ns |
| `clk_pix` skew, slow and fast | 0.6 ns | 0.499, 0.232 ns | 0.501, 0.233 ns | 0.492, 0.232 ns | 0.518, 0.203 ns |
| Macro clock ahead of its capture flops | 0 to 0.2 ns (revision C) | | | | line store 0.065 to 0.090 ns; calibration 0.007 to 0.095 ns |
| Decap | heaviest edge, at least 1.061 nF | 1.082 nF, 1.066 nF needed | the same cells | the same cells, 1.003 nF needed | 1.256 nF, 1.227 nF needed |
| Spare cells | near 1% | 400 in 40 clusters | the same | the same, all 520 cells unchanged | 400 in 40 clusters |
| Utilization | 53% at floorplan | 52.4% at floorplan, 57.5% routed | 57.5% routed | 57.6% routed | 53.1% at floorplan, 59.1% routed |
| Static IR drop | 3% per rail | 0.063% (0.76 mV) | 0.066% (0.79 mV) | 0.069% (0.83 mV) | 0.090% (1.08 mV) |
| DRC, LVS | no marker | clean | clean | clean | clean |
| Antenna ratio on the GDS, macros included | at most 200 | 200.54 at two gates of one macro input | 200.54, the same gates | 200.54, the same gates | 200.16 at one standard-cell input |
| Outline | 1.6:1; B 2.58 to 2.64, C 2.33 to 2.42 mm2 | 2044.32 x 1277.64 um | the same | the same | 1953.60 x 1217.16 um |
| Throughput | one pixel per cycle | 1000 pixels per 1000 cycles | the same RTL | the same RTL | 1000 per 1000 cycles |
| Verification | bench, 90% coverage, mutants | 12 runs pass, lines 99.2%, branches 98.0%, mutants 100%, 90% | the same RTL | the same RTL | 12 runs pass, lines 99.2%, branches 98.1%, mutants 100%, 90% |

The RTL of revision B was frozen at commit aa49185. Power and verification are described in the Alrescha-HDR
Integration Notes, and revision C in the Specification, section Revision C.

## ECO rounds

Every ECO round of revision B is signed off by `signoff` at its level and proved equivalent to the synthesized netlist
(`make signoff-rounds`, runs rounds-1 and release-6). Rounds 1 and 2 pass at 115 MHz. At 120 MHz rounds 4 to 12
fail setup as planned (-0.233 ns at round 4, +0.044 ns from round 12), and rounds 5 to 12 also fail one macro pin's
load, which round 13 fixes. runs/index.rst, section Timing ECO rounds, has the round tables.

## Build, test and sign-off

The tools are `signoff` (1.6d or later), OpenROAD with ORFS (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), and ngspice for `make decap-capacitance` only.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS signs a level off. The project's own checks
cover the targets that `signoff` does not measure (clock tree, floorplan and decap, heavy-edge decap, scan shift,
clock gates, frozen cells, SDC period, macro reset, four-state reset, the hand-off views' timing models against flat
timing, revision C's renamed views, and the antenna rule on each level's GDS with the macros' own wires and gates,
which `signoff`'s antenna check sees only through their LEFs). `make signoff` builds every level from a clean
checkout to GDS and views, runs `signoff` in full and the own checks at each level, then `signoff` on every earlier
ECO round. Revision C (`make signoff-c`, in `build/c/`) runs beside revision B's levels. With `RECORD=--record` it
also writes `signoff`'s figures to `runs/signoff.csv`, which every later run is checked against. A build writes only under `build/`; `make pictures` copies the layout pictures into `runs/`.
Metal revision 1's scripts, patches, make rules and tests (`eco/fix1/`) stay in the tree outside the build and CI;
they run at commit 981815b (release 1.2), where the make rules are `flow/fix1.mk` and the tests are in `tests/`.

The test command, which `.ci/run` also calls, ends with a line `N passed, M failed`:

```
make ci
```

The make targets, scripts and CI steps are listed in the Alrescha-HDR Integration Notes, section Building and
checking.

## Releases

Each release is named by its commit. To rebuild one, check out the commit into a clean folder with `build/` empty or
missing, run `make signoff`, then `signoff run signoff/LEVEL.toml --release --out build/signoff/release_LEVEL` for
each level of the release (`alrescha`, `alrescha_eco115`, and `alrescha_eco120` from 2.1, and `alrescha_c` from 3.0;
release 1.2 adds its metal revisions, as the Alrescha-HDR Integration Notes, section Rebuilding a release, give).

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 085951a | base at 110 MHz, ECO round 1 to 115 MHz | release-1 |
| 1.1 | 4e7a19b | decap, spare cells, three ECO rounds to 115 MHz | release-2 |
| 1.2 | 981815b | metal revision 1 of both (SPD clip flag, ID 0x41480101) | release-3 |
| 2.0 | 5283fc7 | revision B at 110 and 115 MHz (ID 0x41480002) | release-4 |
| 2.1 | 2341fe6 | revision B at 110, 115 and 120 MHz | release-5 |
| 2.2 | 98786cb | 2.1 with every ECO round signed off and proved equivalent | release-6 |
| 3.0 | 1645212 | 2.2 unchanged, and revision C at 115 MHz (ID 0x41480003) | release-7 |
| 3.1 | f18e517 | 3.0's layouts; revision C's views named `alrescha_c`; models with on-chip variation | release-8 |

## Open items

- `signoff`'s antenna check sees a macro only through its LEF; the project's check on the GDS stands in at every
  level and fails at every level (signoff-6; `tb/pending`, row `check_antenna_strict`). Revision B's flow puts no
  diodes at the macros' edges: at all three of its levels the same two gates inside `u_line_store.u_ram3`, 8.1 um
  from its pin A_DIN[59], read 200.54 against 200 from Metal4 on (200.16 at Metal3). Revision C has no
  marker at a macro edge, but the D input of `u_regs.pix_rdata[21]`, driven over about 480 um, reads 200.16 from
  Metal4 on, which the flow's LEF-based repair leaves. Releases 3.0 and 3.1 deliver revision C's layout without the
  diodes at the macros' edges, which breaks the rule at two address inputs of `u_line_store.u_ram1` (Design Review,
  row C9).
- Revision C's macro clock window holds with 7 ps to spare at the slow corner and 3 ps at the fast (calibration
  macro, signoff-c-5): the fix stage reads the window with its new nets estimated, and its clock buffer, legalized
  119 um from the pin as the rows there are full, read 2.215 ns there and 2.302 ns routed.
- The timing models agree with flat timing at four levels and three corners (views-1): setup and hold within 0.05
  ps, clock to output within 1 ps, against max(20 ps, 2%). Their setup and hold variation is taken from flat timing
  (write_timing_model leaves derates out), so that part is not independent. Release 3.0's models lacked it (up to
  363 ps short) and read clock to output 38 to 61 ps late.
- Revision C's RTL and layout keep the module name `alrescha` (the bench's top); its views name the cell
  `alrescha_c`, equal but for the name (views-1). Its extra rules pass, decap reach 0.352 ns of 1.32 (checks-c-1).
- Mutants 102 and 108 (reset values) survive within the bars; they show only after a pixel reset under 125 ns.
  Revision C's draw has the same two (101, 107); tests/check_line_store_c.sh catches 101 on the line store alone.
- 14 of 66 probed clock-gate faults escape both benches; they hold gates open and change power only.
- The tree builder balances on estimates; `make check-clock` gives the routed figures, with late-derated arrivals
  at both ends of the skew and the spare flops among the sinks.
- Power leaves out glitch power and rests on the bench's one workload. IR drop assumes the die's straps.
- Density rules fail on the unfilled block (the die fills it), on both revisions (drc-extra-1, checks-c-1). IHP's
  extra rules pass at all levels (drc-extra-4, checks-c-1).
- Decap capacitance is a typical-corner estimate. Its reach passes revision B's 1.33 ns window with 0.2 ns to spare
  at all three levels (decap-reach-2, -3) and would miss revision A's 1.11 ns.
- At 120 MHz the margin is +0.044 ns; sizing estimates came out up to 0.28 ns off after routing, and
  `repair_timing`'s buffer moves crash on this layout (eco120-1 to -3).
- The own checks run at each level's last round only; earlier rounds have `signoff` alone (rounds-1).
- `make -n signoff` prints the sub-makes and runs nothing; their own dry runs list every stage, as a dry run cannot
  judge a content stamp.
- Revision A (releases 1.0 to 1.2) would need 1.349 nF of decap by the heavy-edge method, against its 1.061 nF.
- The macro's fast Liberty view is at -55 C against the cells' -40 C.
- Scan capture is not simulated. The bench models one changed table word per frame.
- `tb/pending` is the one open-items list, as `signoff` refuses a second (`signoff/pending`).
