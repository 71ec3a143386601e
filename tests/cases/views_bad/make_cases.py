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
