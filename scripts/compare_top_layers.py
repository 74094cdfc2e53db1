"""TopVia1 to TopMetal2 of two GDS files, fill included, must be the same."""

import argparse
import sys

import klayout.db as kdb

# layer numbers of the kit's layer map
LAYERS = {"TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
FILL_DATATYPE = 22


def layers_of(layout, number):
    return {layout.get_info(index).datatype: index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.revised):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)

    failed = []
    for name, number in LAYERS.items():
        found = [layers_of(layout, number) for layout in layouts]
        datatypes = sorted(set(found[0]) | set(found[1]))
        if not datatypes:
            failed.append(f"{name}: no shapes in either file")
            continue
        for datatype in datatypes:
            regions = []
            for layout, indexes in zip(layouts, found):
                region = kdb.Region()
                if datatype in indexes:
                    region.insert(kdb.RecursiveShapeIterator(layout, layout.top_cell(), indexes[datatype]))
                regions.append(region)
            difference = regions[0] ^ regions[1]
            label = f"{name} {number}/{datatype}"
            if difference.is_empty():
                print(f"{label}: same ({regions[0].count()} shapes)")
            else:
                area = difference.area() * layouts[0].dbu ** 2
                print(f"{label}: differs, {area:.3f} um2 in {difference.count()} shapes, first at {difference.bbox()}")
                failed.append(label)
        if name.startswith("TopMetal") and FILL_DATATYPE not in found[0]:
            failed.append(f"{name}: the base has no fill")

    if failed:
        sys.exit("compare_top_layers FAIL: " + "; ".join(failed))
    print("compare_top_layers PASS")


if __name__ == "__main__":
    main()
