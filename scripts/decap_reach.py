#!/usr/bin/env python3
# Decap reach solver

import math
import os
import sys

# Keep the solver on one thread. Threaded dot products of this size only wait on each other.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

WINDOW_NS = 1.11
TOLERANCE = 1e-10


def fail(text):
    print(f"decap_reach: FAIL, {text}")
    sys.exit(1)


class Grid:
    def __init__(self, wires):
        self.wires = wires
        self.layers = {}
        for index, wire in enumerate(wires):
            self.layers.setdefault(wire[0], []).append(index)
        self.boxes = {layer: np.array([wires[i][1:5] for i in indices]) for layer, indices in self.layers.items()}
        self.nodes = {}
        self.parent = []
        self.on_wire = {}
        self.edges = []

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
        if layer not in self.boxes:
            return []
        box = self.boxes[layer]
        hit = (box[:, 0] <= x + 1e-3) & (x - 1e-3 <= box[:, 2]) & (box[:, 1] <= y + 1e-3) & (y - 1e-3 <= box[:, 3])
        return [self.layers[layer][k] for k in np.nonzero(hit)[0]]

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
        for layer, indices in self.layers.items():
            box = self.boxes[layer]
            for k in range(len(indices)):
                x0 = np.maximum(box[k, 0], box[k + 1:, 0])
                x1 = np.minimum(box[k, 2], box[k + 1:, 2])
                y0 = np.maximum(box[k, 1], box[k + 1:, 1])
                y1 = np.minimum(box[k, 3], box[k + 1:, 3])
                for m in np.nonzero((x0 <= x1) & (y0 <= y1))[0]:
                    x = (x0[m] + x1[m]) / 2
                    y = (y0[m] + y1[m]) / 2
                    self.union(self.wire_node(indices[k], x, y), self.wire_node(indices[k + 1 + m], x, y))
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


def solve(matvec, diagonal, rhs, free):
    x = np.zeros_like(rhs)
    r = np.where(free, rhs - matvec(x), 0.0)
    z = r / diagonal
    p = z.copy()
    rz = r @ z
    norm = math.sqrt(rhs @ rhs)
    if norm == 0.0:
        return x, 0
    for step in range(1, 400001):
        q = np.where(free, matvec(p), 0.0)
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        if math.sqrt(r @ r) <= TOLERANCE * norm:
            return x, step
        z = r / diagonal
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    fail("the grid solution did not converge")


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
    roots = np.array([grid.find(n) for n in range(len(grid.parent))])
    _, label = np.unique(roots, return_inverse=True)
    size = label.max() + 1
    edges = np.array([(label[a], label[b], ohms) for a, b, ohms in grid.edges if label[a] != label[b]])
    head = edges[:, 0].astype(int)
    tail = edges[:, 1].astype(int)
    conductance = 1.0 / edges[:, 2]
    component = np.arange(size)
    while True:
        low = np.minimum(component[head], component[tail])
        update = component.copy()
        np.minimum.at(update, head, low)
        np.minimum.at(update, tail, low)
        update = update[update]
        if np.array_equal(update, component):
            break
        component = update
    cell_nodes = np.array([label[n] for n, _, _, _ in attached])
    if len(np.unique(component[cell_nodes])) != 1:
        fail(f"{net} grid is split between the cells")
    print(f"decap_reach: {net}, {size} nodes, {len(edges)} resistors, {joins} overlap joins, "
          f"{len(vias)} vias, {len(attached)} cell pins")

    def matvec(v):
        flow = conductance * (v[head] - v[tail])
        return np.bincount(head, flow, size) - np.bincount(tail, flow, size)

    diagonal = np.bincount(head, conductance, size) + np.bincount(tail, conductance, size)
    diagonal[diagonal == 0] = 1.0

    def weights(region, kind):
        w = np.zeros(size)
        for n, r, k, weight in attached:
            if r == region and k == kind:
                w[label[n]] += weight
        if w.sum() <= 0:
            fail(f"{net} has no {kind} in the {region}")
        return w / w.sum()

    decap_channel = weights("channel", "decap")
    decap_main = weights("main_band", "decap")
    flops = weights("main_band", "flop")

    # Spread resistance: a unit current leaves the decap as its capacitance and enters the flops as their current
    # One node is tied to ground through 1 S. The currents sum to zero, so no current flows there.
    grounded = diagonal.copy()
    grounded[cell_nodes[0]] += 1.0

    def grounded_matvec(v):
        result = matvec(v)
        result[cell_nodes[0]] += v[cell_nodes[0]]
        return result

    free = np.ones(size, dtype=bool)
    result = {}
    for name, source in (("channel", decap_channel), ("main_band", decap_main)):
        current = source - flops
        voltage, steps = solve(grounded_matvec, grounded, current, free)
        result[name] = current @ voltage
        print(f"decap_reach: {net}, {name} decap to the main band's flops, spread {result[name]:.4f} ohm "
              f"({steps} steps)")

    # Lumped resistance: every channel decap pin at 1 V and every main-band flop pin at 0 V
    fixed_high = decap_channel > 0
    fixed_low = flops > 0
    boundary = np.where(fixed_high, 1.0, 0.0)
    free = ~(fixed_high | fixed_low)
    rhs = np.where(free, -matvec(boundary), 0.0)
    inner, steps = solve(matvec, diagonal, rhs, free)
    voltage = np.where(free, inner, boundary)
    current = matvec(voltage)[fixed_high].sum()
    result["lumped"] = 1.0 / current
    print(f"decap_reach: {net}, channel decap pins joined to the main band's flop pins, lumped "
          f"{result['lumped']:.4f} ohm ({steps} steps)")
    return result


def main(path):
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
          f"= {tau_share:.3f} ns; {100.0 * (1.0 - math.exp(-WINDOW_NS / tau_share)):.1f}% settled "
          f"in the {WINDOW_NS} ns window")
    holds = 3.0 * tau_channel <= WINDOW_NS
    print(f"decap_reach: three time constants {3.0 * tau_channel:.3f} ns against {WINDOW_NS} ns: "
          f"{'PASS' if holds else 'FAIL'}")
    sys.exit(0 if holds else 1)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: decap_reach.py GRID_FILE")
        sys.exit(2)
    main(sys.argv[1])
