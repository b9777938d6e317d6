# ------------------------------------------------------------------
# drc_windows.py  Windows that sampled DRC runs checked
# ------------------------------------------------------------------
import glob
import math
import os
import statistics
import sys

import klayout.db as kdb

# Each argument is a sign-off output folder of a DRC run
windows = {}
for folder in sys.argv[1:]:
    found = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not found:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    boxes = set()
    for path in found:
        layout = kdb.Layout()
        layout.read(path)
        # Straps cross the whole die, so the window is found from the
        # median centre of the layers' extents. The die is cut into
        # windows of about 10 um, a whole number in each direction.
        top = layout.top_cell()
        extents = [top.dbbox_per_layer(layer) for layer in layout.layer_indexes()]
        extents = [box for box in extents if not box.empty() and box != top.dbbox()]
        if not extents:
            sys.exit(f"drc_windows: no shapes in {path}")
        x = statistics.median((box.left + box.right) / 2 for box in extents)
        y = statistics.median((box.bottom + box.top) / 2 for box in extents)
        die = top.dbbox()
        columns = math.ceil(die.width() / 10)
        rows = math.ceil(die.height() / 10)
        boxes.add((int(x // (die.width() / columns)), int(y // (die.height() / rows))))
    windows[folder] = boxes
    print(f"drc_windows: {folder}: {len(boxes)} windows")

every = set().union(*windows.values())
print(f"drc_windows: {len(every)} distinct windows over {len(windows)} runs")
