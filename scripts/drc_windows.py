#!/usr/bin/env python3
# Windows of a die that DRC runs have drawn: each run's clipped window layouts are placed on the
# grid of the die, and the union is printed with the windows never drawn.
import glob
import os
import sys

import klayout.db as db

columns, rows = int(sys.argv[1]), int(sys.argv[2])
width, height = float(sys.argv[3]), float(sys.argv[4])
folders = sys.argv[5:]
OUTLINE = 235

drawn = {}
for folder in folders:
    windows = set()
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        sys.exit(f"no window layouts in {folder}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == OUTLINE:
                continue
            shapes = top.dbbox_per_layer(index)
            if shapes.empty():
                continue
            box = shapes if box is None else box & shapes
        if box is None:
            sys.exit(f"an empty window in {path}")
        column = min(columns - 1, int(box.center().x / (width / columns)))
        row = min(rows - 1, int(box.center().y / (height / rows)))
        windows.add((column, row))
    drawn[folder] = windows
    print(f"{folder}: {len(windows)} windows")

union = set().union(*drawn.values())
print(f"drawn: {len(union)} of {columns * rows} windows")
missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in union)
print("never drawn (column, row from the south-west corner): " + " ".join(f"{c},{r}" for c, r in missing))
