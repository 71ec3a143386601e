import os
import re
import sys

import klayout.db as db

removed_layers = ["M8", "M9", "V7", "V8"]
gds_path = sys.argv[1] if len(sys.argv) > 1 else "build/delta_scheduler/final.gds"
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lyt_path = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")

failures = 0


def item(ok, name, detail):
    global failures
    print("%s %-16s %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


def finish():
    print("check_gds_layers %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


# gds numbers of the removed layers, from the kit's lef and def layer map
numbers = {layer: set() for layer in removed_layers}
unparsed = []
try:
    with open(lyt_path) as lyt:
        maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", lyt.read())
except OSError as error:
    maps = []
    unparsed.append("cannot read %s: %s" % (lyt_path, error))
for entry in re.findall(r"'([^']*)'", " ".join(maps)):
    match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if match is None:
        unparsed.append("unparsed entry %r" % entry)
    elif match.group(1).split(".")[0] in numbers:
        numbers[match.group(1).split(".")[0]].add(int(match.group(2)))
unmapped = [layer for layer in removed_layers if not numbers[layer]]
used = ", ".join("%s %s" % (layer, "/".join(str(n) for n in sorted(numbers[layer]))) for layer in removed_layers)
if unmapped or unparsed:
    item(False, "layer_map", "; ".join(unparsed + ["unmapped: %s" % " ".join(unmapped)] if unmapped else unparsed))
else:
    item(True, "layer_map", "gds layers %s, every datatype, from %s" % (used, lyt_path))

# layout
layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    item(False, "gds_file", "cannot read %s: %s" % (gds_path, str(error).splitlines()[0]))
    finish()
item(True, "gds_file", "%s, %d cells" % (gds_path, layout.cells()))
tops = list(layout.top_cells())
names = " ".join(cell.name for cell in tops[:3]) + (" and %d more" % (len(tops) - 3) if len(tops) > 3 else "")
item(bool(tops), "top_cell", names if tops else "no top cell")
if not tops:
    finish()

# shapes through the whole hierarchy, on any datatype of each layer number
counts = {layer: 0 for layer in removed_layers}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for layer in removed_layers:
        if info.layer in numbers[layer]:
            for top in tops:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    counts[layer] += 1
                    iterator.next()
for layer in removed_layers:
    item(counts[layer] == 0 and not unmapped, "layer_" + layer, "%s: %d shapes (gds %s)" % (layer, counts[layer], "/".join(str(n) for n in sorted(numbers[layer])) or "unmapped"))

finish()
