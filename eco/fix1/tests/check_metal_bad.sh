#!/usr/bin/env bash
# Metal revision check against bad layouts
#
# Usage: tests/check_metal_bad.sh START.def REVISION_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

start=${1:-}
revision=${2:-}
[ -s "$start" ] && [ -s "$revision/6_final.def" ] || { echo "check_metal_bad: usage: check_metal_bad.sh START.def REVISION_DIR"; exit 1; }
work=build/tests/check_metal/$(basename "$revision")
rm -rf "$work"
mkdir -p "$work"
failed=0

# Run the check on a copy of the revision with one fault
expect_fail() {
  local name=$1
  local script=$2
  mkdir -p "$work/$name"
  cp "$revision/nets_changed.txt" "$revision/nets_freed.txt" "$work/$name/"
  python3 -c "$script" "$revision/6_final.def" "$work/$name/6_final.def" "$revision" || { echo "check_metal_bad: cannot build $name"; failed=1; return; }
  if python3 eco/fix1/check_metal.py "$start" "$work/$name" > "$work/$name.log" 2>&1; then
    echo "check_metal_bad: FAIL, $name passed"
    failed=1
  else
    echo "check_metal_bad: $name fails as it must ($(grep -o 'FAIL, .*' "$work/$name.log" | head -1))"
  fi
}

echo "check_metal_bad: the revision itself"
python3 eco/fix1/check_metal.py "$start" "$revision" > "$work/good.log" 2>&1 || { cat "$work/good.log"; echo "check_metal_bad: FAIL, the revision fails"; exit 1; }

# Shift one segment of the first held net
expect_fail held_net '
import re, sys
text = open(sys.argv[1]).read()
changed = {l.strip() for l in open(sys.argv[3] + "/nets_changed.txt")} | {l.strip() for l in open(sys.argv[3] + "/nets_freed.txt")}
body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M)
for entry in re.finditer(r"^\s*- (\S+) .*?;\n", body.group(1), re.S | re.M):
    if entry.group(1) not in changed and "ROUTED" in entry.group(0):
        old = entry.group(0)
        new = re.sub(r"\( (\d+) ", lambda m: "( %d " % (int(m.group(1)) + 480), old, count=1)
        text = text.replace(old, new, 1)
        break
open(sys.argv[2], "w").write(text)
'

# Move one cell by a site
expect_fail moved_cell '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\+ (?:PLACED|FIXED) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
open(sys.argv[2], "w").write(text)
'

# Drop one via of the supply grid
expect_fail supply_wiring '
import re, sys
text = open(sys.argv[1]).read()
body = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS$", text, re.S | re.M)
lines = body.group(1).split("\n")
index = next(i for i, line in enumerate(lines) if line.strip().startswith("NEW "))
del lines[index]
text = text.replace(body.group(1), "\n".join(lines), 1)
open(sys.argv[2], "w").write(text)
'

[ $failed -eq 0 ] || { echo "check_metal_bad: FAIL"; exit 1; }
echo "check_metal_bad: PASS"
