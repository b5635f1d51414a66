#!/usr/bin/env python3
# Metal-only revision against its start
#
# Usage: check_metal.py START.def REVISION_DIR [SIGNOFF_REPORT.json]

import json
import re
import sys


def fail(message):
    print(f"check_metal: FAIL, {message}")
    sys.exit(1)


# Read the sections of a DEF, and each net of NETS by name
def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    for name in ("COMPONENTS", "SPECIALNETS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {path}")
        sections[name] = match.group(1)
    nets = {}
    name = None
    for line in sections["NETS"].splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            name = start.group(1)
            if name in nets:
                fail(f"net {name} twice in {path}")
            nets[name] = []
        elif name is None:
            fail(f"unparsed line in the NETS section of {path}: {line}")
        nets[name].append(line)
    nets = {name: normalized(" ".join(lines)) for name, lines in nets.items()}
    if not nets:
        fail(f"no nets read from {path}")
    return sections, nets


# A net's pins as a set, since odb lists a pin that was disconnected and connected again at another place
def normalized(statement):
    words = statement.split()
    end = words.index("+") if "+" in words else len(words)
    pins = sorted(" ".join(words[i:i + 4]) for i in range(2, end) if words[i] == "(")
    return (tuple(pins), " ".join(words[end:]))


def read_names(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read {path}: {error}")


if len(sys.argv) not in (3, 4):
    fail("usage: check_metal.py START.def REVISION_DIR [SIGNOFF_REPORT.json]")
start_def, revision = sys.argv[1], sys.argv[2]
changed = read_names(f"{revision}/nets_changed.txt")
freed = read_names(f"{revision}/nets_freed.txt")
print(f"check_metal: {len(changed)} changed and {len(freed)} freed nets in {revision}")

# Compare cells, pins and supply wiring, which a metal change keeps
start_sections, start_nets = read_def(start_def)
sections, nets = read_def(f"{revision}/6_final.def")
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if sections[name] != start_sections[name]:
        fail(f"{name} differ from the start")
    print(f"check_metal: {name} equal to the start")

# Compare every other net's wiring
rerouted = changed | freed
differ = sorted(name for name in start_nets if name not in rerouted and nets.get(name) != start_nets[name])
if differ:
    fail(f"{len(differ)} held nets differ from the start, first {differ[:3]}")
new = sorted(name for name in nets if name not in start_nets)
if set(new) - changed:
    fail(f"nets that the change does not list: {sorted(set(new) - changed)[:3]}")
print(f"check_metal: {len(start_nets) - len(rerouted & set(start_nets))} held nets equal to the start, {len(new)} new nets")

# Hold signoff's count of rerouted nets, new nets included, to the changed and freed nets
if len(sys.argv) == 4:
    try:
        with open(sys.argv[3]) as handle:
            figures = json.load(handle)["figures"]
        count = int(figures["nets_rerouted"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no nets_rerouted in {sys.argv[3]}: {error}")
    expected = len(rerouted)
    if count != expected:
        fail(f"signoff rerouted {count} nets, the change lists {expected}")
    print(f"check_metal: signoff's nets_rerouted {count} equals the changed and freed nets")
print("check_metal: PASS")
