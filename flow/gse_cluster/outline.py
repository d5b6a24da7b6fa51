#!/usr/bin/env python3

import math
import sys

# placement sites are 0.054 um wide and M5 tracks 0.048 apart, so an engine
# origin on a multiple of 0.432 um is on both grids and its row pins land on
# the top's M5 tracks
GRID_X = 0.432
ROW = 0.27
CORE_MARGIN_X = 0.864
CORE_MARGIN_Y = 1.08

lef, strip_rows, north_rows = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
channel, west_gap = float(sys.argv[4]), float(sys.argv[5])

width = height = None
with open(lef) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["MACRO"] and words[1] != "gse_engine":
            break
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
            break
if width is None:
    sys.exit(f"outline: no SIZE of gse_engine in {lef}")

# engine row and die
engine_x0 = math.ceil((CORE_MARGIN_X + west_gap) / GRID_X) * GRID_X
# the pitch rounds down, so the channel never exceeds its limit
pitch = math.floor((width + channel) / GRID_X) * GRID_X
engine_y = CORE_MARGIN_Y + strip_rows * ROW
die_width = math.ceil((2 * engine_x0 + 5 * pitch + width) / GRID_X) * GRID_X
# rows of the north band hold the row ports' buffers
core_top = CORE_MARGIN_Y + (math.ceil((engine_y + height - CORE_MARGIN_Y) / ROW) + north_rows) * ROW
die_height = core_top + CORE_MARGIN_Y

# DIE_AREA, CORE_AREA, engine x0, pitch and y
print(f"0 0 {die_width:.3f} {die_height:.3f}")
print(f"{CORE_MARGIN_X:.3f} {CORE_MARGIN_Y:.3f} {die_width - CORE_MARGIN_X:.3f} {core_top:.3f}")
print(f"{engine_x0:.3f} {pitch:.3f} {engine_y:.3f}")
