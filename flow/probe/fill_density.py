"""Density figures of a filled GDS and its fill's clearance to the outline."""

import sys

import klayout.db as kdb

LAYERS = [
    ("Activ", 1, (0, 20), 0.35, 0.55, 0.25, 0.65, 1.1),
    ("GatPoly", 5, (0,), 0.15, None, None, None, None),
    ("Metal1", 8, (0,), 0.35, 0.60, 0.25, 0.75, 0.42),
    ("Metal2", 10, (0,), 0.35, 0.60, 0.25, 0.75, 0.42),
    ("Metal3", 30, (0,), 0.35, 0.60, 0.25, 0.75, 0.42),
    ("Metal4", 50, (0,), 0.35, 0.60, 0.25, 0.75, 0.42),
    ("Metal5", 67, (0,), 0.35, 0.60, 0.25, 0.75, 0.42),
    ("TopMetal1", 126, (0,), 0.25, 0.70, None, None, 3.0),
    ("TopMetal2", 134, (0,), 0.25, 0.70, None, None, 3.0),
]
FILL = 22
WINDOW, STEP = 800.0, 400.0


# windows as the kit's deck lays them: 800 um, stepped by 400 um from the
# lower left corner, and a last row and column flush with the far edges
def starts(length):
    positions = []
    position = 0.0
    while position + WINDOW <= length + 1e-6:
        positions.append(position)
        position += STEP
    if not positions or positions[-1] + WINDOW < length - 1e-6:
        positions.append(max(length - WINDOW, 0.0))
    return positions


def main():
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    die = top.bbox()
    store = kdb.DeepShapeStore()
    width, height = die.width() * layout.dbu, die.height() * layout.dbu
    windows = [kdb.Box(int(x / layout.dbu), int(y / layout.dbu),
                       int(min(x + WINDOW, width) / layout.dbu), int(min(y + WINDOW, height) / layout.dbu))
               for y in starts(height) for x in starts(width)]
    print(f"{sys.argv[1]}: outline {width:.2f} x {height:.2f} um, {len(windows)} windows of {WINDOW:.0f} um")
    short = []
    print(f"{'layer':10} {'block':>7} {'rule':>13} {'worst low':>10} {'worst high':>10} {'rule':>13} {'fill to edge':>13}")

    for name, layer, datatypes, low, high, window_low, window_high, inset in LAYERS:
        region = kdb.Region()
        for datatype in datatypes + (FILL,):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += kdb.Region(kdb.RecursiveShapeIterator(layout, top, index), store)
        region = region.merged()
        block = region.area() / die.area()
        densities = [(region & kdb.Region(window)).area() / window.area() for window in windows]
        fill_index = layout.find_layer(layer, FILL)
        edge = "no fill"
        if fill_index is not None:
            fill = kdb.Region(kdb.RecursiveShapeIterator(layout, top, fill_index))
            if not fill.is_empty():
                box = fill.bbox()
                clearance = min(box.left - die.left, box.bottom - die.bottom,
                                die.right - box.right, die.top - box.top) * layout.dbu
                edge = f"{clearance:.2f} um"
                if clearance < inset - 1e-6:
                    short.append(f"{name} fill {clearance:.3f} um from the outline, less than {inset} um")
        rule = f"{100 * low:.0f}" + (f" to {100 * high:.0f}%" if high else "% min")
        window_rule = f"{100 * window_low:.0f} to {100 * window_high:.0f}%" if window_low else "none"
        print(f"{name:10} {100 * block:6.2f}% {rule:>13} {100 * min(densities):9.2f}% {100 * max(densities):9.2f}% "
              f"{window_rule:>13} {edge:>13}")

    if short:
        sys.exit("fill_density: " + "; ".join(short))


if __name__ == "__main__":
    main()
