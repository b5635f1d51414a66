#!/usr/bin/env python3
# Wire lengths of the changed and freed nets
#
# Usage: net_lengths.py START.def REVISION_DIR

import re
import sys


# Sum each net's routed segments in um, by layer
def lengths(path, wanted):
    result = {}
    net = None
    inside = False
    statements = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            if net in wanted:
                statements.setdefault(net, []).append(line)
    for name, lines in statements.items():
        per_layer = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", "".join(lines))[1:]:
            layer = segment.split()[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0]):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    per_layer[layer] = per_layer.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        result[name] = per_layer
    return result


start_def, revision = sys.argv[1], sys.argv[2]
kinds = {}
for kind in ("changed", "freed"):
    with open(f"{revision}/nets_{kind}.txt") as handle:
        for line in handle:
            if line.strip():
                kinds[line.strip()] = kind
before = lengths(start_def, set(kinds))
after = lengths(f"{revision}/6_final.def", set(kinds))
print(f"# Changed and freed nets of {revision}, written by eco/fix1/net_lengths.py")
print(f"{'kind':8} {'net':36} {'before_um':>10} {'after_um':>10}  layers_after")
total = [0.0, 0.0]
for name in sorted(kinds, key=lambda name: (kinds[name], name)):
    old = sum(before.get(name, {}).values()) / 1000
    new = sum(after.get(name, {}).values()) / 1000
    total[0] += old
    total[1] += new
    layers = ", ".join(f"{layer} {value / 1000:.1f}" for layer, value in sorted(after.get(name, {}).items()))
    print(f"{kinds[name]:8} {name:36} {old:10.1f} {new:10.1f}  {layers}")
print(f"{'total':8} {len(kinds):<36} {total[0]:10.1f} {total[1]:10.1f}")
