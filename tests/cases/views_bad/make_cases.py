import os
import re
import sys

views, output = sys.argv[1], sys.argv[2]
os.makedirs(output, exist_ok=True)

# an input turned output and one bit of a bus dropped in the abstract, an input turned output in one corner's model
edits = {
    "delta_scheduler.lef": [
        (r"(^  PIN egress0_ready\n    DIRECTION )INPUT", r"\1OUTPUT"),
        (r"^  PIN ingress1_data\[47\]\n.*?^  END ingress1_data\[47\]\n", ""),
    ],
    "delta_scheduler_SS.lib": [],
    "delta_scheduler_TT.lib": [
        (r'(pin\("apb_psel"\) \{\s*direction : )input;', r"\1output;"),
    ],
    "delta_scheduler_FF.lib": [],
}

for view, changes in edits.items():
    with open(os.path.join(views, view)) as file:
        text = file.read()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
        if count != 1:
            sys.exit("make_cases: %r not found in %s" % (pattern, view))
    with open(os.path.join(output, view), "w") as file:
        file.write(text)

# an abstract with the keep-out closed to the top: every layer obstructed over the whole outline, the
# keep-out's cuts obstructed over the corner, and no OVERLAP outline
with open(os.path.join(views, "delta_scheduler.lef")) as file:
    text = file.read()
text, count = re.subn(r"^    LAYER OVERLAP ;\n(     RECT [^\n]*\n)+", "", text, flags=re.M)
if count != 1:
    sys.exit("make_cases: no OVERLAP outline in delta_scheduler.lef")
width, height = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, flags=re.M).groups()
text, count = re.subn(r"^(    LAYER \S+ ;\n)     RECT  [^\n]*\n     RECT  [^\n]*\n", r"\1     RECT  0 0 %s %s ;\n" % (width, height),
                      text, flags=re.M)
if count == 0:
    sys.exit("make_cases: no layer obstructed around the keep-out in delta_scheduler.lef")
corner = "%.3f 0.000 %.3f 25.000" % (float(width) - 25, float(width))
cuts = "".join("    LAYER V%d ;\n     RECT  %s ;\n" % (level, corner) for level in range(1, 6))
text, count = re.subn(r"\n  END\nEND delta_scheduler\n", "\n" + cuts.rstrip("\n") + "\n  END\nEND delta_scheduler\n", text)
if count != 1:
    sys.exit("make_cases: no obstruction section in delta_scheduler.lef")
os.makedirs(os.path.join(output, "closed_corner"), exist_ok=True)
with open(os.path.join(output, "closed_corner", "delta_scheduler.lef"), "w") as file:
    file.write(text)
