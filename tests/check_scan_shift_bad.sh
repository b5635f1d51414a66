#!/usr/bin/env bash
# Bad-input test of the scan shift check
#
# Usage: tests/check_scan_shift_bad.sh DATABASE.odb|NETLIST.v
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:?usage: check_scan_shift_bad.sh DATABASE.odb|NETLIST.v}
work=${SCAN_CHECK_DIR:-build/scan_check}/bad
mkdir -p "$work"
kit=$FLOW_HOME/platforms/ihp-sg13g2/verilog

fail() {
  echo "test_check_scan_shift: FAIL, $*"
  exit 1
}

# Write the netlist from the database
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/good.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$design")" "$(realpath -m "$netlist")" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
  [ -s "$netlist" ] || fail "no netlist written from $design"
fi

# Pick the last flop of chain 3
flop=$(python3 scripts/scan_chains.py "$netlist" "$kit/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  2>/dev/null | awk '$1 == "chain" && $2 == 3 { print $12 }')
[ -n "$flop" ] || fail "chain 3 not traced in the good netlist"
echo "test_check_scan_shift: planting faults on $flop"

# Tie one pin of that flop low in a copy of the netlist
plant() {
  local pin=$1 out=$2
  awk -v name="\\\\$flop" -v pin="$pin" '
    index($0, " " name " ") && $1 ~ /^sg13g2_/ { armed = 1 }
    armed && sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)") { done = 1 }
    armed && /;/ { armed = 0 }
    { print }
    END { if (!done) exit 3 }' "$netlist" > "$out" || fail "no $pin on $flop"
}
plant SCD "$work/cut.v"
plant RESET_B "$work/reset.v"

# Cut link: the trace must break at chain 3
echo "test_check_scan_shift: chain 3 cut ahead of its last flop"
cut_output=$(scripts/check_scan_shift.sh "$work/cut.v" 2>&1)
cut_status=$?
echo "$cut_output" | grep -E "scan_chains: chain|FAIL|PASS" | head -5

# Flop held in reset: the trace passes and the simulation must catch chain 3
echo "test_check_scan_shift: last flop of chain 3 held in reset"
reset_output=$(scripts/check_scan_shift.sh "$work/reset.v" 2>&1)
reset_status=$?
echo "$reset_output" | grep -E "mismatches|FAIL|PASS" | head -12

# Splice a free spare flop into a clk_pix chain as a metal fix does, and write the faulty variants
# The spare flop of the first cluster whose flop and multiplexer are still tied goes ahead of the first scan flop,
# by name, on the spare flop's clock net. The multiplexer takes the chain at A1 with S on that flop's scan enable.
echo "test_check_scan_shift: splicing a spare flop into a chain"
PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=scripts python3 - "$netlist" "$work" "$kit/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  > "$work/splice.txt" <<'PYTHON' || fail "no splice written"
import re
import sys

import scan_chains

netlist, work = sys.argv[1], sys.argv[2]
directions = scan_chains.read_models(sys.argv[3:])
ports, instances = scan_chains.read_netlist(netlist)
drivers = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if directions[master].get(pin) == "output":
            drivers[net] = name


def tied(net):
    return net in drivers and instances[drivers[net]][0] == "sg13g2_tielo"


def clock_port(net):
    while net in drivers:
        master, pins = instances[drivers[net]]
        if scan_chains.pass_through(master):
            net = pins[scan_chains.pass_through(master)[0]]
        elif master == "sg13g2_slgcp_1":
            net = pins["CLK"]
        else:
            return None
    return net


# Pick the spare and the link
free = []
for name in sorted(instances):
    match = re.match(r"(spare_c\d+)_dfrbpq_1_0$", name)
    mux = match and instances.get(f"{match.group(1)}_mux2_2_0")
    if mux and tied(instances[name][1].get("D")) and all(tied(mux[1].get(pin)) for pin in ("A0", "A1", "S")):
        free.append(name)
spare = link = None
for name in free:
    clock = instances[name][1].get("CLK")
    if clock_port(clock) != "clk_pix":
        continue
    members = sorted(other for other, (master, pins) in instances.items()
                     if scan_chains.is_scan_flop(master) and pins.get("CLK") == clock and pins.get("SCD") in drivers)
    if members:
        spare, link = name, members[0]
        break
if spare is None:
    sys.exit("no free spare flop on a clk_pix net with a chained scan flop")
mux = spare.replace("_dfrbpq_1_0", "_mux2_2_0")

with open(netlist) as handle:
    text = handle.read()


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def block(text, name):
    start = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(written(name)) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"no instance {name} in the netlist")
    return start.start(), text.index(");", start.end()) + 2


def raw(text, name, pin):
    first, last = block(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[first:last])
    if not found:
        sys.exit(f"no pin {pin} on {name}")
    return found.group(1)


# Connect pins of one instance, adding the pins that are open
def connect(text, name, pins):
    first, last = block(text, name)
    body = text[first:last]
    for pin, net in pins.items():
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", body)
        if not count:
            body = body[:-2].rstrip() + f",\n    .{pin}({net}));"
    return text[:first] + body + text[last:]


chain = raw(text, link, "SCD")
enable = raw(text, link, "SCE")
header = text.index(";", text.index("module ")) + 1
base = text[:header] + "\n wire spare_link_d;\n wire spare_link_q;" + text[header:]
variants = {
    "spliced": {link: {"SCD": "spare_link_q"}, mux: {"A1": chain, "S": enable, "X": "spare_link_d"},
                spare: {"D": "spare_link_d", "Q": "spare_link_q"}},
    "splice_tied": {link: {"SCD": "spare_link_q"}, mux: {"A1": chain, "X": "spare_link_d"},
                    spare: {"D": "spare_link_d", "Q": "spare_link_q"}},
    "splice_cut": {link: {"SCD": "spare_link_q"}, mux: {"A1": chain, "S": enable, "X": "spare_link_d"},
                   spare: {"D": "spare_link_d"}},
    "splice_direct": {link: {"SCD": "spare_link_q"}, spare: {"D": chain, "Q": "spare_link_q"}},
}
for variant, edits in variants.items():
    changed = base
    for name, pins in edits.items():
        changed = connect(changed, name, pins)
    with open(f"{work}/{variant}.v", "w") as handle:
        handle.write(changed)
print(f"spare {spare} mux {mux} link {link} stray {free[-1]}")
PYTHON
read -r _ spare _ mux _ link _ stray < "$work/splice.txt"
[ -n "$stray" ] && [ "$stray" != "$spare" ] || fail "no second free spare flop"
link_chain=$(python3 scripts/scan_chains.py "$netlist" "$kit/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  2>/dev/null | awk '$1 == "chain" { print $2, $4 }')
echo "test_check_scan_shift: $spare through $mux ahead of $link"

# Spliced flop: the trace takes it in and the chain shifts one bit longer
echo "test_check_scan_shift: spare flop spliced in through a scan multiplexer"
spliced_output=$(scripts/check_scan_shift.sh "$work/spliced.v" 2>&1)
spliced_status=$?
echo "$spliced_output" | grep -E "through|in chains|mismatches|FAIL|PASS" | head -12
spliced_chain=$(echo "$spliced_output" | awk -v mux="$mux" '$1 == "chain" && index("," $NF ",", "," mux ",") { print $2, $4 }')
read -r number length <<< "$spliced_chain"
before=$(echo "$link_chain" | awk -v chain="$number" '$1 == chain { print $2 }')
echo "test_check_scan_shift: chain ${number:-none} length ${before:-none} before the splice, ${length:-none} after"

# Multiplexer select on its tie, flop Q open, flop D straight on the chain: the trace must refuse each
echo "test_check_scan_shift: multiplexer select left on its tie"
tied_output=$(scripts/check_scan_shift.sh "$work/splice_tied.v" 2>&1)
tied_status=$?
echo "$tied_output" | grep -E "scan_chains: chain|FAIL|PASS" | head -3
echo "test_check_scan_shift: spare flop Q cut from the next scan input"
cut_splice_output=$(scripts/check_scan_shift.sh "$work/splice_cut.v" 2>&1)
cut_splice_status=$?
echo "$cut_splice_output" | grep -E "scan_chains: chain|FAIL|PASS" | head -3
echo "test_check_scan_shift: spare flop D on the chain without a multiplexer"
direct_output=$(scripts/check_scan_shift.sh "$work/splice_direct.v" 2>&1)
direct_status=$?
echo "$direct_output" | grep -E "scan_chains: chain|FAIL|PASS" | head -3

# A flop without scan that is no spare: the trace must refuse it
echo "test_check_scan_shift: spare flop $stray renamed to stray_flop"
sed "s/\b$stray\b/stray_flop/g" "$netlist" > "$work/stray.v"
stray_output=$(python3 scripts/scan_chains.py "$work/stray.v" "$kit/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" 2>&1)
stray_status=$?
echo "$stray_output" | grep -E "without scan|outside chains" | head -3

# Judge every run
faults=()
[ $spliced_status -eq 0 ] && [ "$(echo "$spliced_output" | tail -1)" = "check_scan_shift: PASS" ] \
  && [ -n "$before" ] && [ "$length" = $((before + 1)) ] \
  && echo "$spliced_output" | grep -Eq "^in chains [0-9]+ flops without scan: (.* )?$spare( |$)" || faults+=("spliced")
[ $tied_status -ne 0 ] && grep -q "refused $mux to D of $spare with S on" <<< "$tied_output" \
  && [ "$(echo "$tied_output" | tail -1)" = "check_scan_shift: FAIL" ] || faults+=("splice_tied")
[ $cut_splice_status -ne 0 ] && grep -q "$spare has no Q net" <<< "$cut_splice_output" \
  && [ "$(echo "$cut_splice_output" | tail -1)" = "check_scan_shift: FAIL" ] || faults+=("splice_cut")
[ $direct_status -ne 0 ] && grep -q "refused D of $spare without a scan multiplexer" <<< "$direct_output" \
  && [ "$(echo "$direct_output" | tail -1)" = "check_scan_shift: FAIL" ] || faults+=("splice_direct")
[ $stray_status -ne 0 ] && grep -q "1 flops without scan are on no chain and are no spares, first stray_flop" <<< "$stray_output" \
  || faults+=("stray")
[ $cut_status -ne 0 ] && grep -q "scan_chains: chain 3 " <<< "$cut_output" \
  && [ "$(echo "$cut_output" | tail -1)" = "check_scan_shift: FAIL" ] || faults+=("cut")
[ $reset_status -ne 0 ] && echo "$reset_output" | grep -Eq "chain 3 length [0-9]+, [0-9]+ bits compared, [1-9]" \
  && echo "$reset_output" | grep -Eq "chain 2 length [0-9]+, [0-9]+ bits compared, 0 mismatches" \
  && [ "$(echo "$reset_output" | tail -1)" = "check_scan_shift: FAIL" ] || faults+=("reset")
if [ ${#faults[@]} -eq 0 ]; then
  echo "test_check_scan_shift: PASS, the splice shifted one bit longer and the check failed on all six bad netlists"
  exit 0
fi
fail "the check did not behave as expected on: ${faults[*]}"
