#!/usr/bin/env python3
# Clock tree and register power report

import hashlib
import json
import os
import re
import sys

CLOCKS = ("clk_pix", "clk_reg")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
BREAKDOWN = (
    ("total", "power_mw"),
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
)
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Group tree cell names by pattern, the first match wins
# CTS names its buffers clkbuf_* and its dummy loads clkload*, and balances latency with delaybuf_*. The flow
# buffers each clock port as <port>_root*, repair adds wire* buffers on long nets and the post-route step
# post_buf_* at slow pins. Hold repair names its buffers hold*, mostly of dlygate masters.
NAME_PATTERNS = (
    (r"^clkbuf_leaf_", "clkbuf_leaf_*"),
    (r"^clkbuf_", "clkbuf_*"),
    (r"^clkload", "clkload*"),
    (r"^delaybuf_", "delaybuf_*"),
    (r"^clk_\w+_root\d+$", "<port>_root*"),
    (r"^wire\d+$", "wire*"),
    (r"^post_buf_", "post_buf_*"),
    (r"^hold\d+$", "hold*"),
)


def fail(text):
    print(f"clock_tree_power: FAIL, {text}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if tuple(header) != tuple(columns):
            fail(f"{path} has the columns {' '.join(header)}, not {' '.join(columns)}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(columns) or fields[0] == "":
                fail(f"unparsed line {number} of {path}: {line.strip()[:80]}")
            rows.append(dict(zip(columns, fields)))
    return rows


def to_float(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def milliwatts(value):
    return f"{value * 1e3:.3f}"


class Table:
    def __init__(self, name, title, columns):
        self.name = name
        self.title = title
        self.columns = columns
        self.rows = []

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def text(self):
        widths = [max(len(row[i]) for row in [self.columns] + self.rows) for i in range(len(self.columns))]
        lines = [self.title]
        for row in [self.columns] + self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        return "\n".join(lines)

    def rst(self):
        def literal(cell):
            if re.fullmatch(r"-?[0-9.]+", cell) or cell == "":
                return cell
            return f"``{cell}``" if re.search(r"[_*.<\[]", cell) else cell

        rows = [self.columns] + [[literal(cell) for cell in row] for row in self.rows]
        widths = [max(len(row[i]) for row in rows) for i in range(len(self.columns))]
        rule = "  ".join("=" * width for width in widths)
        lines = [self.title, "-" * len(self.title), "", rule,
                 "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
        for row in rows[1:]:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines += [rule, ""]
        return "\n".join(lines)

    def write(self, out_dir):
        with open(os.path.join(out_dir, self.name + ".tsv"), "w") as file:
            for row in [self.columns] + self.rows:
                file.write("\t".join(row) + "\n")


def name_group(name, role):
    if role == "gate":
        return "clock gate"
    for pattern, group in NAME_PATTERNS:
        if re.search(pattern, name):
            return group
    return re.sub(r"\d+", "*", name)


def register_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"^spare_c\d+_", "spare_c*_", name)


def main():
    if len(sys.argv) != 4:
        print("usage: clock_tree_power.py ODB SIGNOFF_OUT_DIR OUT_DIR")
        sys.exit(2)
    database, signoff_dir, out_dir = sys.argv[1:]
    trace_dir = os.path.join(out_dir, "trace")
    tables = []

    # Read signoff's breakdown
    report_path = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no file {report_path}")
    try:
        with open(report_path) as file:
            report = json.load(file)
    except ValueError as error:
        fail(f"{report_path} is not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{report_path} has no figures")
    breakdown = {}
    for label, key in BREAKDOWN:
        if key not in figures or not isinstance(figures[key], (int, float)):
            fail(f"{report_path} has no figure {key}")
        breakdown[key] = float(figures[key])

    # Tie the database to the power run
    # The run records the hash of the database that it read. Without this, the names of another build of the
    # same netlist would join and give a plausible but wrong table.
    inputs = report.get("inputs")
    odb_hashes = {path: digest for path, digest in inputs.items() if path.endswith(".odb")} \
        if isinstance(inputs, dict) else {}
    if not odb_hashes:
        fail(f"{report_path} names no database among its inputs")
    if not os.path.isfile(database):
        fail(f"no database {database}")
    digest = hashlib.sha256()
    with open(database, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in odb_hashes.values():
        fail(f"{database} is not the database of the power run ({', '.join(odb_hashes)})")
    print(f"clock_tree_power: {os.path.basename(database)} is the {', '.join(odb_hashes)} of the power run")

    # Read the instance power table
    power_path = os.path.join(signoff_dir, "power", "instances.tsv")
    power = {}
    for row in read_table(power_path, POWER_COLUMNS):
        name = row["instance"]
        if name in power:
            fail(f"{name} appears twice in {power_path}")
        values = {key: to_float(row[key + "_w"], f"{power_path}, {name}")
                  for key in ("internal", "switching", "leakage", "total")}
        parts = values["internal"] + values["switching"] + values["leakage"]
        if abs(values["total"] - parts) > 1e-4 * abs(values["total"]) + 1e-15:
            fail(f"{power_path}, {name}: the total {row['total_w']} is not the sum of its parts")
        power[name] = values
    print(f"clock_tree_power: {len(power)} instances in {power_path}")

    # Read the trace
    cells = read_table(os.path.join(trace_dir, "cells.tsv"),
                       ("clock", "level", "instance", "master", "role", "parent", "input_net", "output_net"))
    loads = read_table(os.path.join(trace_dir, "loads.tsv"), ("clock", "driver", "instance", "master", "pin", "kind"))
    wires = read_table(os.path.join(trace_dir, "wires.tsv"), ("clock", "net", "driver", "layer", "length_um"))
    flops = read_table(os.path.join(trace_dir, "flops.tsv"), ("instance", "master"))
    for row in cells:
        if row["clock"] not in CLOCKS or not row["level"].isdigit() or row["role"] not in ("buffer", "inverter", "gate"):
            fail(f"unparsed tree cell {row}")
        row["level"] = int(row["level"])
    for row in loads:
        if row["clock"] not in CLOCKS or row["kind"] not in ("register", "macro", "other"):
            fail(f"unparsed clock load {row}")
    for clock in CLOCKS:
        if not any(row["clock"] == clock for row in cells):
            fail(f"no tree cells traced from {clock}")
    for row in cells + flops:
        if row["instance"] not in power:
            fail(f"{row['instance']} is missing from {power_path}")

    # Find the sinks below each tree cell
    children = {}
    for row in cells:
        children.setdefault(row["parent"], []).append(row)
    direct_sinks = {}
    for row in loads:
        if row["kind"] in ("register", "macro"):
            direct_sinks[row["driver"]] = direct_sinks.get(row["driver"], 0) + 1
    sinks_below = {}
    for row in sorted(cells, key=lambda row: -row["level"]):
        name = row["instance"]
        sinks_below[name] = direct_sinks.get(name, 0) + sum(sinks_below[child["instance"]]
                                                            for child in children.get(name, []))

    # Sort the tree cells by their part
    # A cell with no sink below it is a dummy load, whatever its name. Delay buffers are told by name and master.
    for row in cells:
        name = row["instance"]
        if row["role"] == "gate":
            row["part"] = "clock gate"
        elif sinks_below[name] == 0:
            row["part"] = "dummy load"
        elif re.match(r"^(delaybuf_|hold\d)", name) or row["master"].startswith("sg13g2_dlygate"):
            row["part"] = "delay buffer"
        else:
            row["part"] = "tree " + row["role"]
        row["group"] = name_group(name, row["role"])

    def sum_power(rows):
        totals = {"internal": 0.0, "switching": 0.0, "total": 0.0}
        for row in rows:
            for key in totals:
                totals[key] += power[row["instance"]][key]
        return totals

    def power_cells(totals):
        return milliwatts(totals["internal"]), milliwatts(totals["switching"]), milliwatts(totals["total"])

    # Tabulate signoff's breakdown
    tree_power = sum_power(cells)
    flop_power = sum_power(flops)
    table = Table("breakdown", "Power breakdown of the power run (mW)", ["part", "power_mw"])
    for label, key in BREAKDOWN:
        table.add(label, f"{breakdown[key]:.3f}")
    parts = sum(breakdown[key] for key in
                ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"))
    table.add("clock tree traced here", milliwatts(tree_power["total"]))
    table.add("flip-flops traced here", milliwatts(flop_power["total"]))
    tables.append(table)
    print(f"clock_tree_power: the four parts sum to {parts:.3f} mW against a total of {breakdown['power_mw']:.3f} mW")

    for clock in CLOCKS:
        tree = [row for row in cells if row["clock"] == clock]
        gates = [row for row in tree if row["part"] == "clock gate"]
        clock_sinks = [row for row in loads if row["clock"] == clock and row["kind"] in ("register", "macro")]

        # Count the tree cells by master
        table = Table(f"{clock}_masters", f"{clock}: tree cells by master",
                      ["master", "cells", "internal_mw", "switching_mw", "total_mw"])
        masters = sorted({row["master"] for row in tree},
                         key=lambda master: -sum_power([row for row in tree if row["master"] == master])["total"])
        for master in masters:
            rows = [row for row in tree if row["master"] == master]
            table.add(master, len(rows), *power_cells(sum_power(rows)))
        table.add("all", len(tree), *power_cells(sum_power(tree)))
        tables.append(table)

        # Count the tree cells by level
        table = Table(f"{clock}_levels", f"{clock}: tree cells by level (the cell on the port is level 1)",
                      ["level", "cells", "masters", "sinks_driven", "internal_mw", "switching_mw", "total_mw"])
        for level in sorted({row["level"] for row in tree}):
            rows = [row for row in tree if row["level"] == level]
            counts = {}
            for row in rows:
                short = row["master"].replace("sg13g2_", "")
                counts[short] = counts.get(short, 0) + 1
            masters = ", ".join(f"{master} {count}" for master, count in sorted(counts.items(), key=lambda item: -item[1]))
            driven = sum(direct_sinks.get(row["instance"], 0) for row in rows)
            table.add(level, len(rows), masters, driven, *power_cells(sum_power(rows)))
        tables.append(table)

        # Count the tree cells by part and name
        table = Table(f"{clock}_parts", f"{clock}: tree cells by part and name",
                      ["part", "names", "cells", "masters", "internal_mw", "switching_mw", "total_mw"])
        keys = sorted({(row["part"], row["group"]) for row in tree})
        for part, group in keys:
            rows = [row for row in tree if row["part"] == part and row["group"] == group]
            counts = {}
            for row in rows:
                short = row["master"].replace("sg13g2_", "")
                counts[short] = counts.get(short, 0) + 1
            masters = ", ".join(f"{master} {count}" for master, count in sorted(counts.items(), key=lambda item: -item[1]))
            table.add(part, group, len(rows), masters, *power_cells(sum_power(rows)))
        for part in sorted({row["part"] for row in tree}):
            rows = [row for row in tree if row["part"] == part]
            table.add(part, "all", len(rows), "", *power_cells(sum_power(rows)))
        tables.append(table)

        # Count the sinks per leaf buffer
        leaves = [row for row in tree if row["part"] != "clock gate" and direct_sinks.get(row["instance"], 0) > 0]
        fanouts = [direct_sinks[row["instance"]] for row in leaves]
        other_loads = [row for row in loads if row["clock"] == clock and row["kind"] == "other"]
        port_sinks = direct_sinks.get(clock, 0) + sum(direct_sinks.get(row["instance"], 0) for row in gates)
        table = Table(f"{clock}_sinks", f"{clock}: sinks and leaf buffers", ["item", "value"])
        table.add("register clock pins", sum(1 for row in clock_sinks if row["kind"] == "register"))
        table.add("macro clock pins", sum(1 for row in clock_sinks if row["kind"] == "macro"))
        table.add("sinks driven by the port or a gate directly", port_sinks)
        table.add("leaf buffers", len(leaves))
        if leaves:
            table.add("sinks per leaf, mean", f"{sum(fanouts) / len(fanouts):.2f}")
            table.add("sinks per leaf, min", min(fanouts))
            table.add("sinks per leaf, max", max(fanouts))
        table.add("other loads (not sinks)", len(other_loads))
        for master, pin in sorted({(row["master"], row["pin"]) for row in other_loads}):
            count = sum(1 for row in other_loads if (row["master"], row["pin"]) == (master, pin))
            table.add(f"other load {master}/{pin}", count)
        tables.append(table)

        # Sum the wire by layer
        lengths = {}
        nets = set()
        for row in wires:
            if row["clock"] == clock:
                lengths[row["layer"]] = lengths.get(row["layer"], 0.0) + to_float(row["length_um"], row["net"])
                nets.add(row["net"])
        table = Table(f"{clock}_wire", f"{clock}: clock wire by routing layer ({len(nets)} nets)", ["layer", "length_um"])
        for layer in list(LAYERS) + sorted(set(lengths) - set(LAYERS)):
            table.add(layer, f"{lengths.get(layer, 0.0):.1f}")
        table.add("total", f"{sum(lengths.values()):.1f}")
        tables.append(table)
        print(f"clock_tree_power: {clock}: {len(tree)} tree cells, {len(clock_sinks)} sinks, "
              f"{sum(lengths.values()):.0f} um of wire on {len(nets)} nets")

        # Sum the switching power of the clock nets
        # Each net's switching power is booked to its driver. The port's own net is driven from outside the block.
        driven = [row for row in tree if row["output_net"]]
        table = Table(f"{clock}_nets", f"{clock}: switching power of the clock nets", ["nets", "mw"])
        table.add("driven by tree cells", milliwatts(sum_power(driven)["switching"]))
        table.add("of which by clock gates", milliwatts(sum_power(gates)["switching"]))
        tables.append(table)

        # List the clock gates
        if gates:
            table = Table(f"{clock}_gates", f"{clock}: clock gates",
                          ["gate", "level", "sinks", "cells_below", "internal_mw", "switching_mw", "total_mw",
                           "subtree_total_mw"])
            for gate in sorted(gates, key=lambda row: row["instance"]):
                below = []
                stack = list(children.get(gate["instance"], []))
                while stack:
                    row = stack.pop()
                    below.append(row)
                    stack.extend(children.get(row["instance"], []))
                own = sum_power([gate])
                table.add(gate["instance"], gate["level"], sinks_below[gate["instance"]], len(below),
                          f"{own['internal'] * 1e3:.4f}", f"{own['switching'] * 1e3:.4f}", f"{own['total'] * 1e3:.4f}",
                          milliwatts(sum_power(below)["total"] + own["total"]))
            tables.append(table)

    # Group the flip-flops by register
    sink_clock = {row["instance"]: row["clock"] for row in loads if row["kind"] == "register"}
    registers = {}
    for row in flops:
        registers.setdefault(register_of(row["instance"]), []).append(row)
    table = Table("registers", f"Flip-flops by register ({len(flops)} flops in {len(registers)} registers)",
                  ["register", "clock", "flops", "internal_mw", "switching_mw", "total_mw"])
    ranked = sorted(registers.items(), key=lambda item: -sum_power(item[1])["total"])
    for register, rows in ranked:
        clocks = sorted({sink_clock.get(row["instance"], "none") for row in rows})
        table.add(register, " ".join(clocks), len(rows), *power_cells(sum_power(rows)))
    table.add("all", "", len(flops), *power_cells(flop_power))
    tables.append(table)

    # Write and print the tables
    with open(os.path.join(out_dir, "report.rst"), "w") as file:
        for table in tables:
            table.write(out_dir)
            file.write(table.rst() + "\n")
    for table in tables:
        print()
        print(table.text())
    print()
    print(f"clock_tree_power: tables written to {out_dir}")


if __name__ == "__main__":
    main()
