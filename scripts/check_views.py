import argparse
import json
import os
import re
import sys

supplies = {"VDD": "power", "VSS": "ground"}

arguments = argparse.ArgumentParser()
arguments.add_argument("--rtl-ports", required=True, help="yosys JSON of the top module")
arguments.add_argument("--top", default="delta_scheduler")
arguments.add_argument("--lef", required=True)
arguments.add_argument("--liberty", nargs="+", required=True)
arguments.add_argument("--keepout-size", type=float, required=True,
                       help="side in um of the square keep-out at the outline's south-east corner")
arguments.add_argument("--keepout-layers", nargs="+", required=True,
                       help="layers on which the top may place and route in the keep-out")
options = arguments.parse_args()

failures = []


def fail(item, text):
    failures.append((item, text))


def bus_ports(bits):
    # name -> (direction, indices or None for a scalar), from (name, index or None, direction)
    ports = {}
    for name, index, direction in bits:
        directions, indices = ports.setdefault(name, (set(), set()))
        directions.add(direction)
        indices.add(index)
    return ports


# rtl
rtl = {}
try:
    with open(options.rtl_ports) as source:
        module = json.load(source)["modules"][options.top]
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        scalar = width == 1 and "offset" not in port
        rtl[name] = (port["direction"], None if scalar else set(range(offset, offset + width)))
except (OSError, ValueError, KeyError) as error:
    fail("rtl", "cannot read the top's ports from %s: %s" % (options.rtl_ports, error))
if not rtl and not failures:
    fail("rtl", "the top module %s has no ports" % options.top)


def compare(view, ports, view_supplies):
    for name, (direction, indices) in sorted(rtl.items()):
        if name not in ports:
            fail("%s:%s" % (view, name), "port missing")
            continue
        directions, view_indices = ports[name]
        if directions != {direction}:
            fail("%s:%s" % (view, name), "direction %s, the RTL's %s" % ("/".join(sorted(directions)), direction))
        if indices is None and view_indices != {None}:
            fail("%s:%s" % (view, name), "a bus of %d bits, a scalar in the RTL" % len(view_indices - {None}))
        elif indices is not None and view_indices != indices:
            listed = sorted(index for index in view_indices if index is not None)
            found = "%d bits within [%d:%d]" % (len(listed), max(listed), min(listed)) if listed else "no bits"
            fail("%s:%s" % (view, name), "%s, the RTL's [%d:%d]" % (found, max(indices), min(indices)))
    for name in sorted(set(ports) - set(rtl)):
        fail("%s:%s" % (view, name), "port that the RTL lacks")
    if view_supplies != supplies:
        fail("%s:supply" % view, "supply pins %s, expected %s" % (view_supplies, supplies))


# the keep-out: open to the top on its layers, and left out of the outline that OVERLAP gives
def shapes_of(item, body):
    # LAYER and RECT statements of an OBS or PORT body -> [(layer, (left, bottom, right, top))]
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        try:
            if match is None or layer is None:
                raise ValueError
            shapes.append((layer, tuple(round(float(value) * 1000) for value in match.groups())))
        except ValueError:
            fail(item, "unparsed line: %s" % line)
    return shapes


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def covered_area(rects, region):
    # area of the region that the union of the rectangles covers, on the grid that their edges cut it into
    xs = sorted({region[0], region[2]} | {x for rect in rects for x in (rect[0], rect[2]) if region[0] < x < region[2]})
    ys = sorted({region[1], region[3]} | {y for rect in rects for y in (rect[1], rect[3]) if region[1] < y < region[3]})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(rect[0] <= x0 and rect[2] >= x1 and rect[1] <= y0 and rect[3] >= y1 for rect in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_keepout(view, body, pins):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, flags=re.M)
    if size is None:
        fail("%s:outline" % view, "no SIZE")
        return
    width, height = (round(float(value) * 1000) for value in size.groups())
    side = round(options.keepout_size * 1000)
    keepout = (width - side, 0, width, side)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.M | re.S)
    obstructions = shapes_of("%s:obstructions" % view, obs.group(1)) if obs else []
    if obs is None:
        fail("%s:obstructions" % view, "no OBS section")
    for layer in sorted({layer for layer, rect in obstructions if layer in options.keepout_layers}):
        inside = [rect for name, rect in obstructions if name == layer and overlaps(rect, keepout)]
        if inside:
            fail("%s:keepout_%s" % (view, layer), "%d obstructions reach into the keep-out %s, first %s" % (
                len(inside), " ".join("%.3f" % (value / 1000) for value in keepout),
                " ".join("%.3f" % (value / 1000) for value in inside[0])))
    outline = [rect for name, rect in obstructions if name == "OVERLAP"]
    open_area = width * height - side * side
    in_corner = covered_area(outline, keepout)
    covered = covered_area(outline, (0, 0, width, height)) - in_corner
    if in_corner or covered != open_area:
        fail("%s:outline" % view, "OVERLAP shapes cover %.1f of the %.1f um2 outside the keep-out and %.1f um2 inside it" % (
            covered / 1e6, open_area / 1e6, in_corner / 1e6))
    for name, pin_body, end in pins:
        for layer, rect in shapes_of("%s:%s" % (view, name), "\n".join(
                line for line in pin_body.splitlines() if re.match(r"\s*(LAYER|RECT)\b", line))):
            if layer in options.keepout_layers and overlaps(rect, keepout):
                fail("%s:keepout_pin" % view, "pin %s on %s lies in the keep-out" % (name, layer))
    print("%s: keep-out %s checked on %s, outline of %d OVERLAP shapes" % (
        view, " ".join("%.3f" % (value / 1000) for value in keepout), " ".join(options.keepout_layers), len(outline)))


# lef
view = os.path.basename(options.lef)
try:
    with open(options.lef) as source:
        text = source.read()
except OSError as error:
    text = ""
    fail(view, "cannot read: %s" % error)
macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (options.top, options.top), text, flags=re.M | re.S)
if text and macro is None:
    fail(view, "no MACRO %s" % options.top)
elif macro is not None:
    bits = []
    lef_supplies = {}
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", macro.group(1), flags=re.M | re.S)
    for name, body, end in pins:
        if end != name:
            fail("%s:%s" % (view, name), "pin closed as %s" % end)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, flags=re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, flags=re.M)
        if direction is None or use is None:
            fail("%s:%s" % (view, name), "pin without DIRECTION or USE")
            continue
        if use.group(1) in ("POWER", "GROUND"):
            lef_supplies[name] = use.group(1).lower()
            continue
        if use.group(1) != "SIGNAL":
            fail("%s:%s" % (view, name), "USE %s" % use.group(1))
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.append((base, index, direction.group(1).lower()))
    if not pins:
        fail(view, "no pins")
    compare(view, bus_ports(bits), lef_supplies)
    check_keepout(view, macro.group(1), pins)


# liberty
token_pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]+\-!]+|[(){}:;,]')


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_group(tokens, position):
    # tokens[position] is the group's name; returns (group, next position)
    name = tokens[position]
    if tokens[position + 1] != "(":
        raise ValueError("group %s without arguments" % name)
    position += 2
    values = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            values.append(tokens[position].strip('"'))
        position += 1
    position += 1
    group = {"kind": name, "values": values, "attributes": {}, "groups": []}
    if tokens[position] == ";":
        return group, position + 1
    if tokens[position] != "{":
        raise ValueError("group %s(%s) not opened" % (name, ",".join(values)))
    position += 1
    while tokens[position] != "}":
        if tokens[position + 1] == ":":
            value = tokens[position + 2].strip('"')
            group["attributes"][tokens[position]] = value
            position += 3
            if tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            child, position = parse_group(tokens, position)
            group["groups"].append(child)
        else:
            raise ValueError("unexpected %s in %s(%s)" % (tokens[position], name, ",".join(values)))
    return group, position + 1


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def timing_types(group):
    found = set()
    for timing in children(group, "timing"):
        found.add(timing["attributes"].get("timing_type", "combinational"))
    return found


for path in options.liberty:
    view = os.path.basename(path)
    try:
        with open(path) as source:
            tokens = token_pattern.findall(strip_comments(source.read()))
        library, end = parse_group(tokens, 0)
        if library["kind"] != "library" or end != len(tokens):
            raise ValueError("not one library group")
    except (OSError, ValueError, IndexError) as error:
        fail(view, "cannot read: %s" % error)
        continue
    cells = [cell for cell in children(library, "cell") if cell["values"] == [options.top]]
    if len(cells) != 1:
        fail(view, "%d cells named %s" % (len(cells), options.top))
        continue
    cell = cells[0]
    types = {group["values"][0]: group["attributes"] for group in children(library, "type")}
    bits = []
    arcs = set()
    clocks = {}
    for pin in children(cell, "pin"):
        name = pin["values"][0]
        bits.append((name, None, pin["attributes"].get("direction", "none")))
        arcs |= timing_types(pin)
        if pin["attributes"].get("clock") == "true":
            clocks[name] = pin["attributes"].get("capacitance")
    for bus in children(cell, "bus"):
        name = bus["values"][0]
        kind = types.get(bus["attributes"].get("bus_type"))
        if kind is None:
            fail("%s:%s" % (view, name), "bus without a type")
            continue
        first, last = int(kind["bit_from"]), int(kind["bit_to"])
        if int(kind["bit_width"]) != abs(first - last) + 1:
            fail("%s:%s" % (view, name), "type of %s bits from %d to %d" % (kind["bit_width"], first, last))
        members = children(bus, "pin")
        for member in members:
            match = re.fullmatch(r"%s\[(\d+)\]" % re.escape(name), member["values"][0])
            if match is None:
                fail("%s:%s" % (view, name), "member pin %s" % member["values"][0])
                continue
            direction = member["attributes"].get("direction", bus["attributes"].get("direction", "none"))
            bits.append((name, int(match.group(1)), direction))
            arcs |= timing_types(member)
        declared = set(range(min(first, last), max(first, last) + 1))
        listed = {int(member["values"][0].rsplit("[", 1)[1].rstrip("]")) for member in members if "[" in member["values"][0]}
        if listed and listed != declared:
            fail("%s:%s" % (view, name), "member pins %d of the type's %d bits" % (len(listed), len(declared)))
    liberty_supplies = {}
    for pg_pin in children(cell, "pg_pin"):
        kind = pg_pin["attributes"].get("pg_type", "")
        liberty_supplies[pg_pin["values"][0]] = kind.replace("primary_", "")
    compare(view, bus_ports(bits), liberty_supplies)

    # what the top needs of a block model
    for timing_type, label in (("setup_rising", "setup"), ("hold_rising", "hold"), ("rising_edge", "clock-to-output")):
        if timing_type not in arcs:
            fail("%s:arcs" % view, "no %s arc" % label)
    for name in ("clk", "pclk"):
        capacitance = clocks.get(name)
        try:
            if capacitance is None or float(capacitance) <= 0:
                raise ValueError
        except ValueError:
            fail("%s:%s" % (view, name), "clock pin without capacitance (%s)" % capacitance)
    try:
        if float(cell["attributes"]["cell_leakage_power"]) <= 0:
            raise ValueError
    except (KeyError, ValueError):
        fail("%s:leakage" % view, "no cell_leakage_power")
    print("%s: %d ports, %d bits, arcs %s, leakage %s" % (view, len(bus_ports(bits)), len(bits),
          " ".join(sorted(arcs)), cell["attributes"].get("cell_leakage_power")))

for item, text in failures:
    print("FAIL %s %s" % (item, text))
print("check_views %s: RTL top with %d ports against %s and %d Liberty files" % (
    "FAIL" if failures else "PASS", len(rtl), os.path.basename(options.lef), len(options.liberty)))
sys.exit(1 if failures else 0)
