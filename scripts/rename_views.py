#!/usr/bin/env python3
"""Alrescha-HDR: hand-off views under a cell name of their own, and the proof that nothing else changed.

  rename_views.py rename --from DIR --old NAME --to DIR --new NAME
      Copies each view of cell OLD in the first folder to the second under cell NEW: file names, the GDS top cell
      (by KLayout), the LEF MACRO, FOREIGN and END lines, the netlist's module, the DEF and SPEF design, the SDCs'
      current_design, the Liberty library, cell and heading, and the spare list's heading.
  rename_views.py check --from DIR --old NAME --to DIR --new NAME
      Each text view of NEW has as many lines as OLD's, and each line that differs names NEW where OLD's names OLD
      at one of the places above and is otherwise equal; no such place still names OLD. The GDS has one top cell
      named NEW, the same other cells, and an empty XOR with OLD's top cell on every layer. Exit status 1 on any
      difference, on a missing view, or on a view with no place that names the cell.

The GDS needs KLayout's Python module ($PYTHON_EXE, or python3 where it imports).
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
VIEWS = ([".gds", ".lef", ".v", ".def", "_func.sdc", "_shift.sdc", "_spares.csv"]
         + [f"_{c}.lib" for c in CORNERS] + [f"_{c}.spef" for c in CORNERS])
# Places that name the cell, by view: the name is the group "name"
SITES = {
    ".lef": [r"^MACRO (?P<name>\S+)$", r"^  FOREIGN (?P<name>\S+) 0 0 ;$", r"^END (?P<name>\S+)$"],
    ".v": [r"^module (?P<name>\S+) ?\("],
    ".def": [r"^DESIGN (?P<name>\S+) ;$"],
    ".sdc": [r"^current_design (?P<name>\S+)$"],
    ".csv": [r"^# Spare cells of (?P<name>[^,]+), written by "],
    ".spef": [r'^\*DESIGN "(?P<name>[^"]+)"$'],
    ".lib": [r"^/\* Timing model of (?P<name>[^,]+), ", r"^library \((?P<name>.+)_(?:slow|typ|fast)\) \{$",
             r'^  cell \("(?P<name>[^"]+)"\) \{$'],
}


def fail(message):
    print(f"rename_views: {message}")
    print("rename_views: FAIL")
    sys.exit(1)


def sites_of(view):
    for suffix, patterns in SITES.items():
        if view.endswith(suffix):
            return [re.compile(p) for p in patterns]
    raise KeyError(view)


def rename_line(line, patterns, old, new):
    for pattern in patterns:
        match = pattern.match(line)
        if match and match["name"] == old:
            return line[:match.start("name")] + new + line[match.end("name"):], True
    return line, False


def python_with_klayout():
    for python in (os.environ.get("PYTHON_EXE"), sys.executable, "python3"):
        if python and subprocess.run([python, "-c", "import klayout.db"], capture_output=True).returncode == 0:
            return python
    fail("no Python with KLayout's module (set PYTHON_EXE)")


GDS_RENAME = r"""
import sys, klayout.db as db
source, target, old, new = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != old:
    print("rename_views: %s: top cells %s, expected one named %s" % (source, [t.name for t in tops], old))
    sys.exit(1)
tops[0].name = new
layout.write(target)
"""

GDS_CHECK = r"""
import sys, klayout.db as db
source, target, old, new = sys.argv[1:5]
layouts = []
for path, name in ((source, old), (target, new)):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        print("rename_views: %s: top cells %s, expected one named %s" % (path, [t.name for t in tops], name))
        sys.exit(1)
    layouts.append((layout, tops[0]))
(a, top_a), (b, top_b) = layouts
cells_a = sorted(c.name for c in a.each_cell() if c.cell_index() != top_a.cell_index())
cells_b = sorted(c.name for c in b.each_cell() if c.cell_index() != top_b.cell_index())
if cells_a != cells_b:
    print("rename_views: the GDS's cells other than the top differ: %d against %d" % (len(cells_a), len(cells_b)))
    sys.exit(1)
if a.dbu != b.dbu:
    print("rename_views: database units differ")
    sys.exit(1)
layers = sorted(set((i.layer, i.datatype) for i in a.layer_infos()) | set((i.layer, i.datatype) for i in b.layer_infos()))
store = db.DeepShapeStore()
total = 0
for layer, datatype in layers:
    regions = []
    for layout, top in ((a, top_a), (b, top_b)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    count = xor.count()
    total += count
    print("rename_views: GDS layer %d/%d: %d shapes against %d, XOR %d" % (layer, datatype, regions[0].count(), regions[1].count(), count))
print("rename_views: GDS XOR over %d layers: %d shapes" % (len(layers), total))
sys.exit(1 if total else 0)
"""


def command_rename(args):
    os.makedirs(args.to_dir, exist_ok=True)
    for view in VIEWS:
        source = os.path.join(args.from_dir, args.old + view)
        target = os.path.join(args.to_dir, args.new + view)
        if not os.path.isfile(source):
            fail(f"no view {source}")
        if view == ".gds":
            result = subprocess.run([python_with_klayout(), "-c", GDS_RENAME, source, target, args.old, args.new],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{source}: {result.stdout}{result.stderr}")
            continue
        patterns, renamed = sites_of(view), 0
        with open(source) as src, open(target, "w") as dst:
            for line in src:
                text, changed = rename_line(line.rstrip("\n"), patterns, args.old, args.new)
                renamed += changed
                dst.write(text + ("\n" if line.endswith("\n") else ""))
        if renamed == 0:
            fail(f"{source}: no place names {args.old}")
        print(f"rename_views: {target}: {renamed} places renamed")


def check_text(source, target, view, old, new):
    patterns, renamed, number = sites_of(view), 0, 0
    with open(source) as src, open(target) as dst:
        while True:
            a, b = src.readline(), dst.readline()
            if not a and not b:
                break
            number += 1
            if not a or not b:
                return f"{target}: {'more' if b else 'fewer'} lines than {source}"
            a, b = a.rstrip("\n"), b.rstrip("\n")
            back, named_new = rename_line(b, patterns, new, old)
            if a == b:
                if rename_line(a, patterns, old, new)[1]:
                    return f"{target}:{number}: still names {old}: {b}"
                continue
            if not named_new or back != a:
                return f"{target}:{number}: differs beyond the name: '{b}' against '{a}'"
            renamed += 1
    if renamed == 0:
        return f"{target}: no place names {new}"
    print(f"rename_views: {target}: {number} lines, {renamed} differ from {os.path.basename(source)}, each in the name only")
    return None


def command_check(args):
    errors = []
    for view in VIEWS:
        source = os.path.join(args.from_dir, args.old + view)
        target = os.path.join(args.to_dir, args.new + view)
        missing = [path for path in (source, target) if not os.path.isfile(path)]
        if missing:
            errors += [f"no view {path}" for path in missing]
            continue
        if view == ".gds":
            result = subprocess.run([python_with_klayout(), "-c", GDS_CHECK, source, target, args.old, args.new],
                                    capture_output=True, text=True)
            lines = result.stdout.splitlines()
            print("\n".join(line for line in lines if "XOR over" in line or "top cells" in line or "differ" in line))
            if result.returncode != 0 or not any("XOR over" in line for line in lines):
                errors.append(f"{target}: GDS against {source}: {(lines or [result.stderr.strip()])[-1]}")
            continue
        error = check_text(source, target, view, args.old, args.new)
        if error:
            errors.append(error)
    stray = sorted(set(os.listdir(args.to_dir)) - {args.new + view for view in VIEWS} - {"rename.done"})
    if stray:
        errors.append(f"{args.to_dir}: files that are no view of {args.new}: {', '.join(stray[:5])}")
    for error in errors:
        print(f"rename_views: {error}")
    print(f"rename_views: {len(VIEWS)} views of {args.new} against {args.old}: {'FAIL' if errors else 'PASS'}")
    sys.exit(1 if errors else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["rename", "check"])
    parser.add_argument("--from", dest="from_dir", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--to", dest="to_dir", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()
    if args.old == args.new:
        fail("the new name is the old one")
    (command_rename if args.command == "rename" else command_check)(args)


if __name__ == "__main__":
    main()
