import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# one M8 rectangle and one V7 cut beside legal M7, all in nm
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("delta_scheduler")
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 2000, 200))
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 200, 2000))
top.shapes(layout.layer(75, 0)).insert(db.Box(40, 40, 112, 112))
layout.write(os.path.join(out, "layers.gds"))

# a library with no cell at all
db.Layout().write(os.path.join(out, "empty.gds"))

with open(os.path.join(out, "garbage.gds"), "w") as garbage:
    garbage.write("not a stream file\n")
