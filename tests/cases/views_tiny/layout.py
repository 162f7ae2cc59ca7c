import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
metal = layout.layer(20, 0)

# LANE
lane = layout.create_cell("sqrd_lane")
if os.environ.get("TINY_LAYOUT") != "empty_lane":
    lane.shapes(metal).insert(pya.DBox(0.0, 0.0, 10.8, 10.8))

# TOP
top = layout.create_cell("sqrd")
top.shapes(metal).insert(pya.DBox(0.0, 0.0, 32.4, 0.5))
top.shapes(metal).insert(pya.DBox(0.0, 31.9, 32.4, 32.4))
for x in (2.0, 19.6):
    top.insert(pya.DCellInstArray(lane.cell_index(), pya.DTrans(x, 10.8)))

layout.write(os.path.join(os.environ["TINY_OUT"], "sqrd.gds"))
