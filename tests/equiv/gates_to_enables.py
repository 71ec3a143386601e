#!/usr/bin/env python3
import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

# every instance must have the form below, or its flops would keep a dead clock
instance = re.compile(r"[ \t]*clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                      r"\.test_enable\s*\(\w+\),\s*\.gated_clk\s*\((\w+)\)\s*\);\n", re.S)
gates = list(instance.finditer(text))
count = len(re.findall(r"\bclock_gate\b", text))
if count == 0 or len(gates) != count:
    sys.exit(f"{source}: {count} clock gates, {len(gates)} of them in the form that the proof rewrites")

# the gate's enable on each flop of its clock, test enable low
for gate in gates:
    text = text.replace(gate.group(0), "")
for gate in gates:
    enable = " ".join(gate.group(1).split())
    net = gate.group(2)
    flops = f"always @(posedge {net})"
    if flops not in text:
        sys.exit(f"{source}: no flops on {net}")
    text = text.replace(flops, f"always @(posedge clk) if ({enable})")
    uses = len(re.findall(rf"\b{net}\b", text))
    declarations = len(re.findall(rf"\bwire\s+{net}\s*;", text))
    if uses != declarations:
        sys.exit(f"{source}: {net} is used other than as the clock of always blocks")

with open(output, "w") as file:
    file.write(f"// written by tests/equiv/gates_to_enables.py from {source}\n" + text)
