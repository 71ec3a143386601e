import argparse
import re
import sys

from netlist import Netlist, model_outputs

chain_count = 8
length_tolerance = 0.05
messages_per_chain = 10

scan_flop = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
lockup_latch = re.compile(r"^DLLx\d+_ASAP7_75t_(L|SL|R)$")
buffer = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
clock_gate = re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$")

arguments = argparse.ArgumentParser()
arguments.add_argument("netlist")
arguments.add_argument("chains")
arguments.add_argument("models", nargs="+")
arguments.add_argument("--lengths", required=True)
options = arguments.parse_args()

failures = []


def fail(chain, text):
    failures.append((chain, text))


def element_pins(master):
    if scan_flop.match(master):
        return "SI", "QN"
    return "D", "Q"


# scan file: setup, chain, lockup and element records
applied = {"scan_en": ["1"], "clk": ["tester_clock", "10ns"], "pclk": ["tester_clock", "10ns"],
           "rst_n": ["1"], "presetn": ["1"], "clock_gates": ["open"], "macro_chip_enables": ["off"]}
chains = {}
declared = {}
lockups = {}
setup = {}
try:
    with open(options.chains) as source:
        lines = source.readlines()
except OSError as error:
    lines = []
    fail(None, "cannot read the scan file: %s" % error)
listed = {}
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    kind = fields[0]
    if kind == "setup" and len(fields) >= 3:
        setup[fields[1]] = fields[2:]
        continue
    if kind == "chain" and len(fields) == 7 and fields[1].isdigit() and fields[4].isdigit() and fields[5].isdigit():
        index = int(fields[1])
        if fields[2] != "scan_in[%d]" % index or fields[3] != "scan_out[%d]" % index:
            fail(index, "runs from %s to %s" % (fields[2], fields[3]))
        if fields[6] != ("inverted" if int(fields[4]) % 2 else "true"):
            fail(index, "output given as %s for %s scan flops" % (fields[6], fields[4]))
        declared[index] = (int(fields[4]), int(fields[5]))
        continue
    if kind == "lockup" and len(fields) == 7 and fields[1].isdigit() and fields[2].isdigit():
        lockups[(int(fields[1]), int(fields[2]))] = (fields[3].replace("\\", ""), fields[5], fields[6])
        continue
    if kind != "element" or len(fields) != 6 or not fields[1].isdigit() or not fields[2].isdigit():
        fail(None, "scan file line %d not understood: %s" % (number, line.strip()))
        continue
    index = int(fields[1])
    position = int(fields[2])
    instance = fields[3].replace("\\", "")
    element = {"position": position, "instance": instance, "master": fields[4], "clock": fields[5]}
    if index >= chain_count:
        fail(None, "scan file line %d: chain %d beyond scan_in[%d:0]" % (number, index, chain_count - 1))
        continue
    if instance in listed:
        fail(index, "%s listed twice (also chain %d position %d)" % (instance, *listed[instance]))
    listed[instance] = (index, position)
    chains.setdefault(index, []).append(element)

# the testbench applies exactly this setup
if setup != applied:
    fail(None, "scan file gives the setup %s, the testbench applies %s" % (setup, applied))
for index in range(chain_count):
    if index not in declared:
        fail(index, "no chain record")

for index in chains:
    chains[index].sort(key=lambda element: element["position"])
    positions = [element["position"] for element in chains[index]]
    if positions != list(range(len(positions))):
        fail(index, "positions are not 0 to %d without gaps or repeats" % (len(positions) - 1))
    for element in chains[index]:
        if not (scan_flop.match(element["master"]) or lockup_latch.match(element["master"])):
            fail(index, "position %d %s: master %s is neither a scan flop nor a lockup latch"
                 % (element["position"], element["instance"], element["master"]))
for index in range(chain_count):
    if index not in chains:
        fail(index, "no elements in the scan file")

# lockup records against the latches in the element list
for index, elements in chains.items():
    for element in elements:
        if lockup_latch.match(element["master"]) and (index, element["position"]) not in lockups:
            fail(index, "position %d %s: latch without a lockup record" % (element["position"], element["instance"]))
for (index, position), (name, before, after) in sorted(lockups.items()):
    elements = {element["position"]: element for element in chains.get(index, [])}
    latch = elements.get(position)
    if latch is None or latch["instance"] != name or not lockup_latch.match(latch["master"]):
        fail(index, "lockup record at position %d names %s, which is not the latch there" % (position, name))
        continue
    earlier = elements.get(position - 1)
    later = elements.get(position + 1)
    if earlier is None or later is None or earlier["clock"] != before or later["clock"] != after:
        fail(index, "lockup at position %d hands %s to %s, the elements around it do not" % (position, before, after))

# netlist
try:
    netlist = Netlist(options.netlist)
except (OSError, ValueError, IndexError) as error:
    print("FAIL structure: cannot read the netlist %s: %s" % (options.netlist, error))
    netlist = None
if netlist is not None:
    outputs = model_outputs(options.models)
    unmodelled = sorted({master for master, _ in netlist.instances.values() if master not in outputs})
    if unmodelled:
        fail(None, "masters without a simulation model: %s" % ", ".join(unmodelled))
    drivers = netlist.drivers(outputs)


def source(net, through_clock_gates=False):
    # walk back from a net over buffers (and clock gates) to the cell or port that drives it
    passed = []
    while len(passed) < 1000:
        root = netlist.find(net)
        driven = drivers.get(root, [])
        if not driven:
            return ("undriven", net, passed)
        if len(driven) > 1:
            names = ["%s/%s" % pair if pair[0] else "port %s" % pair[1] for pair in driven]
            return ("contention", "%s, driven by %s" % (net, ", ".join(names[:4])), passed)
        instance, pin = driven[0]
        if instance is None:
            return ("port", pin, passed)
        master, pins = netlist.instances[instance]
        if buffer.match(master) and "A" in pins:
            passed.append(instance)
            net = pins["A"]
            continue
        if through_clock_gates and clock_gate.match(master) and "CLK" in pins:
            passed.append(instance)
            net = pins["CLK"]
            continue
        return ("cell", (instance, pin), passed)
    return ("loop", net, passed)


def describe(found):
    kind, where, passed = found
    over = " over %d buffers" % len(passed) if passed else ""
    if kind == "cell":
        return "%s/%s (%s)%s" % (where[0], where[1], netlist.instances[where[0]][0], over)
    if kind == "port":
        return "port %s%s" % (where, over)
    return "%s on net %s%s" % (kind, where, over)


if netlist is not None:
    for index, elements in sorted(chains.items()):
        messages = []
        previous = ("port", "scan_in[%d]" % index)
        previous_clock = None
        for element in elements:
            name = element["instance"]
            label = "position %d %s" % (element["position"], name)
            if name not in netlist.instances:
                messages.append("%s: not in the netlist" % label)
                previous = None
                continue
            master, pins = netlist.instances[name]
            if master != element["master"]:
                messages.append("%s: master %s in the netlist, %s in the scan file" % (label, master, element["master"]))
            input_pin, output_pin = element_pins(master)
            if input_pin not in pins:
                messages.append("%s: %s not connected" % (label, input_pin))
            elif previous is not None:
                found = source(pins[input_pin])
                if found[0] != previous[0] or found[1] != previous[1]:
                    expected = "port %s" % previous[1] if previous[0] == "port" else "%s/%s" % previous[1]
                    messages.append("%s: %s comes from %s, not from %s" % (label, input_pin, describe(found), expected))
            if scan_flop.match(master):
                found = source(pins.get("SE", "unconnected SE"))
                if found[:2] != ("port", "scan_en"):
                    messages.append("%s: SE comes from %s, not from port scan_en" % (label, describe(found)))
            found = source(pins.get("CLK", "unconnected CLK"), through_clock_gates=True)
            if found[:2] != ("port", element["clock"]):
                messages.append("%s: CLK comes from %s, not from port %s" % (label, describe(found), element["clock"]))
            if scan_flop.match(master):
                if previous_clock is not None and previous_clock != element["clock"]:
                    messages.append("%s: clock changes from %s to %s without a lockup latch" % (label, previous_clock, element["clock"]))
                previous_clock = element["clock"]
            else:
                previous_clock = None
            previous = ("cell", (name, output_pin))
        port = "scan_out[%d]" % index
        if port not in netlist.ports:
            messages.append("no port %s" % port)
        elif previous is not None:
            found = source(port)
            if found[0] != previous[0] or found[1] != previous[1]:
                messages.append("%s comes from %s, not from %s/%s" % (port, describe(found), *previous[1]))
        for message in messages[:messages_per_chain]:
            fail(index, message)
        if len(messages) > messages_per_chain:
            fail(index, "%d more" % (len(messages) - messages_per_chain))

    unchained = sorted(name for name, (master, _) in netlist.instances.items()
                       if scan_flop.match(master) and name not in listed)
    if unchained:
        fail(None, "%d scan flops of the netlist are on no chain: %s" % (len(unchained), ", ".join(unchained[:10])))

# lengths and inversion: the shift takes the scan file's declared length, which must equal its element list
lengths = {index: counts[0] for index, counts in declared.items()}
for index, elements in chains.items():
    flops = sum(1 for element in elements if scan_flop.match(element["master"]))
    latches = len(elements) - flops
    if index in declared and declared[index] != (flops, latches):
        fail(index, "chain record gives %d scan flops and %d latches, the element list %d and %d"
             % (*declared[index], flops, latches))
if lengths:
    average = sum(lengths.values()) / len(lengths)
    for index, length in sorted(lengths.items()):
        if abs(length - average) > length_tolerance * average:
            fail(index, "%d scan flops, more than %.0f%% from the average %.1f" % (length, 100 * length_tolerance, average))
for index in range(chain_count):
    if index in lengths and index in chains:
        latches = len(chains[index]) - sum(1 for element in chains[index] if scan_flop.match(element["master"]))
        print("chain %d: %d scan flops, %d lockup latches, parity %d" % (index, lengths[index], latches, lengths[index] % 2))

with open(options.lengths, "w") as table:
    for index in range(chain_count):
        table.write("%08x\n" % lengths.get(index, 0))

for chain, text in failures:
    if chain is None:
        print("FAIL structure: %s" % text)
    else:
        print("FAIL structure chain %d: %s" % (chain, text))
print("structure %s" % ("FAIL" if failures or netlist is None else "PASS"))
sys.exit(1 if failures or netlist is None else 0)
