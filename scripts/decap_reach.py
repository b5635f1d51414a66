#!/usr/bin/env python3
# Decap reach solver

import heapq
import math
import sys

BIN_UM = 10.0
SLACK_UM = 1e-3


def fail(text):
    print(f"decap_reach: FAIL, {text}")
    sys.exit(1)


class Grid:
    def __init__(self, wires):
        self.wires = wires
        self.layers = {}
        for index, wire in enumerate(wires):
            self.layers.setdefault(wire[0], []).append(index)

        # Bin each layer's wires, grown by the slack of a point lookup
        self.bins = {}
        for layer, indices in self.layers.items():
            bins = self.bins[layer] = {}
            for index in indices:
                _, x0, y0, x1, y1, _ = wires[index]
                for i in range(self.bin(x0 - SLACK_UM), self.bin(x1 + SLACK_UM) + 1):
                    for j in range(self.bin(y0 - SLACK_UM), self.bin(y1 + SLACK_UM) + 1):
                        bins.setdefault((i, j), []).append(index)
        self.nodes = {}
        self.parent = []
        self.on_wire = {}
        self.edges = []

    @staticmethod
    def bin(value):
        return math.floor(value / BIN_UM)

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.nodes[key]

    def find(self, n):
        while self.parent[n] != n:
            self.parent[n] = self.parent[self.parent[n]]
            n = self.parent[n]
        return n

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def wires_at(self, layer, x, y):
        if layer not in self.bins:
            return []
        candidates = self.bins[layer].get((self.bin(x), self.bin(y)), ())
        hits = []
        for index in candidates:
            _, x0, y0, x1, y1, _ = self.wires[index]
            if x0 <= x + SLACK_UM and x - SLACK_UM <= x1 and y0 <= y + SLACK_UM and y - SLACK_UM <= y1:
                hits.append(index)
        return hits

    def wire_node(self, index, x, y):
        _, x0, y0, x1, y1, _ = self.wires[index]
        position = round(x if x1 - x0 >= y1 - y0 else y, 3)
        n = self.node(("wire", index, position))
        self.on_wire.setdefault(index, {})[position] = n
        return n

    # A point on a layer joins every wire there that covers it, or else stands alone (a pad of a via stack)
    def point(self, layer, x, y):
        indices = self.wires_at(layer, x, y)
        if not indices:
            return self.node(("point", layer, round(x, 3), round(y, 3)))
        first = self.wire_node(indices[0], x, y)
        for index in indices[1:]:
            self.union(first, self.wire_node(index, x, y))
        return first

    # Join wires of one layer where they overlap
    def join_overlaps(self):
        joins = 0
        for indices in self.layers.values():
            boxes = [self.wires[index][1:5] for index in indices]
            for k, (ax0, ay0, ax1, ay1) in enumerate(boxes):
                for m in range(k + 1, len(boxes)):
                    bx0, by0, bx1, by1 = boxes[m]
                    x0, x1 = max(ax0, bx0), min(ax1, bx1)
                    y0, y1 = max(ay0, by0), min(ay1, by1)
                    if x0 <= x1 and y0 <= y1:
                        x = (x0 + x1) / 2
                        y = (y0 + y1) / 2
                        self.union(self.wire_node(indices[k], x, y), self.wire_node(indices[m], x, y))
                        joins += 1
        return joins

    # Cut each wire into resistors between its nodes
    def wire_edges(self):
        for index, positions in self.on_wire.items():
            _, x0, y0, x1, y1, sheet = self.wires[index]
            width = min(x1 - x0, y1 - y0)
            ordered = sorted(positions)
            for a, b in zip(ordered, ordered[1:]):
                if b > a:
                    self.edges.append((positions[a], positions[b], sheet * (b - a) / width))


# LDL' factor of a conductance matrix, eliminated in minimum degree order
class Factor:
    def __init__(self, diagonal, neighbours):
        self.steps = []
        self.fill = 0
        heap = [(len(row), n) for n, row in neighbours.items()]
        heapq.heapify(heap)
        while heap:
            degree, n = heapq.heappop(heap)
            if n not in neighbours or degree != len(neighbours[n]):
                continue
            pivot = diagonal[n]
            if not pivot > 0.0:
                fail("the grid matrix is singular")
            row = neighbours.pop(n)

            # Fold the node into the Schur complement of its neighbours
            for m, value in row.items():
                others = neighbours[m]
                del others[n]
                diagonal[m] -= value * value / pivot
                for k, other in row.items():
                    if k != m:
                        if k not in others:
                            self.fill += 1
                        others[k] = others.get(k, 0.0) - value * other / pivot
            for m in row:
                heapq.heappush(heap, (len(neighbours[m]), m))
            self.steps.append((n, pivot, [(m, value / pivot) for m, value in row.items()]))

    def solve(self, rhs):
        x = list(rhs)
        for n, pivot, column in self.steps:
            value = x[n]
            if value:
                for m, multiplier in column:
                    x[m] -= multiplier * value
            x[n] = value / pivot
        for n, _, column in reversed(self.steps):
            x[n] -= sum(multiplier * x[m] for m, multiplier in column)
        return x


def analyse(net, wires, vias, points):
    grid = Grid(wires)
    for x, y, bottom, top, ohms in vias:
        grid.edges.append((grid.point(bottom, x, y), grid.point(top, x, y), ohms))
    joins = grid.join_overlaps()
    attached = []
    for x, y, region, kind, weight in points:
        if not grid.wires_at("Metal1", x, y):
            fail(f"{net} pin at {x:.3f} {y:.3f} lies on no Metal1 rail")
        attached.append((grid.point("Metal1", x, y), region, kind, weight))
    grid.wire_edges()

    # Merge joined nodes and check that one part of the grid holds every cell
    roots = [grid.find(n) for n in range(len(grid.parent))]
    number = {root: k for k, root in enumerate(sorted(set(roots)))}
    label = [number[root] for root in roots]
    size = len(number)
    edges = [(label[a], label[b], 1.0 / ohms) for a, b, ohms in grid.edges if label[a] != label[b]]
    component = list(range(size))

    def part(n):
        while component[n] != n:
            component[n] = component[component[n]]
            n = component[n]
        return n

    for a, b, _ in edges:
        a, b = part(a), part(b)
        if a != b:
            component[max(a, b)] = min(a, b)
    cell_nodes = [label[n] for n, _, _, _ in attached]
    if len({part(n) for n in cell_nodes}) != 1:
        fail(f"{net} grid is split between the cells")
    print(f"decap_reach: {net}, {size} nodes, {len(edges)} resistors, {joins} overlap joins, "
          f"{len(vias)} vias, {len(attached)} cell pins")

    # Sum parallel resistors into one conductance between two nodes
    # Parts of the grid that no cell touches carry no current, so they are left out.
    cells_part = part(cell_nodes[0])
    kept = [part(n) == cells_part for n in range(size)]
    conductance = [{} for _ in range(size)]
    for a, b, g in edges:
        if kept[a]:
            conductance[a][b] = conductance[a].get(b, 0.0) + g
            conductance[b][a] = conductance[b].get(a, 0.0) + g

    def weights(region, kind):
        w = [0.0] * size
        for n, r, k, weight in attached:
            if r == region and k == kind:
                w[label[n]] += weight
        total = sum(w)
        if total <= 0:
            fail(f"{net} has no {kind} in the {region}")
        return [value / total for value in w]

    decap_channel = weights("channel", "decap")
    decap_main = weights("main_band", "decap")
    flops = weights("main_band", "flop")

    # Spread resistance: a unit current leaves the decap as its capacitance and enters the flops as their current
    # One node is tied to ground through 1 S. The currents sum to zero, so no current flows there.
    ground = cell_nodes[0]
    diagonal = {n: sum(conductance[n].values()) for n in range(size) if kept[n]}
    diagonal[ground] += 1.0
    neighbours = {n: {m: -g for m, g in conductance[n].items()} for n in diagonal}
    spread = Factor(diagonal, neighbours)
    print(f"decap_reach: {net}, grid matrix of {len(spread.steps)} nodes factored with {spread.fill} fill entries")
    result = {}
    for name, source in (("channel", decap_channel), ("main_band", decap_main)):
        current = [s - f for s, f in zip(source, flops)]
        voltage = spread.solve(current)
        result[name] = sum(i * v for i, v in zip(current, voltage))
        print(f"decap_reach: {net}, {name} decap to the main band's flops, spread {result[name]:.4f} ohm")

    # Lumped resistance: every channel decap pin at 1 V and every main-band flop pin at 0 V
    fixed_high = [w > 0 for w in decap_channel]
    fixed_low = [w > 0 for w in flops]
    free = {n for n in range(size) if kept[n] and not (fixed_high[n] or fixed_low[n])}
    rhs = [0.0] * size
    for n in free:
        rhs[n] = sum(g for m, g in conductance[n].items() if fixed_high[m])
    diagonal = {n: sum(conductance[n].values()) for n in free}
    neighbours = {n: {m: -g for m, g in conductance[n].items() if m in free} for n in free}
    inner = Factor(diagonal, neighbours).solve(rhs)
    voltage = [1.0 if fixed_high[n] else inner[n] if n in free else 0.0 for n in range(size)]
    current = 0.0
    for n in range(size):
        if fixed_high[n]:
            current += sum(g * (voltage[n] - voltage[m]) for m, g in conductance[n].items())
    result["lumped"] = 1.0 / current
    print(f"decap_reach: {net}, channel decap pins joined to the main band's flop pins, lumped "
          f"{result['lumped']:.4f} ohm")
    return result


def main(path, window_ns):
    wires = {"VDD": [], "VSS": []}
    vias = {"VDD": [], "VSS": []}
    points = {"VDD": [], "VSS": []}
    capacitance = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            try:
                if fields[0] == "W":
                    net, layer = fields[1], fields[2]
                    x0, y0, x1, y1, sheet = map(float, fields[3:8])
                    wires[net].append((layer, x0, y0, x1, y1, sheet))
                elif fields[0] == "V":
                    vias[fields[1]].append((float(fields[2]), float(fields[3]), fields[4], fields[5], float(fields[6])))
                elif fields[0] == "P":
                    net, x, y, region, kind, weight = fields[1:7]
                    points[net].append((float(x), float(y), region, kind, float(weight)))
                    if net == "VDD" and kind == "decap":
                        capacitance[region] = capacitance.get(region, 0.0) + float(weight)
                else:
                    raise ValueError(fields[0])
            except (ValueError, KeyError, IndexError):
                fail(f"line {number} of {path} not understood: {line.strip()}")
    for net in ("VDD", "VSS"):
        if not wires[net] or not vias[net] or not points[net]:
            fail(f"{net} has no wires, vias or cell pins in {path}")

    # Solve each net, then the loop through VDD and back through VSS
    results = {net: analyse(net, wires[net], vias[net], points[net]) for net in ("VDD", "VSS")}
    channel_pf = capacitance.get("channel", 0.0) / 1000.0
    main_pf = capacitance.get("main_band", 0.0) / 1000.0
    series_pf = channel_pf * main_pf / (channel_pf + main_pf)
    print(f"decap_reach: decap {channel_pf:.1f} pF in the channel, {main_pf:.1f} pF in the main band")
    print(f"{'figure':<52} {'VDD':>9} {'VSS':>9} {'loop':>9}")
    for key, text in (("channel", "channel decap to main-band flops, spread (ohm)"),
                      ("lumped", "channel decap to main-band flops, lumped (ohm)"),
                      ("main_band", "main-band decap to main-band flops, spread (ohm)")):
        loop = results["VDD"][key] + results["VSS"][key]
        print(f"{text:<52} {results['VDD'][key]:9.4f} {results['VSS'][key]:9.4f} {loop:9.4f}")
    loop = results["VDD"]["channel"] + results["VSS"]["channel"]
    tau_channel = loop * channel_pf / 1000.0
    tau_share = loop * series_pf / 1000.0
    print(f"decap_reach: loop spread resistance x channel decap = {loop:.4f} ohm x {channel_pf:.1f} pF "
          f"= {tau_channel:.3f} ns")
    print(f"decap_reach: charge sharing with the main band's decap, {loop:.4f} ohm x {series_pf:.1f} pF "
          f"= {tau_share:.3f} ns; {100.0 * (1.0 - math.exp(-window_ns / tau_share)):.1f}% settled "
          f"in the {window_ns} ns window")
    holds = 3.0 * tau_channel <= window_ns
    print(f"decap_reach: three time constants {3.0 * tau_channel:.3f} ns against {window_ns} ns: "
          f"{'PASS' if holds else 'FAIL'}")
    sys.exit(0 if holds else 1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: decap_reach.py GRID_FILE WINDOW_NS")
        sys.exit(2)
    try:
        window = float(sys.argv[2])
    except ValueError:
        window = 0.0
    if not 0.0 < window < 100.0:
        fail(f"window {sys.argv[2]} is not a time in ns")
    main(sys.argv[1], window)
