#!/usr/bin/env python3
import sys

# one fault for each proof, in a line that the restructuring changed
faults = {
    "drain_unit": ("~(33'h1FFFFFFFF << log2_width)", "~(33'h1FFFFFFFE << log2_width)"),
    "drain_limits": ("    if (!committed) begin\n      base_lower", "    if (!committing) begin\n      base_lower"),
    "chunk_manager": ("odd_first = handoff_write[0];", "odd_first = handoff_write[1];"),
    "partial_chunk_array": ("flush_now && walk_before == s", "flush_now && walk_slot == s"),
}

proof, source, output = sys.argv[1:4]
old, new = faults[proof]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: the fault for {proof} no longer fits")
with open(output, "w") as file:
    file.write(f"// written by tests/equiv/bad_copy.py from {source}\n" + text.replace(old, new))
