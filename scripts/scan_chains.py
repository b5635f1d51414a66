#!/usr/bin/env python3
# Scan chain tracer
#
# Usage: scan_chains.py NETLIST CELL_MODEL... > chains.txt

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:]|\S")
CHAINS = 8


def name_of(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def fail(message):
    print(f"scan_chains: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Read pin directions of every cell model
def read_models(paths):
    directions = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    directions[module] = {}
                elif words[0] == "endmodule":
                    module = None
                elif module and words[0] in ("input", "output"):
                    declared = line.split(None, 1)[1].split(";")[0]
                    declared = re.sub(r"\[[^\]]*\]", "", declared)
                    for pin in declared.split(","):
                        if pin.strip():
                            directions[module][pin.strip()] = words[0]
    return directions


# Parse the flat netlist into ports and instances
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "endmodule"):
            position += 1
            if word == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            width = None
            position += 1
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                width = (msb, lsb)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != "," and word != "wire":
                    base = name_of(tokens[position])
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{base}[{bit}]"] = word
                    else:
                        ports[base] = word
                position += 1
            position += 1
            continue
        if word == "assign":
            fail("the netlist has assign statements, which the tracer does not follow")

        # Read one cell instance
        master = word
        instance = name_of(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"cannot parse the netlist near {master} {instance}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"cannot parse the pins of {instance}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                if token in ("(", "{"):
                    depth += 1
                elif token in (")", "}"):
                    if depth == 0:
                        break
                    depth -= 1
                elif token != ",":
                    nets.append(name_of(token))
                position += 1
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
        if tokens[position + 1] != ";":
            fail(f"cannot parse the end of {instance}")
        position += 2
        instances[instance] = (master, pins)
    return ports, instances


def is_scan_flop(master):
    return master.startswith("sg13g2_sdfrbp") or master.startswith("sg13g2_sdfbbp")


def is_plain_flop(master):
    return master.startswith("sg13g2_dfrbpq_")


# Name the input and output of a buffer or inverter
def pass_through(master):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "A", "X", False
    if master.startswith("sg13g2_inv_"):
        return "A", "Y", True
    return None


def main():
    if len(sys.argv) < 3:
        fail("usage: scan_chains.py NETLIST CELL_MODEL...")
    directions = read_models(sys.argv[2:])
    ports, instances = read_netlist(sys.argv[1])
    print(f"scan_chains: {len(instances)} instances, {len(ports)} port bits", file=sys.stderr)

    # Index drivers and loads of every net
    drivers = {}
    loads = {}
    for instance, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no model for cell {master} of {instance}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"cell {master} has no pin {pin}")
            if direction == "output":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Follow a clock pin back to its port
    domains = {}

    def clock_source(net):
        seen = set()
        while net not in ports:
            if net in seen or net not in drivers:
                return f"undriven net {net}"
            seen.add(net)
            instance, _ = drivers[net]
            master, pins = instances[instance]
            if pass_through(master):
                net = pins[pass_through(master)[0]]
            elif master == "sg13g2_slgcp_1":
                net = pins["CLK"]
            else:
                return f"{master} {instance}"
        return net

    def domain(net):
        if net not in domains:
            domains[net] = clock_source(net)
        return domains[net]

    # Follow a net back through buffers to its port
    def enable_source(net):
        seen = set()
        while net not in ports and net in drivers and net not in seen:
            seen.add(net)
            instance, _ = drivers[net]
            master, pins = instances[instance]
            if not pass_through(master) or pass_through(master)[2]:
                break
            net = pins["A"]
        return net

    # Name the flops without scan that a net feeds at D
    def plain_loads(net):
        return [instance for instance, pin in loads.get(net, [])
                if pin == "D" and is_plain_flop(instances[instance][0])]

    # Follow a net through buffers and inverters to scan inputs and scan_out ports. A flop without scan joins a
    # chain only at D, behind a sg13g2_mux2 that takes the chain at A1 and whose S is on scan_en, as a metal fix
    # splices a spare flop in.
    def next_stops(net):
        stops = []
        refused = []
        pending = [(net, False, 0, None)]
        seen = set()
        while pending:
            net, inverted, cells, mux = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if mux is None and net in ports and net.startswith("scan_out["):
                stops.append(("port", net, inverted, cells, None))
            for instance, pin in loads.get(net, []):
                master, pins = instances[instance]
                if mux is None and is_scan_flop(master) and pin == "SCD":
                    stops.append(("flop", instance, inverted, cells, None))
                elif mux is not None and is_plain_flop(master) and pin == "D":
                    stops.append(("flop", instance, inverted, cells, mux))
                elif mux is None and is_plain_flop(master) and pin == "D":
                    refused.append(f"D of {instance} without a scan multiplexer")
                elif mux is None and master.startswith("sg13g2_mux2_") and pin == "A1" and pins.get("X"):
                    enable = enable_source(pins.get("S", ""))
                    if enable == "scan_en":
                        pending.append((pins["X"], inverted, cells, instance))
                    elif plain_loads(pins["X"]):
                        refused.append(f"{instance} to D of {plain_loads(pins['X'])[0]} with S on {enable}, not scan_en")
                elif pass_through(master) and pins.get(pass_through(master)[1]):
                    _, output, inverts = pass_through(master)
                    pending.append((pins[output], inverted != inverts, cells + 1, mux))
        return stops, refused

    scan_flops = {name for name, (master, _) in instances.items() if is_scan_flop(master)}
    print(f"scan_chains: {len(scan_flops)} scan flops", file=sys.stderr)
    chained = set()
    problems = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in ports:
            fail(f"no port {net}")
        flops = []
        inverted = False
        buffers = 0
        end = None
        muxes = []
        while True:
            stops, refused = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                found = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
                refusal = f", refused {'; '.join(refused[:2])}" if refused else ""
                problems.append(f"chain {chain} after {where} reaches {found}{refusal}")
                break
            kind, target, flipped, cells, mux = stops[0]
            inverted = inverted != flipped
            buffers += cells
            if kind == "port":
                end = target
                break
            if target in chained or target in flops:
                problems.append(f"chain {chain} reaches {target} a second time")
                break
            flops.append(target)
            if mux is not None:
                muxes.append(mux)
            net = instances[target][1].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {target} has no Q net")
                break
        chained.update(flops)
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
            continue
        if not flops:
            problems.append(f"chain {chain} holds no flop")
            continue

        # Name the clock domain of the chain
        clocks = {}
        for flop in flops:
            clocks.setdefault(domain(instances[flop][1].get("CLK", "")), []).append(flop)
        if len(clocks) != 1:
            summary = ", ".join(f"{source}: {len(members)}" for source, members in clocks.items())
            problems.append(f"chain {chain} spans clock sources {summary}")
            continue

        # Check the shift enable of every scan flop
        for flop in flops:
            if not is_scan_flop(instances[flop][0]):
                continue
            source = enable_source(instances[flop][1].get("SCE", ""))
            if source != "scan_en":
                problems.append(f"chain {chain}: SCE of {flop} comes from {source}, not scan_en")
                break
        through = f" through {','.join(muxes)}" if muxes else ""
        print(f"chain {chain} length {len(flops)} domain {next(iter(clocks))} invert {int(inverted)} "
              f"first {flops[0]} last {flops[-1]} buffers {buffers}{through}")

    # Report scan flops on no chain
    left = sorted(scan_flops - chained)
    if left:
        problems.append(f"{len(left)} scan flops are on no chain, first {left[0]}")

    # Account for the flops without scan: only spare flops may stand outside the chains. A spare holds no function
    # until a metal fix uses it, and its D is tied low.
    plain = sorted(name for name, (master, _) in instances.items() if master.startswith("sg13g2_df"))
    spliced = [name for name in plain if name in chained]
    spares = [name for name in plain if name not in chained and re.match(r"spare_c\d+_", name)]
    others = [name for name in plain if name not in chained and name not in spares]
    if others:
        problems.append(f"{len(others)} flops without scan are on no chain and are no spares, first {others[0]}")
    print(f"outside chains {len(spares)} spare flops")
    if spliced:
        print(f"in chains {len(spliced)} flops without scan: {' '.join(spliced)}")
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} chain faults")


if __name__ == "__main__":
    main()
