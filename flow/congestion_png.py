# ------------------------------------------------------------------
# congestion_png.py  Global-route congestion map as a PNG
# ------------------------------------------------------------------

import sys

import numpy

from palette_png import write_png

# Share of the tracks in use: upper bounds and colours, then the
# colours of the outlines. Every colour is exact in the 3-3-2 palette.
CLASSES = [
    (0.40, (0, 36, 170), "dark blue below 40%"),
    (0.55, (0, 145, 170), "teal 40 to 55%"),
    (0.70, (72, 182, 0), "green 55 to 70%"),
    (0.85, (255, 218, 0), "yellow 70 to 85%"),
    (1.00, (255, 109, 0), "orange 85 to 100%"),
    (float("inf"), (255, 0, 0), "red above 100%"),
]
OVERFLOW = (255, 255, 255)
MACRO = (0, 255, 255)
DIE = (182, 182, 170)
CORE = (109, 109, 85)
LEGEND_HEIGHT = 24


def read_map(path):
    layout = {"macros": [], "capacity": {}, "usage": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            kind = fields[0]
            if kind == "dbu":
                layout["dbu"] = float(fields[1])
            elif kind in ("die", "core"):
                layout[kind] = [float(value) for value in fields[1:5]]
            elif kind in ("grid_x", "grid_y"):
                layout[kind] = numpy.array([float(value) for value in fields[1:]])
            elif kind == "macro":
                layout["macros"].append((fields[1], [float(value) for value in fields[2:6]], fields[6:]))
            elif kind in ("capacity", "usage"):
                rows = layout[kind].setdefault(fields[1], {})
                rows[int(fields[2])] = [float(value) for value in fields[3:]]
            else:
                sys.exit(f"{path}: line not understood: {line[:60]}")
    for key in ("dbu", "die", "core", "grid_x", "grid_y"):
        if key not in layout:
            sys.exit(f"{path}: no {key} line")
    return layout


def grids(layout):
    layers = list(layout["capacity"])
    columns, rows = len(layout["grid_x"]), len(layout["grid_y"])
    capacity = numpy.zeros((len(layers), rows, columns))
    usage = numpy.zeros_like(capacity)
    for index, layer in enumerate(layers):
        for kind, target in (("capacity", capacity), ("usage", usage)):
            lines = layout[kind].get(layer, {})
            if sorted(lines) != list(range(rows)) or any(len(line) != columns for line in lines.values()):
                sys.exit(f"{kind} of {layer} does not cover the {columns} x {rows} gcells")
            target[index] = numpy.array([lines[row] for row in range(rows)])
    return layers, capacity, usage


def main(map_path, png_path, width, comment):
    layout = read_map(map_path)
    layers, capacity, usage = grids(layout)
    dbu = layout["dbu"]
    die = layout["die"]
    edges_x = numpy.append(layout["grid_x"], die[2])
    edges_y = numpy.append(layout["grid_y"], die[3])
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    grid_x, grid_y = numpy.meshgrid(centre_x, centre_y)

    # A macro's own obstructions fill its lower layers, which are left
    # out over it so that only the routes across it count.
    counted = numpy.ones(capacity.shape, bool)
    under_macro = numpy.zeros(grid_x.shape, bool)
    for _, box, blocked in layout["macros"]:
        inside = (grid_x > box[0]) & (grid_x < box[2]) & (grid_y > box[1]) & (grid_y < box[3])
        under_macro |= inside
        for index, layer in enumerate(layers):
            if layer in blocked:
                counted[index][inside] = False
    tracks = (capacity * counted).sum(axis=0)
    share = numpy.divide((usage * counted).sum(axis=0), tracks, out=numpy.zeros_like(tracks), where=tracks > 0)
    over = (usage > capacity).any(axis=0)

    # Gcells to pixels, north up
    scale = width / (die[2] - die[0])
    pixel_x = numpy.round((edges_x - die[0]) * scale).astype(int)
    pixel_y = numpy.round((edges_y - die[1]) * scale).astype(int)
    height = pixel_y[-1]
    picture = numpy.zeros((height + LEGEND_HEIGHT, pixel_x[-1], 3), numpy.uint8)
    colours = numpy.zeros(share.shape + (3,), numpy.uint8)
    lower = 0.0
    for upper, colour, _ in CLASSES:
        colours[(share >= lower) & (share < upper)] = colour
        lower = upper
    colours[over] = OVERFLOW
    colours[tracks == 0] = 0
    column_index = numpy.searchsorted(pixel_x, numpy.arange(pixel_x[-1]), side="right") - 1
    row_index = numpy.searchsorted(pixel_y, numpy.arange(height), side="right") - 1
    picture[:height] = colours[row_index][:, column_index][::-1]

    def outline(box, colour):
        left, bottom, right, top = [int(round((value - origin) * scale))
                                    for value, origin in zip(box, (die[0], die[1], die[0], die[1]))]
        right, top = min(right, picture.shape[1] - 1), min(top, height - 1)
        picture[height - 1 - top:height - bottom, left] = colour
        picture[height - 1 - top:height - bottom, right] = colour
        picture[height - 1 - top, left:right + 1] = colour
        picture[height - 1 - bottom, left:right + 1] = colour

    outline(layout["core"], CORE)
    for _, box, _ in layout["macros"]:
        outline(box, MACRO)
    outline(die, DIE)

    # Legend swatches, in the order of the classes, then overflow
    swatches = [colour for _, colour, _ in CLASSES] + [OVERFLOW]
    swatch_width = picture.shape[1] // len(swatches)
    for index, colour in enumerate(swatches):
        picture[height + 6:height + LEGEND_HEIGHT - 4, index * swatch_width + 4:(index + 1) * swatch_width - 4] = colour

    legend = ", ".join(text for _, _, text in CLASSES)
    write_png(png_path, picture, f"{comment}. Colour is the share of the routing tracks of "
              f"{layers[0]} to {layers[-1]} in use in each gcell, reserved tracks included, over a macro "
              f"only on the layers it leaves free: {legend}; white where one layer is over capacity. "
              f"Cyan: macros, grey: die and core. Swatches below, left to right, in that order.")

    # Figures for the run record, core coordinates in um
    core = layout["core"]
    in_core = ((grid_x > core[0]) & (grid_x < core[2]) & (grid_y > core[1]) & (grid_y < core[3])
               & ~under_macro)
    print(f"congestion_png: {png_path}, {picture.shape[1]} x {picture.shape[0]} pixels")
    lower = 0.0
    for upper, _, text in CLASSES:
        part = ((share >= lower) & (share < upper) & in_core).sum() / in_core.sum()
        print(f"congestion_png: {100 * part:5.1f}% of the gcells outside the macros, {text}")
        lower = upper
    for row, column in zip(*numpy.nonzero(over)):
        print(f"congestion_png: over capacity at x {(centre_x[column] - core[0]) / dbu:6.1f}, "
              f"y {(centre_y[row] - core[1]) / dbu:6.1f} um (core), layers "
              + " ".join(layer for index, layer in enumerate(layers)
                         if usage[index, row, column] > capacity[index, row, column]))

    # Hottest windows of about 10 um, one per window
    window = max(1, int(round(10 * dbu / (edges_x[1] - edges_x[0]))))
    rows, columns = share.shape
    hot = []
    for row in range(0, rows - window + 1, window):
        for column in range(0, columns - window + 1, window):
            cells = in_core[row:row + window, column:column + window]
            if cells.sum() < window * window // 2:
                continue
            hot.append((share[row:row + window, column:column + window][cells].mean(), row, column))
    for value, row, column in sorted(hot, reverse=True)[:6]:
        print(f"congestion_png: window at x {(edges_x[column] - core[0]) / dbu:6.1f} to "
              f"{(edges_x[column + window] - core[0]) / dbu:6.1f}, y {(edges_y[row] - core[1]) / dbu:6.1f} to "
              f"{(edges_y[row + window] - core[1]) / dbu:6.1f} um (core), {100 * value:.0f}% in use")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_png.py MAP.txt PICTURE.png WIDTH COMMENT")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4])
