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
