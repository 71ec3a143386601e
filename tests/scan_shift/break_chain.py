import re
import sys

netlist_path, chains_path, broken_path, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

elements = []
with open(chains_path) as source:
    for line in source:
        fields = line.split()
        if len(fields) == 6 and fields[0] == "element" and int(fields[1]) == chain:
            elements.append((int(fields[2]), fields[3].replace("\\", ""), fields[4]))
elements.sort()
if len(elements) < 3:
    sys.exit("break_chain: chain %d has %d elements in %s" % (chain, len(elements), chains_path))

with open(netlist_path) as source:
    text = source.read()


def statement(name):
    plain = re.fullmatch(r"[A-Za-z_]\w*", name) is not None
    pattern = (r"\b%s\s*\(" if plain else r"\\%s\s+\(") % re.escape(name)
    match = re.search(r"^\s*\w+\s+" + pattern, text, flags=re.M)
    if match is None:
        sys.exit("break_chain: instance %s not found in %s" % (name, netlist_path))
    return match.start(), text.index(");", match.end()) + 2


def input_pin(master):
    return "SI" if master.startswith("SDFH") else "D"


# the middle scan flop leaves the chain: its successor takes the flop's own scan input
middle = len(elements) // 2
while not elements[middle][2].startswith("SDFH"):
    middle += 1
_, skipped, skipped_master = elements[middle]
_, successor, successor_master = elements[middle + 1]

start, end = statement(skipped)
pin = re.search(r"\.%s\(([^()]*)\)" % input_pin(skipped_master), text[start:end])
bypass = pin.group(1)

start, end = statement(successor)
body, count = re.subn(r"\.%s\([^()]*\)" % input_pin(successor_master), ".%s(%s)" % (input_pin(successor_master), bypass), text[start:end])
if count != 1:
    sys.exit("break_chain: %s has %d %s pins" % (successor, count, input_pin(successor_master)))

with open(broken_path, "w") as broken:
    broken.write(text[:start] + body + text[end:])
print("break_chain: chain %d position %d %s skipped, %s of %s now on %s"
      % (chain, elements[middle][0], skipped, input_pin(successor_master), successor, bypass.strip()))
