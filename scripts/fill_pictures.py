"""Pictures of a filled GDS: the whole block and close views (klayout module)."""

import argparse

import klayout.db as kdb
import klayout.lay as lay

# drawn metal and its fill, Activ fill, the macros' outline
SHOWN = [(8, 0), (8, 22), (10, 0), (10, 22), (30, 0), (30, 22), (50, 0), (50, 22),
         (67, 0), (67, 22), (126, 0), (126, 22), (1, 22), (189, 4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True, help="PNG of the whole block")
    parser.add_argument("--view", nargs=6, action="append", default=[],
                        metavar=("PNG", "X0", "Y0", "X1", "Y1", "LAYERS"),
                        help="close view in um, with the layer numbers to show (comma separated)")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    def show(numbers):
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            node.visible = (node.source_layer, node.source_datatype) in numbers
            iterator.next()

    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    show(SHOWN)
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)

    for png, x0, y0, x1, y1, layers in args.view:
        numbers = {(int(layer), datatype) for layer in layers.split(",") for datatype in (0, 22)}
        numbers.add((189, 4))
        show(numbers)
        close = kdb.DBox(float(x0), float(y0), float(x1), float(y1))
        view.zoom_box(close)
        view.save_image(png, args.width, int(args.width * close.height() / close.width()))


if __name__ == "__main__":
    main()
