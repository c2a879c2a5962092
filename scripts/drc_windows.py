#!/usr/bin/env python3
# DRC windows read by sign-off draws

import glob
import sys

import klayout.db as db

# Window grid of the top's die, as sign-off cuts it
DIE_WIDTH, DIE_HEIGHT = 889.218, 158.220
COLUMNS, ROWS = 89, 16
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def fail(message):
    print(f"drc windows: FAIL: {message}")
    sys.exit(1)


# The via cuts of a window file reach 0.55 to 0.88 um past exactly one window
def read_windows(folder):
    width, height = DIE_WIDTH / COLUMNS, DIE_HEIGHT / ROWS
    paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not paths:
        fail(f"no window files in {folder}/drc")
    found = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in VIA_LAYERS:
                continue
            extent = top.dbbox_per_layer(index)
            if not extent.empty():
                box = extent if box is None else box + extent
        if box is None:
            fail(f"{path} holds no via cut")
        centre = box.center()
        window = (int(centre.x // width), int(centre.y // height))
        if abs(box.width() - width) > 2.0 or abs(box.height() - height) > 2.0:
            fail(f"{path}: via cuts over {box} do not cover one window")
        found.add(window)
    return found


seen = set()
for folder in sys.argv[1:]:
    windows = read_windows(folder)
    new = windows - seen
    seen |= windows
    share = 100.0 * len(seen) / (COLUMNS * ROWS)
    print(f"drc windows: {folder}: {len(windows)} windows, {len(new)} new, {len(seen)} read once ({share:.1f} %)")
if not seen:
    fail("no draw given")
