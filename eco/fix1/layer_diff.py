# Mask layers changed by a metal revision
# Run: klayout -b -r eco/fix1/layer_diff.py -rd START=start.gds -rd REVISION=new.gds -rd REPORT=diff.txt
#      [-rd PICTURE=diff.png -rd WINDOW=x0,y0,x1,y1 (um)]
import sys
import pya

# Layers that the change may draw on: signal metal and cuts from Metal1 to Metal5, with their pin and text purposes
METAL = {(8, 0), (8, 2), (8, 25), (19, 0), (10, 0), (10, 2), (10, 25), (29, 0), (30, 0), (30, 2), (30, 25),
         (49, 0), (50, 0), (50, 2), (50, 25), (66, 0), (67, 0), (67, 2), (67, 25)}


def fail(message):
    print(f"layer_diff: FAIL, {message}")
    sys.exit(1)


def top_of(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


start_layout, start_top = top_of(START)
layout, top = top_of(REVISION)
if abs(start_layout.dbu - layout.dbu) > 1e-9:
    fail("the two layouts have different database units")

# Compare each layer of either layout, flattened, in deep mode
keys = {(info.layer, info.datatype) for info in start_layout.layer_infos()} | \
       {(info.layer, info.datatype) for info in layout.layer_infos()}
rows = []
changed = {}
store = pya.DeepShapeStore()
store.threads = 4
for layer, datatype in sorted(keys):
    old = pya.Region(start_top.begin_shapes_rec(start_layout.layer(layer, datatype)), store)
    new = pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)), store)
    difference = old ^ new
    area = difference.area() * layout.dbu * layout.dbu
    if not difference.is_empty():
        changed[(layer, datatype)] = difference
    rows.append((layer, datatype, old.count(), new.count(), area))
    print(f"layout_diff: layer {layer}/{datatype} compared", flush=True)

with open(REPORT, "w") as report:
    report.write(f"# Layers of {REVISION} against {START}, written by eco/fix1/layer_diff.py\n")
    report.write("layer datatype shapes_start shapes_revision xor_area_um2\n")
    for layer, datatype, old_count, new_count, area in rows:
        report.write(f"{layer} {datatype} {old_count} {new_count} {area:.3f}\n")

outside = sorted(key for key in changed if key not in METAL)
for layer, datatype in sorted(changed):
    print(f"layer_diff: {layer}/{datatype} differs, {changed[(layer, datatype)].area() * layout.dbu ** 2:.3f} um2")

# Draw the changes over the revision in a window
if "PICTURE" in globals():
    view = pya.LayoutView()
    view.load_layout(REVISION, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for node in view.each_layer():
        node.dither_pattern = 1
        node.frame_color = 0xd0d0d0
        node.fill_color = 0xe8e8e8
    shown = view.active_cellview().layout()
    marks = shown.layer(1000, 0)
    for region in changed.values():
        shown.top_cell().shapes(marks).insert(region)
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    x0, y0, x1, y1 = (float(value) for value in WINDOW.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    view.save_image(PICTURE, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
    print(f"layer_diff: wrote {PICTURE}")

if outside:
    fail(f"layers outside Metal1 to Metal5 differ: {outside}")
print(f"layer_diff: PASS, {len(changed)} of {len(rows)} layers differ, all signal metal and cuts")
