"""Activ and metal fill of the block's GDS (run with the klayout module)."""

import argparse
import sys
import time

import klayout.db as kdb

FILL_DATATYPE = 22
MACRO_PREFIX = "RM_IHPSG13_"


class Fill:
    """One fill layer: what blocks it and how its shapes are cut."""

    def __init__(self, name, layer, space, clock_space, inset, cell, gap, min_width, min_space,
                 macros_block, device=False):
        self.name = name
        self.layer = layer
        self.space = space
        self.clock_space = clock_space
        self.inset = inset
        self.cell = cell
        self.gap = gap
        self.min_width = min_width
        self.min_space = min_space
        self.macros_block = macros_block
        self.device = device


# spacings and sizes in um
LAYERS = [
    Fill("Metal1", 8, 0.42, None, 0.42, 5.0, 2.2, 1.0, 0.42, True),
    Fill("Metal2", 10, 0.50, 2.0, 0.42, 5.0, 0.6, 1.0, 0.42, True),
    Fill("Metal3", 30, 0.60, 2.0, 0.42, 5.0, 1.0, 1.0, 0.42, True),
    Fill("Metal4", 50, 0.60, 2.0, 0.42, 5.0, 1.9, 1.0, 0.42, True),
    Fill("Metal5", 67, 0.60, 2.0, 0.42, 5.0, 2.75, 1.0, 0.42, False),
    Fill("TopMetal1", 126, 3.0, None, 3.0, 10.0, 3.0, 5.0, 3.0, False),
    Fill("TopMetal2", 134, 3.0, None, 3.0, 10.0, 3.0, 5.0, 3.0, False),
    Fill("Activ", 1, 1.5, None, 1.1, 5.0, 1.0, 1.0, 0.42, True, device=True),
]


def dbu(layout, value):
    return int(round(value / layout.dbu))


class Block:
    """The layout of one revision and the outlines of its cells."""

    def __init__(self, path):
        self.layout = kdb.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.die = self.top.bbox()
        self.macros = kdb.Region()
        self.cells = kdb.Region()
        for inst in self.top.each_inst():
            name = inst.cell.name
            if name.startswith(MACRO_PREFIX):
                self.macros.insert(inst.bbox())
            elif not name.upper().startswith("VIA"):
                self.cells.insert(inst.bbox())
        self.macros.merge()
        self.cells.merge()
        self.outside_macros = kdb.Region(self.die) - self.macros

    def shapes(self, layer, datatypes, outside_macros=False):
        region = kdb.Region()
        for datatype in datatypes:
            index = self.layout.find_layer(layer, datatype)
            if index is None:
                continue
            if outside_macros:
                region.insert(kdb.RecursiveShapeIterator(self.layout, self.top, index, self.outside_macros))
            else:
                region.insert(kdb.RecursiveShapeIterator(self.layout, self.top, index))
        return region.merged()

    def blocked(self, fill, clock):
        to = lambda value: dbu(self.layout, value)
        if fill.device:
            region = (self.cells + self.macros).sized(to(fill.space))
        else:
            drawn = self.shapes(fill.layer, (0, 2), outside_macros=fill.macros_block)
            region = drawn.sized(to(fill.space))
            if fill.clock_space is not None and fill.name in clock:
                region += clock[fill.name].sized(to(fill.clock_space))
            if fill.macros_block:
                region += self.macros.sized(to(fill.space))
        inner = self.die.enlarged(-to(fill.inset), -to(fill.inset))
        return (kdb.Region(self.die) - kdb.Region(inner) + region).merged()

    def grid(self, fill):
        """Grid cells anchored at the origin, gap apart, over the outline."""
        to = lambda value: dbu(self.layout, value)
        size, pitch = to(fill.cell), to(fill.cell + fill.gap)
        cells = kdb.Region()
        for y in range(0, self.die.top, pitch):
            for x in range(0, self.die.right, pitch):
                cells.insert(kdb.Box(x, y, x + size, y + size))
        return cells

    def cut(self, fill, blocked, grid):
        """Free area cut into grid cells, every piece at least min_width wide."""
        half = dbu(self.layout, fill.min_width) // 2
        free = kdb.Region(self.die) - blocked
        free = free.sized(-half).sized(half)
        pieces = (free & grid).sized(-half).sized(half)

        # Pieces that touch at a corner or keep a narrow notch inside one
        # grid cell break the fill's width or space rule (MFil.a1, MFil.b),
        # so they are dropped; no rule looks across cells, which are a gap
        # apart.
        space = dbu(self.layout, fill.min_space)
        errors = pieces.width_check(2 * half) + pieces.space_check(space)
        return pieces.not_interacting(errors.edges())


def read_clock(path):
    clock = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"fill: {path}:{number}: cannot read '{line.strip()}'")
            clock.setdefault(fields[0], kdb.Region()).insert(kdb.Box(*map(int, fields[1:])))
    if not clock:
        sys.exit(f"fill: no clock wires in {path}")
    return {name: region.merged() for name, region in clock.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-wires", required=True,
                        help="clock net wires, one 'layer x0 y0 x1 y1' line each, in database units")
    parser.add_argument("--base", help="filled GDS of the base revision, whose fill is kept "
                        "wherever this layout's blockages equal the base's")
    parser.add_argument("--base-clock-wires", help="the base revision's clock net wires")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if bool(args.base) != bool(args.base_clock_wires):
        sys.exit("fill: --base and --base-clock-wires go together")
    start = time.time()

    block = Block(args.gds)
    layout, top = block.layout, block.top
    clock = read_clock(args.clock_wires)
    base = Block(args.base) if args.base else None
    base_clock = read_clock(args.base_clock_wires) if args.base else None
    area = lambda region: region.area() * layout.dbu ** 2
    die_area = area(kdb.Region(block.die))
    lines = [f"input {args.gds}",
             f"outline {block.die.width() * layout.dbu:.3f} x {block.die.height() * layout.dbu:.3f} um, "
             f"{block.macros.count()} macros, cell rows {area(block.cells):.0f} um2"]

    total = 0
    for fill in LAYERS:
        index = layout.layer(fill.layer, FILL_DATATYPE)
        top.shapes(index).clear()
        blocked = block.blocked(fill, clock)
        grid = block.grid(fill)
        pieces = block.cut(fill, blocked, grid)
        note = ""

        if base is not None:
            base_fill = base.shapes(fill.layer, (FILL_DATATYPE,))
            changed = blocked ^ base.blocked(fill, base_clock)
            reach = dbu(layout, 2 * fill.min_width + fill.gap)
            redrawn = grid.interacting(changed.sized(reach))
            if fill.name.startswith("TopMetal"):
                if not changed.is_empty():
                    sys.exit(f"fill: {fill.name} differs from the base, whose fill must stay as it is")
                pieces = base_fill
                note = ", all kept from the base"
            else:
                kept = base_fill.not_interacting(redrawn)
                if not (pieces.not_interacting(redrawn) ^ kept).is_empty():
                    sys.exit(f"fill: {fill.name} fill away from the changes differs from the base's")
                new = pieces.interacting(redrawn)
                note = (f", {area(kept):.0f} um2 kept from the base, {area(new):.0f} um2 redrawn in "
                        f"{redrawn.count()} grid cells around the changes")
                pieces = kept + new

        top.shapes(index).insert(pieces)
        total += pieces.count()
        lines.append(f"{fill.name}: {pieces.count()} shapes, {area(pieces):.0f} um2 "
                     f"({100 * area(pieces) / die_area:.2f}% of the outline){note}")

    layout.write(args.out)
    lines.append(f"fill shapes {total}, {time.time() - start:.0f} s")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
