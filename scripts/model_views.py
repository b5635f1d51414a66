#!/usr/bin/env python3
"""Alrescha-HDR hand-off timing models: written from the views, given on-chip variation, and held to flat timing.

  model_views.py write --views DIR --cell CELL --macro MACRO [--work DIR] [--out DIR] [--corners ...]
                       [--keep-driving-cell]
      Writes OUT/CELL_CORNER.lib (OUT by default the views' folder) for each corner. OpenSTA reads the views'
      netlist and the corner's SPEF in the context below without derates and writes the model (write_timing_model,
      kept in WORK, by default DIR_work). write_timing_model leaves set_timing_derate out, so its setup and hold
      values carry no on-chip variation, and a top that derates the model's delay arcs can't give it to them: each
      gets the difference between flat timing with the SDC's derates and without them, per port and edge. Each
      output pin keeps the capacitance of the port's wire that write_timing_model gives it; its tables leave that
      wire out. --keep-driving-cell writes the model with the flow SDC's driving cell (sg13g2_buf_2) on every input,
      as a bad input for the check.
  model_views.py check --views DIR --cell CELL --macro MACRO --level NAME [--corners ...] [--report FILE]
      Compares each corner's model with flat timing on the routed netlist and SPEF of the same views. Both
      contexts read one SDC made from the hand-off SDC (CELL_func.sdc): its clocks, case analysis, derates and
      port loads (it sets no input transition, so inputs switch at 0 ns), each constrained port given a delay of
      0 against its clock, no uncertainty, and the two clocks false to each other. The model is read in a
      wrapper with ideal clocks at its pins, as the views are written with the tree's insertion delay inside.
      Arcs, by port and edge: input setup = period - setup slack, input hold = - hold slack, clock to output
      max = period - setup slack, min = hold slack. A difference passes within max(20 ps, 2% of the flat arc).
      Exit status 1 on any miss, on a port group without arcs, on an arc in one context and not the other, or on
      a session that did not finish.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

TOLERANCE_NS = 0.020
TOLERANCE_FRACTION = 0.02
CORNERS = ["slow", "typ", "fast"]
# The corners of flow/scripts/settings.tcl and views.tcl
KIT_LIB = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
GROUPS = [
    ("pixel input", re.compile(r"pix_in_")),
    ("HDR output", re.compile(r"hdr_out_")),
    ("register port", re.compile(r"reg_(req|we|addr|wdata|ack|rdata)\b")),
    ("scan in and out", re.compile(r"scan_(in|out)\[")),
]
INF = 1e29
SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"model_views: {message}")
    print("model_views: FAIL")
    sys.exit(1)


def kit_libs(corner, macro):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    cells, suffix = KIT_LIB[corner]
    libs = [os.path.join(lib_dir, cells), os.path.join(lib_dir, f"{macro}_{suffix}.lib")]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"no Liberty file {lib}")
    return libs


def sdc_commands(path):
    """The SDC's commands, continuation lines joined."""
    commands, pending = [], ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            pending += line
            if pending.strip() and not pending.lstrip().startswith("#"):
                commands.append(pending.strip())
            pending = ""
    return commands


def arc_context(handoff_sdc, derate, port_exceptions=False):
    """The timing context that both sides read, and each constrained port's clock and period.

    With port_exceptions, the SDC's path exceptions that start at ports alone (the resets' bound and their false
    hold) are kept, as the model's writer must see them; the check compares no such port."""
    keep = ("current_design", "create_clock", "set_propagated_clock", "set_case_analysis", "set_load",
            "set_input_transition")
    drop = ("set_clock_uncertainty", "set_clock_latency", "set_max_delay", "set_min_delay", "set_false_path",
            "set_multicycle_path")
    if not os.path.isfile(handoff_sdc):
        fail(f"no view {handoff_sdc}")
    lines, periods, port_clock = [], {}, {}
    for command in sdc_commands(handoff_sdc):
        word = command.split()[0]
        if word.startswith("current_design"):
            continue
        if word in keep:
            lines.append(command)
            match = re.match(r"create_clock -name (\S+) -period (\S+)", command)
            if match:
                periods[match[1]] = float(match[2])
        elif word == "set_timing_derate":
            if derate:
                lines.append(command)
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
                             r"(?:-reference_pin \[get_pins \{\S+\}\] )?\[get_ports \{(\S+)\}\]$", command)
            if not match:
                fail(f"{handoff_sdc}: unread port delay: {command}")
            lines.append(f"set_{match[1]}_delay 0 -clock {match[2]} -{match[3]} -add_delay [get_ports {{{match[4]}}}]")
            port_clock[match[4]] = match[2]
        elif word in drop:
            if port_exceptions and word in ("set_false_path", "set_max_delay") and "-from [" in command \
                    and "get_clocks" not in command and "get_pins" not in command and "-to " not in command \
                    and "-through" not in command:
                lines.append(command)
            continue
        else:
            fail(f"{handoff_sdc}: unread command: {command}")
    if len(periods) < 2:
        fail(f"{handoff_sdc}: {len(periods)} clocks, expected clk_pix and clk_reg")
    names = sorted(periods)
    for a in names:
        for b in names:
            if a != b:
                lines.append(f"set_false_path -from [get_clocks {a}] -to [get_clocks {b}]")
    return "\n".join(lines) + "\n", periods, port_clock


def wrapper(netlist, cell):
    """A top module with the cell's ports, holding the model as its one instance."""
    with open(netlist) as file:
        text = file.read(400000)
    match = re.search(r"^module\s+" + re.escape(cell) + r"\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2_|RM_)", text, re.S | re.M)
    if not match:
        fail(f"{netlist}: no module {cell} with port declarations")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match[2], re.M)
    if not declarations:
        fail(f"{netlist}: module {cell} declares no ports")
    ports = [name for _, _, name in declarations]
    text = "module model_top (" + ", ".join(ports) + ");\n"
    text += "".join(f"  {direction} {width} {name};\n" for direction, width, name in declarations)
    text += f"  {cell} u_model (" + ", ".join(f".{p}({p})" for p in ports) + ");\nendmodule\n"
    return text


def run_sta(libs, netlist, top, spef, sdc_text, work, tag):
    sdc = os.path.join(work, f"{tag}.sdc")
    with open(sdc, "w") as file:
        file.write(sdc_text)
    env = dict(os.environ, ARC_LIBS=" ".join(libs), ARC_NETLIST=netlist, ARC_TOP=top, ARC_SPEF=spef, ARC_SDC=sdc)
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(SCRIPT_DIR, "port_arcs.tcl")], env=env,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{tag}: sta did not run: {error}")
    with open(os.path.join(work, f"{tag}.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or "port_arcs: done" not in result.stdout:
        fail(f"{tag}: sta stopped (exit {result.returncode}); see {work}/{tag}.log")
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if errors:
        fail(f"{tag}: sta reported errors: {errors[0]}")
    slacks = {}
    for line in result.stdout.splitlines():
        if not line.startswith("port "):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{tag}: unread line: {line}")
        values = [INF if v == "INF" or abs(float(v)) > INF else float(v) for v in fields[3:]]
        slacks[fields[1]] = (fields[2], values)
    if not slacks:
        fail(f"{tag}: no ports")
    return slacks


def arcs(slacks, periods, port_clock):
    """(port, kind, edge) -> arc in ns, for each constrained port in a group."""
    result = {}
    for port, (direction, (max_rise, max_fall, min_rise, min_fall)) in slacks.items():
        if port not in port_clock or group_of(port) is None:
            continue
        period = periods[port_clock[port]]
        for edge, smax, smin in (("rise", max_rise, min_rise), ("fall", max_fall, min_fall)):
            if direction == "input":
                if smax < INF:
                    result[(port, "setup", edge)] = period - smax
                if smin < INF:
                    result[(port, "hold", edge)] = -smin
            elif direction == "output":
                if smax < INF:
                    result[(port, "clock to output max", edge)] = period - smax
                if smin < INF:
                    result[(port, "clock to output min", edge)] = smin
    return result


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def flat_arcs(views, cell, corner, macro, derate, work):
    sdc_text, periods, port_clock = arc_context(os.path.join(views, f"{cell}_func.sdc"), derate)
    netlist = os.path.join(views, f"{cell}.v")
    spef = os.path.join(views, f"{cell}_{corner}.spef")
    for path in (netlist, spef):
        if not os.path.isfile(path):
            fail(f"no view {path}")
    tag = f"flat_{corner}_{'derated' if derate else 'nominal'}"
    slacks = run_sta(kit_libs(corner, macro), netlist, cell, spef, sdc_text, work, tag)
    return arcs(slacks, periods, port_clock)


def model_arcs(views, cell, corner, lib, work):
    sdc_text, periods, port_clock = arc_context(os.path.join(views, f"{cell}_func.sdc"), True)
    top = os.path.join(work, f"model_{corner}_top.v")
    with open(top, "w") as file:
        file.write(wrapper(os.path.join(views, f"{cell}.v"), cell))
    if not os.path.isfile(lib):
        fail(f"no model {lib}")
    slacks = run_sta([lib], top, "model_top", "", sdc_text, work, f"model_{corner}")
    return arcs(slacks, periods, port_clock)


# Liberty rewriting

PIN_BLOCK = re.compile(r'^([ \t]*)pin\("([^"]+)"\) \{\n(.*?)^\1\}\n', re.S | re.M)
TIMING_BLOCK = re.compile(r'^([ \t]*)timing\(\) \{\n(.*?)^\1\}', re.S | re.M)


def rewrite_model(text, nominal, derated, cell):
    changed, missing = 0, []

    def timing(match, pin):
        nonlocal changed
        body = match[2]
        kind = re.search(r"timing_type : (\w+);", body)
        if not kind or kind[1] not in ("setup_rising", "hold_rising"):
            return match[0]
        check = "setup" if kind[1] == "setup_rising" else "hold"

        def value(constraint):
            nonlocal changed
            edge = "rise" if constraint[1] == "rise" else "fall"
            key = (pin, check, edge)
            if key not in nominal or key not in derated:
                missing.append(f"{pin} {check} {edge}")
                return constraint[0]
            changed += 1
            shifted = float(constraint[2]) + derated[key] - nominal[key]
            return f'{constraint[1]}_constraint(scalar) {{\n{constraint[3]}values("{shifted:.5f}");'

        body = re.sub(r'(rise|fall)_constraint\(scalar\) \{\n(?:(\s*)values\("([-0-9.eE+]+)"\);)',
                      lambda c: value((c[0], c[1], c[3], c[2])), body)
        return f"{match[1]}timing() {{\n{body}{match[1]}}}"

    def pin_block(match):
        pin, body = match[2], match[3]
        if group_of(pin) is not None:
            body = TIMING_BLOCK.sub(lambda t: timing(t, pin), body)
        return f'{match[1]}pin("{pin}") {{\n{body}{match[1]}}}\n'

    text = PIN_BLOCK.sub(pin_block, text)
    if missing:
        fail(f"{cell}: model arcs without flat timing: {', '.join(missing[:5])}")
    if changed == 0:
        fail(f"{cell}: no setup or hold value in the model")
    return text, changed


WRITE_MODEL = """foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_verilog {netlist}
link_design {cell}
read_spef {spef}
read_sdc {sdc}
write_timing_model -library_name {cell}_{corner} -cell_name {cell} {model}
puts "model_views: model written"
"""


def write_nominal(views, cell, corner, macro, keep_driving_cell, work):
    """write_timing_model's model of the views at one corner, in the context without derates."""
    sdc_text, _, _ = arc_context(os.path.join(views, f"{cell}_func.sdc"), False, port_exceptions=True)
    if keep_driving_cell:
        sdc_text += "set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]\n"
    sdc = os.path.join(work, f"write_{corner}.sdc")
    with open(sdc, "w") as file:
        file.write(sdc_text)
    netlist = os.path.join(views, f"{cell}.v")
    spef = os.path.join(views, f"{cell}_{corner}.spef")
    for path in (netlist, spef):
        if not os.path.isfile(path):
            fail(f"no view {path}")
    model = os.path.join(work, f"{cell}_{corner}.lib")
    if os.path.exists(model):
        os.remove(model)
    script = os.path.join(work, f"write_{corner}.tcl")
    with open(script, "w") as file:
        file.write(WRITE_MODEL.format(libs=" ".join(kit_libs(corner, macro)), netlist=netlist, cell=cell, spef=spef,
                                      sdc=sdc, corner=corner, model=model))
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"write {corner}: sta did not run: {error}")
    with open(os.path.join(work, f"write_{corner}.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or "model_views: model written" not in result.stdout or errors:
        fail(f"write {corner}: sta stopped (exit {result.returncode}) {errors[:1]}; see {work}/write_{corner}.log")
    if not os.path.isfile(model):
        fail(f"write {corner}: no model {model}")
    return model


def command_write(args):
    work = args.work or args.views.rstrip("/") + "_work"
    os.makedirs(work, exist_ok=True)
    out = args.out or args.views
    os.makedirs(out, exist_ok=True)
    for corner in args.corners:
        source = write_nominal(args.views, args.cell, corner, args.macro, args.keep_driving_cell, work)
        nominal = flat_arcs(args.views, args.cell, corner, args.macro, False, work)
        derated = flat_arcs(args.views, args.cell, corner, args.macro, True, work)
        with open(source) as file:
            text = file.read()
        text, changed = rewrite_model(text, nominal, derated, args.cell)
        header = (f"/* Timing model of {args.cell}, {corner} corner: written by OpenSTA's write_timing_model from the "
                  "views' netlist and SPEF, its setup and hold values given the on-chip variation of flat timing, "
                  "by scripts/model_views.py */\n")
        target = os.path.join(out, f"{args.cell}_{corner}.lib")
        with open(target, "w") as file:
            file.write(header + text)
        print(f"model_views: {target}: {changed} setup and hold values given on-chip variation")


def tolerance(flat):
    return max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(flat))


def command_check(args):
    work = os.path.join(args.work, args.level)
    os.makedirs(work, exist_ok=True)
    rows, misses, report = [], 0, []
    for corner in args.corners:
        lib = args.model or os.path.join(args.views, f"{args.cell}_{corner}.lib")
        flat = flat_arcs(args.views, args.cell, corner, args.macro, True, work)
        model = model_arcs(args.views, args.cell, corner, lib, work)
        for key in sorted(set(flat) ^ set(model)):
            side = "flat timing" if key in flat else "the model"
            report.append(f"model_views: {args.level} {corner}: {key[0]} {key[1]} {key[2]} only in {side}: FAIL")
            misses += 1
        for group, _ in GROUPS:
            for kind in ("setup", "hold", "clock to output max", "clock to output min"):
                keys = [k for k in flat if k in model and k[1] == kind and group_of(k[0]) == group]
                if not keys:
                    continue
                worst_key = max(keys, key=lambda k: abs(model[k] - flat[k]))
                worst = model[worst_key] - flat[worst_key]
                over = [k for k in keys if abs(model[k] - flat[k]) > tolerance(flat[k])]
                misses += len(over)
                flat_values = [flat[k] for k in keys]
                model_values = [model[k] for k in keys]
                pick = max if kind != "clock to output min" else min
                rows.append((corner, group, kind, len(keys), pick(flat_values), pick(model_values),
                             max(flat_values) - min(flat_values), max(model_values) - min(model_values),
                             worst, f"{worst_key[0]} {worst_key[2]}", tolerance(flat[worst_key]),
                             "FAIL" if over else "pass"))
                for k in over[:3]:
                    report.append(f"model_views: {args.level} {corner}: {k[0]} {kind} {k[2]}: model "
                                  f"{model[k]:.4f} flat {flat[k]:.4f} ns, difference {model[k] - flat[k]:+.4f} over "
                                  f"{tolerance(flat[k]):.4f}: FAIL")
        for group, _ in GROUPS:
            if not any(r[0] == corner and r[1] == group for r in rows):
                report.append(f"model_views: {args.level} {corner}: no arcs in the {group} group: FAIL")
                misses += 1
    lines = [f"model_views: level {args.level}, cell {args.cell}, views {args.views}",
             f"model_views: tolerance max({TOLERANCE_NS * 1000:.0f} ps, {TOLERANCE_FRACTION * 100:.0f}% of the flat arc)",
             "corner | group | arc | ports x edges | worst flat | worst model | spread flat | spread model | "
             "largest difference | at | bound | result"]
    for r in rows:
        lines.append(f"{r[0]} | {r[1]} | {r[2]} | {r[3]} | {r[4]:.4f} | {r[5]:.4f} | {r[6]:.4f} | {r[7]:.4f} | "
                     f"{r[8]:+.4f} | {r[9]} | {r[10]:.4f} | {r[11]}")
    lines += report
    lines.append(f"model_views: {args.level}: {len(rows)} groups and arcs, {misses} misses: "
                 f"{'FAIL' if misses else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write")
    check = sub.add_parser("check")
    for p in (write, check):
        p.add_argument("--views", required=True)
        p.add_argument("--cell", required=True)
        p.add_argument("--macro", required=True)
        p.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    write.add_argument("--work", help="the folder for write_timing_model's models, by default VIEWS_work")
    write.add_argument("--out", help="the folder for the models, by default the views'")
    write.add_argument("--keep-driving-cell", action="store_true")
    check.add_argument("--level", required=True)
    check.add_argument("--model", help="a model to read in place of the views' own (one corner)")
    check.add_argument("--work", default="build/model_check")
    check.add_argument("--report")
    args = parser.parse_args()
    if args.command == "check" and args.model and len(args.corners) != 1:
        fail("--model takes one corner")
    (command_write if args.command == "write" else command_check)(args)


if __name__ == "__main__":
    main()
