#!/usr/bin/env bash
# Decap cell capacitance in ngspice
set -euo pipefail
cd "$(dirname "$0")/.."
fail() {
  echo "decap_capacitance: $*"
  echo "decap_capacitance: FAIL"
  exit 1
}
command -v ngspice >/dev/null || fail "ngspice missing"
models=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/ngspice
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
[ -s "$models/models/cornerMOSlv.lib" ] || fail "no models in $models"
[ -s "$models/osdi/psp103.osdi" ] || fail "no PSP model in $models/osdi"
[ -s "$cells" ] || fail "no cell netlist $cells"
work=build/decap_capacitance
mkdir -p "$work"
printf 'osdi %s\n' "$models/osdi/psp103.osdi" > "$work/.spiceinit"
# Drive each cell's VDD with a 1 V AC part on the supply and take the capacitance from the current at 100 MHz
# The typical models at 27 C and the netlist without layout parasitics make the figures estimates.
cat > "$work/decap.cir" <<CIR
* Decap capacitance by AC analysis
.lib $models/models/cornerMOSlv.lib mos_tt
.include $cells
V8 vdd8 0 dc 1.2 ac 1
X8 vdd8 0 sg13g2_decap_8
V4 vdd4 0 dc 1.2 ac 1
X4 vdd4 0 sg13g2_decap_4
.control
foreach v 1.08 1.2 1.32
alter V8 dc = \$v
alter V4 dc = \$v
ac lin 1 100meg 100meg
let c8 = imag(-i(V8)) / (2 * 3.14159265 * 100e6)
let c4 = imag(-i(V4)) / (2 * 3.14159265 * 100e6)
echo "vdd \$v"
print c8 c4
end
.endc
.end
CIR
(cd "$work" && ngspice -b decap.cir) > "$work/ngspice.log" 2>&1 || fail "ngspice failed, see $work/ngspice.log"
# Report the capacitance at each supply
# The flow's settings (decap_cells) take the 1.2 V figures.
python3 - "$work/ngspice.log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
rows = re.findall(r"vdd ([0-9.]+)\s+c8 = ([0-9.eE+-]+)\s+c4 = ([0-9.eE+-]+)", text)
if len(rows) != 3:
    print(f"decap_capacitance: {len(rows)} of 3 supply points read from the log")
    print("decap_capacitance: FAIL")
    sys.exit(1)
for vdd, c8, c4 in rows:
    print(f"decap_capacitance: {float(vdd):.2f} V  sg13g2_decap_8 {float(c8) * 1e15:.1f} fF  sg13g2_decap_4 {float(c4) * 1e15:.1f} fF")
print("decap_capacitance: PASS")
PY
