#!/usr/bin/env python3
# Register and clock gate activity

import json
import os
import re
import sys

TOP = "alrescha"
BENCH = "alrescha_tb"
GATE_MODULE = "alr_clock_gate"
ROOT_CLOCKS = ("clk_pix", "clk_reg")


class Failure(Exception):
    pass


def int_parameter(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


# Netlist structure

def read_structure(netlist_path):
    # The macros of the design description that the calling script names (design.json by default)
    macros = json.load(open(os.environ.get("ALR_DESIGN", "design.json")))["macros"]
    design = json.load(open(netlist_path))
    if TOP not in design["modules"]:
        raise Failure(f"no module {TOP} in {netlist_path}")
    module = design["modules"][TOP]
    cells = module["cells"]

    # Map each bit to its driver and to its public names
    # The netlist is read before any optimization, so every flop output bit still belongs to the one variable that
    # the source assigns, and connections between variables are kept as $buf cells.
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or (not directions and port in ("Y", "Q")):
                for offset, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, port, offset)
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = name
    owners = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                owners.setdefault(bit, []).append((name, offset))

    # Trace a clock bit back to a clock port or a gate output
    def trace_clock(bit, what):
        seen = 0
        while True:
            if not isinstance(bit, int):
                raise Failure(f"{what}: clock tied to constant {bit}")
            if bit in port_bits:
                if port_bits[bit] not in ROOT_CLOCKS:
                    raise Failure(f"{what}: clocked by input {port_bits[bit]}, not a clock port")
                return ("port", port_bits[bit])
            if bit not in drivers:
                raise Failure(f"{what}: clock net without a driver")
            name, port, offset = drivers[bit]
            cell = cells[name]
            if cell["type"] == "$buf":
                bit = cell["connections"]["A"][offset]
            elif cell["type"] == GATE_MODULE and port == "gated_clk":
                return ("gate", name)
            else:
                raise Failure(f"{what}: clock driven by {cell['type']} {name}, neither a clock port nor a gate")
            seen += 1
            if seen > 10000:
                raise Failure(f"{what}: clock trace does not end")

    # Find the gates and the root clock of each
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE_MODULE:
            continue
        for port in ("clk", "enable", "test_enable", "gated_clk"):
            if len(cell["connections"].get(port, [])) != 1:
                raise Failure(f"gate {name}: port {port} missing or not one bit")
        gates[name] = {"name": name, "source": trace_clock(cell["connections"]["clk"][0], f"gate {name}"),
                       "flops": 0}
    for name, gate in gates.items():
        chain = [name]
        source = gate["source"]
        while source[0] == "gate":
            if source[1] in chain:
                raise Failure(f"gate {name}: gates form a loop")
            chain.append(source[1])
            source = gates[source[1]]["source"]
        gate["root"] = source[1]
        gate["chain"] = chain

    # Collect the flop bits by variable and clock
    variables = {}
    memories = {}
    unsupported = []
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if kind in macros or kind == GATE_MODULE:
            continue
        if not kind.startswith("$"):
            unsupported.append(f"instance {name} of {kind}")
            continue
        if "latch" in kind.lower() or kind in ("$sr", "$ff") or kind.startswith("$_"):
            unsupported.append(f"{kind} {name}")
            continue
        if kind in ("$mem", "$mem_v2", "$memwr") or (kind == "$memrd_v2"
                                                      and int_parameter(cell["parameters"]["CLK_ENABLE"])):
            unsupported.append(f"{kind} {name}")
            continue
        if kind == "$memwr_v2":
            memory_id = cell["parameters"]["MEMID"].lstrip("\\")
            memory = module.get("memories", {}).get(memory_id)
            if memory is None:
                raise Failure(f"write port {name} of unknown memory {memory_id}")
            if int_parameter(cell["parameters"]["CLK_ENABLE"]) != 1:
                unsupported.append(f"unclocked write port {name} of {memory_id}")
                continue
            if int_parameter(cell["parameters"]["CLK_POLARITY"]) != 1:
                unsupported.append(f"falling-edge write port {name} of {memory_id}")
                continue
            clock = trace_clock(cell["connections"]["CLK"][0], f"memory {memory_id}")
            address = cell["connections"]["ADDR"]
            if all(bit in ("0", "1") for bit in address):
                first = sum(1 << i for i, bit in enumerate(address) if bit == "1") - memory.get("start_offset", 0)
                words = set(range(first, first + int_parameter(cell["parameters"]["WIDTH"]) // memory["width"]))
            else:
                words = set(range(memory["size"]))
            memories.setdefault(memory_id, {}).setdefault(clock, set()).update(words)
            continue
        if "dff" not in kind:
            continue
        if "CLK" not in cell["connections"] or "Q" not in cell["connections"]:
            unsupported.append(f"{kind} {name} without CLK or Q")
            continue
        if int_parameter(cell["parameters"].get("CLK_POLARITY", "1")) != 1:
            unsupported.append(f"falling-edge {kind} {name}")
            continue
        clock = trace_clock(cell["connections"]["CLK"][0], f"{kind} {name}")
        for bit in cell["connections"]["Q"]:
            names = owners.get(bit, [])
            if len(names) > 1:
                preferred = [n for n in names if name.startswith("$driver$" + n[0])]
                names = preferred if len(preferred) == 1 else names
            if len(names) != 1:
                raise Failure(f"{kind} {name}: output bit named {len(names)} times "
                              f"({', '.join(n for n, _ in names) or 'no public name'})")
            variable, offset = names[0]
            variables.setdefault(variable, {}).setdefault(clock, set()).add(offset)
    if unsupported:
        raise Failure("sequential cells that the monitor cannot measure: " + "; ".join(unsupported[:10]))
    if not variables and not memories:
        raise Failure("no flops found")

    # Make one register of each variable, split by clock where its bits have several
    # A word of a memory belongs to one register only, so a word written on two clocks is refused.
    result = []

    def add(name, path, clock, item):
        source, clock_name = clock
        if source == "gate":
            gates[clock_name]["flops"] += item["flops"]
        item.update({"name": name, "path": path, "gate": clock_name if source == "gate" else "",
                     "root": gates[clock_name]["root"] if source == "gate" else clock_name})
        result.append(item)

    for variable, clocks in sorted(variables.items()):
        width = len(module["netnames"][variable]["bits"])
        for clock, bits in sorted(clocks.items()):
            name = variable
            if len(clocks) > 1:
                name += f"[{max(bits)}:{min(bits)}]" if max(bits) - min(bits) + 1 == len(bits) else \
                    "{" + ",".join(str(bit) for bit in sorted(bits)) + "}"
            add(name, variable, clock, {"kind": "variable", "width": width, "flops": len(bits),
                                        "mask": sum(1 << bit for bit in bits)})
    for memory_id, clocks in sorted(memories.items()):
        memory = module["memories"][memory_id]
        claimed = {}
        for clock, words in clocks.items():
            for word in words:
                if word in claimed and claimed[word] != clock:
                    raise Failure(f"memory {memory_id}: word {word} written on two clocks")
                claimed[word] = clock
        for clock, words in sorted(clocks.items()):
            indices = sorted(word + memory.get("start_offset", 0) for word in words)
            name = memory_id
            if len(clocks) > 1:
                name += "[" + ",".join(str(index) for index in indices) + "]"
            add(name, memory_id, clock, {"kind": "memory", "width": memory["width"],
                                         "flops": memory["width"] * len(words), "words": indices})
    result.sort(key=lambda item: item["name"])
    return {"registers": result, "gates": [gates[name] for name in sorted(gates)]}


def clock_label(register):
    return f"{register['gate']} ({register['root']})" if register["gate"] else register["root"]


def gate_clock_label(gate):
    if gate["source"][0] == "port":
        return gate["source"][1]
    return f"{gate['source'][1]} ({gate['root']})"


# Monitor for the bench

def sv_path(name):
    return f"{BENCH}.dut.{name}"


def write_monitor(structure, path):
    registers = structure["registers"]
    gates = structure["gates"]
    lines = [
        "// Register activity monitor",
        "// Generated by scripts/register_activity.py from the RTL netlist, do not edit",
        "`timescale 1ns / 1ps",
        "",
        "module alr_activity_monitor;",
        "  real start_ns = 0.0;",
        "  real end_ns = -1.0;",
        "  bit armed = 1'b0;",
        "",
        "  initial begin",
        "    armed = $value$plusargs(\"activity_start_ns=%f\", start_ns) && "
        "$value$plusargs(\"activity_end_ns=%f\", end_ns);",
        "    if (!armed) $display(\"ACTIVITY unarmed\");",
        "  end",
        "",
    ]
    for root in ROOT_CLOCKS:
        members = [(index, r) for index, r in enumerate(registers) if r["root"] == root]
        lines += [
            f"  // Sample the {root} registers at the falling edge, after every rising edge has settled",
            f"  real {root}_rise = -1.0;",
            f"  longint {root}_cycles = 0;",
            f"  bit {root}_counting = 1'b0;",
            "",
            f"  always @(posedge {BENCH}.{root}) {root}_rise = $realtime;",
            "",
        ]
        for index, r in members:
            if r["kind"] == "memory":
                lines.append(f"  logic [{r['width'] - 1}:0] last_{index} [{len(r['words'])}];")
            else:
                lines.append(f"  logic [{r['width'] - 1}:0] value_{index};")
                lines.append(f"  logic [{r['width'] - 1}:0] last_{index};")
            lines.append(f"  longint loads_{index} = 0;")
        lines += [
            "",
            f"  always @(negedge {BENCH}.{root}) begin",
            f"    {root}_counting = armed && {root}_rise >= start_ns && {root}_rise <= end_ns;",
            f"    if ({root}_counting) {root}_cycles++;",
        ]
        for index, r in members:
            if r["kind"] == "memory":
                words = list(enumerate(r["words"]))
                changed = " || ".join(f"({sv_path(r['path'])}[{w}] != last_{index}[{i}])" for i, w in words)
                lines.append(f"    if ({root}_counting && ({changed})) loads_{index}++;")
                for i, w in words:
                    lines.append(f"    last_{index}[{i}] = {sv_path(r['path'])}[{w}];")
            else:
                mask = f"{r['width']}'h{r['mask']:x}"
                lines.append(f"    value_{index} = {sv_path(r['path'])};")
                lines.append(f"    if ({root}_counting && ((value_{index} ^ last_{index}) & {mask}) != 0) "
                             f"loads_{index}++;")
                lines.append(f"    last_{index} = value_{index};")
        lines += ["  end", ""]

    # Count the gated edges
    if gates:
        lines.append("  // Count the rising edges of each gated clock in the window")
    for index, gate in enumerate(gates):
        lines += [
            f"  longint edges_{index} = 0;",
            "",
            f"  always @(posedge {sv_path(gate['name'])}.gated_clk)",
            f"    if (armed && $realtime >= start_ns && $realtime <= end_ns) edges_{index}++;",
            "",
        ]

    # Report at the end of the run
    lines += ["  final begin", "    if (armed) begin"]
    for root in ROOT_CLOCKS:
        lines.append(f"      $display(\"ACTIVITY cycles {root} %0d\", {root}_cycles);")
    for index, r in enumerate(registers):
        lines.append(f"      $display(\"ACTIVITY register {index} %0d\", loads_{index});")
    for index, gate in enumerate(gates):
        lines.append(f"      $display(\"ACTIVITY gate {index} %0d\", edges_{index});")
    lines += ["      $display(\"ACTIVITY end\");", "    end", "  end", "endmodule", "",
              f"bind {BENCH} alr_activity_monitor u_activity_monitor ();", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Gate list for the clock gate testbench

def write_gate_includes(structure, out_dir):
    gates = structure["gates"]
    generated = "// Generated by scripts/register_activity.py from the RTL netlist, do not edit"
    lines = ["// Clock gates of the RTL", generated, f"localparam int GATE_COUNT = {len(gates)};", "",
             "string gate_name [GATE_COUNT];", "string gate_clock [GATE_COUNT];", "int gate_flops [GATE_COUNT];", "",
             "initial begin"]
    for index, gate in enumerate(gates):
        lines += [f"  gate_name[{index}] = \"{gate['name']}\";", f"  gate_clock[{index}] = \"{gate['source'][1]}\";",
                  f"  gate_flops[{index}] = {gate['flops']};"]
    lines.append("end")
    with open(f"{out_dir}/gate_list.svh", "w") as out:
        out.write("\n".join(lines) + "\n")
    lines = ["// Gated clock edges", generated]
    lines += [f"always @(posedge dut.{gate['name']}.gated_clk) gate_edge({index});" for index, gate in enumerate(gates)]
    with open(f"{out_dir}/gate_edges.svh", "w") as out:
        out.write("\n".join(lines) + "\n")


GATE_LINE = re.compile(r"^clock_gate: gate (\S+) clock (\S+) flops ([0-9]+) edges ([0-9]+) blanking_edges ([0-9]+) "
                       r"worst ([0-9]+)$")


def gate_table(sim_log, gates_tsv):
    checked = {}
    for line in open(sim_log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("clock_gate: gate "):
            match = GATE_LINE.match(line)
            if not match:
                raise Failure(f"unparsed gate line: {line}")
            checked[match.group(1)] = match.groups()
    workload = {}
    with open(gates_tsv) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if not line.startswith("#")]
    if not rows or rows[0][:2] != ["gate", "flops"]:
        raise Failure(f"{gates_tsv} has no header")
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise Failure(f"unparsed line in {gates_tsv}: {chr(9).join(row)}")
        workload[row[0]] = dict(zip(rows[0], row))
    if not checked:
        raise Failure("the testbench reported no gate")
    if set(checked) != set(workload):
        raise Failure("the gates of the testbench and of the workload table differ: "
                      + ", ".join(sorted(set(checked) ^ set(workload))))
    width = max(len(name) for name in checked)
    clock_width = max(len(row[1]) for row in checked.values())
    print(f"check_clock_gate: {'gate':<{width}}  {'clock':<{clock_width}}  {'flops':>5}  {'worst blanking':>14}  "
          f"{'edges in test':>13}  {'workload enabled':>16}")
    for name in sorted(checked, key=lambda n: (-int(checked[n][2]), n)):
        _, clock, flops, edges, _, worst = checked[name]
        if workload[name]["flops"] != flops:
            raise Failure(f"{name}: {flops} flops in the testbench, {workload[name]['flops']} in the workload table")
        print(f"check_clock_gate: {name:<{width}}  {clock:<{clock_width}}  {int(flops):>5}  {int(worst):>14}  {int(edges):>13}  "
              f"{float(workload[name]['enabled_fraction']):>16.4f}")


# Figures and monitor results

FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")
ACTIVITY = re.compile(r"^ACTIVITY (cycles (clk_pix|clk_reg) ([0-9]+)|register ([0-9]+) ([0-9]+)|gate ([0-9]+) ([0-9]+)|end)$")


def read_figures(log_path):
    figures = {}
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            raise Failure(f"unparsed figure line in {log_path}: {line}")
        if match.group(1) in figures:
            raise Failure(f"figure {match.group(1)} printed twice in {log_path}")
        figures[match.group(1)] = float(match.group(2))
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            raise Failure(f"no FIGURE {name} in {log_path}")
    if figures["workload_end_ns"] <= figures["workload_start_ns"]:
        raise Failure("the workload window is empty")
    return figures


def read_monitor(log_path, structure):
    cycles = {}
    loads = {}
    edges = {}
    ended = False
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if not line.startswith("ACTIVITY"):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"unparsed monitor line: {line}")
        if match.group(2):
            cycles[match.group(2)] = int(match.group(3))
        elif match.group(4):
            loads[int(match.group(4))] = int(match.group(5))
        elif match.group(6):
            edges[int(match.group(6))] = int(match.group(7))
        else:
            ended = True
    if not ended:
        raise Failure("the monitor did not report")
    registers = structure["registers"]
    gates = structure["gates"]
    missing = [r["name"] for index, r in enumerate(registers) if index not in loads]
    if missing or set(loads) - set(range(len(registers))):
        raise Failure(f"{len(missing)} registers found in the netlist but not measured: {', '.join(missing[:8])}")
    missing = [g["name"] for index, g in enumerate(gates) if index not in edges]
    if missing or set(edges) - set(range(len(gates))):
        raise Failure(f"{len(missing)} gates found in the netlist but not measured: {', '.join(missing[:8])}")
    for root in {r["root"] for r in registers} | {g["root"] for g in gates}:
        if cycles.get(root, 0) == 0:
            raise Failure(f"no {root} cycle in the window")
    return cycles, loads, edges


def write_tables(structure, cycles, loads, edges, window, out_dir):
    registers = structure["registers"]
    gates = structure["gates"]
    gate_index = {g["name"]: index for index, g in enumerate(gates)}

    # Edges of each gate's input clock
    def input_edges(gate):
        if gate["source"][0] == "port":
            return cycles[gate["root"]]
        return edges[gate_index[gate["source"][1]]]

    register_rows = []
    for index, r in enumerate(registers):
        register_rows.append((r["name"], r["flops"], clock_label(r), r["root"], r["gate"], loads[index],
                              cycles[r["root"]], loads[index] / cycles[r["root"]]))
    register_rows.sort(key=lambda row: (-row[1], row[0]))
    gate_rows = []
    for index, gate in enumerate(gates):
        clock_edges = input_edges(gate)
        gate_rows.append((gate["name"], gate["flops"], gate_clock_label(gate), gate["root"], clock_edges, edges[index],
                          edges[index] / clock_edges if clock_edges else 0.0, edges[index] / cycles[gate["root"]]))
    gate_rows.sort(key=lambda row: (-row[1], row[0]))

    header = f"# workload window {window[0]:.0f} ns to {window[1]:.0f} ns"
    with open(f"{out_dir}/registers.tsv", "w") as out:
        out.write(header + "\n")
        out.write("register\tflops\tclock\troot\tgate\tloads\tcycles\tload_fraction\n")
        for row in register_rows:
            out.write("\t".join(str(v) for v in row[:7]) + f"\t{row[7]:.4f}\n")
    with open(f"{out_dir}/gates.tsv", "w") as out:
        out.write(header + "\n")
        out.write("gate\tflops\tclock\troot\tclock_edges\tenabled_edges\tenabled_fraction\troot_fraction\n")
        for row in gate_rows:
            out.write("\t".join(str(v) for v in row[:6]) + f"\t{row[6]:.4f}\t{row[7]:.4f}\n")

    # Print both tables
    print(f"register_activity: window {window[0]:.0f} ns to {window[1]:.0f} ns, "
          + ", ".join(f"{cycles[root]} {root} cycles" for root in ROOT_CLOCKS if root in cycles))
    width = max(len(row[0]) for row in register_rows)
    clock_width = max(len(row[2]) for row in register_rows)
    print(f"{'register':<{width}}  {'flops':>5}  {'clock':<{clock_width}}  {'loads':>7}  {'load fraction':>13}")
    for row in register_rows:
        print(f"{row[0]:<{width}}  {row[1]:>5}  {row[2]:<{clock_width}}  {row[5]:>7}  {row[7]:>13.4f}")
    total = sum(row[1] for row in register_rows)
    gated = sum(row[1] for row in register_rows if row[4])
    print(f"{len(register_rows)} registers, {total} flops, {gated} on gated clocks")
    print()
    if gate_rows:
        width = max(len(row[0]) for row in gate_rows)
        clock_width = max(len(row[2]) for row in gate_rows)
        print(f"{'gate':<{width}}  {'flops':>5}  {'clock':<{clock_width}}  {'enabled':>7}  "
              f"{'enabled fraction':>16}  {'of root cycles':>14}")
        for row in gate_rows:
            print(f"{row[0]:<{width}}  {row[1]:>5}  {row[2]:<{clock_width}}  {row[5]:>7}  {row[6]:>16.4f}  "
                  f"{row[7]:>14.4f}")
    print(f"{len(gate_rows)} clock gates")


def main(argv):
    try:
        if len(argv) == 5 and argv[1] == "structure":
            structure = read_structure(argv[2])
            json.dump(structure, open(argv[3], "w"), indent=1)
            write_monitor(structure, argv[4])
            print(f"register_activity: {len(structure['registers'])} registers of "
                  f"{sum(r['flops'] for r in structure['registers'])} flops, {len(structure['gates'])} clock gates")
        elif len(argv) == 4 and argv[1] == "gates":
            structure = read_structure(argv[2])
            write_gate_includes(structure, argv[3])
            for gate in structure["gates"]:
                print(f"check_clock_gate: found {gate['name']} on {gate_clock_label(gate)}, {gate['flops']} flops")
        elif len(argv) == 4 and argv[1] == "gate-table":
            gate_table(argv[2], argv[3])
        elif len(argv) == 6 and argv[1] == "table":
            structure = json.load(open(argv[2]))
            figures = read_figures(argv[3])
            window = (figures["workload_start_ns"], figures["workload_end_ns"])
            cycles, loads, edges = read_monitor(argv[4], structure)
            write_tables(structure, cycles, loads, edges, window, argv[5])
        else:
            print("usage: register_activity.py structure NETLIST STRUCTURE MONITOR | gates NETLIST INCLUDE_DIR"
                  " | gate-table SIM_LOG GATES_TSV | table STRUCTURE FIGURE_LOG MONITOR_LOG OUT_DIR")
            return 2
    except Failure as failure:
        print(f"register_activity: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
