#!/usr/bin/env python3
import sys

# the filter takes two tests of the tops against the floor from the top level,
# which makes them once for all banks; the proof puts them back inside
text = open(sys.argv[1]).read()
ports = "  input  wire        window_top_walked,\n  input  wire        place_top_walked,\n"
anchor = "  localparam DEPTH      = 4;"
if ports not in text or anchor not in text:
    sys.exit("the filter's ports or body no longer fit the proof's gate")
wires = ("  wire window_top_walked = window_top[30:0] == place_bucket;\n"
         "  wire place_top_walked  = place_top[30:0] == place_bucket;\n")

# the top level must make the two tests as the proof puts them back
top = open(sys.argv[1].replace("vertex_filter.v", "delta_scheduler.v")).read()
if wires not in top:
    sys.exit("the top level's floor tests no longer match the ones the proof puts in the filter")
text = text.replace(ports, "")
text = text.replace(anchor, wires + "\n" + anchor)

if len(sys.argv) > 3 and sys.argv[3] == "bad":
    swapped = "(own_top ? place_top_walked : window_top_walked)"
    if swapped not in text:
        sys.exit("the bad copy's edit no longer fits the filter")
    text = text.replace(swapped, "(own_top ? window_top_walked : place_top_walked)")
open(sys.argv[2], "w").write(f"// written by tests/equiv/vertex_filter_gate.py from {sys.argv[1]}\n" + text)
