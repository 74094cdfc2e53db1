"""Worst shift miss of the model on smooth defect-free scenes moved on both axes."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pelotas_model as pm

SIZES = [(192, 128), (512, 512), (1024, 1024)]
MOVES = range(-10, 11)


def scene(rng, width, height, count=5):
    """Broad Gaussian bumps as (x, y, sigma, amplitude), sigma 10 to 30% of the shorter side."""
    side = min(width, height)
    return [(rng.uniform(0, width), rng.uniform(0, height), rng.uniform(0.1, 0.3) * side,
             rng.choice([-1, 1]) * rng.uniform(30, 90)) for _ in range(count)]


def render(shapes, width, height, offset_x=0, offset_y=0, level=128.0):
    """Pixel (x, y) is the scene at (x + offset_x, y + offset_y), rounded to 8 bits."""
    x = np.arange(width) + offset_x
    y = np.arange(height) + offset_y
    image = np.full((height, width), level)
    for centre_x, centre_y, sigma, amplitude in shapes:
        across = np.exp(-(x - centre_x) ** 2 / (2 * sigma * sigma))
        down = np.exp(-(y - centre_y) ** 2 / (2 * sigma * sigma))
        image += amplitude * np.outer(down, across)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def model_shift(defect, reference):
    def_cols, def_rows = pm.projection(defect)
    ref_cols, ref_rows = pm.projection(reference)
    shift_x, _ = pm.correlate(def_cols, ref_cols, 16)
    shift_y, _ = pm.correlate(def_rows, ref_rows, 16)
    return shift_x, shift_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", type=int, default=8)
    parser.add_argument("--seed", type=int, default=66)
    args = parser.parse_args()

    for width, height in SIZES:
        rng = np.random.default_rng([args.seed, width, height])
        worst = {key: (0.0, None) for key in ("x", "y", "x alone", "y alone")}
        for number in range(args.scenes):
            shapes = scene(rng, width, height)
            reference = render(shapes, width, height)
            for move_y in MOVES:
                for move_x in MOVES:
                    # d(x, y) = r(x + dx, y + dy), with new content at the borders
                    defect = render(shapes, width, height, move_x, move_y)
                    shift_x, shift_y = model_shift(defect, reference)
                    for axis, found, true, other in (("x", shift_x, move_x, move_y),
                                                     ("y", shift_y, move_y, move_x)):
                        miss = abs(found / 16 - true)
                        keys = [axis, axis + " alone"] if other == 0 else [axis]
                        for key in keys:
                            if miss > worst[key][0]:
                                worst[key] = (miss, (number, move_x, move_y, found / 16))
        print("%d x %d: %d scenes x %d moves" % (width, height, args.scenes, len(MOVES) ** 2))
        # "alone": the scene moved along that axis only
        for key in ("x", "y", "x alone", "y alone"):
            miss, where = worst[key]
            if where is None:
                print("  %-7s worst miss 0 px" % key)
            else:
                print("  %-7s worst miss %.2f px (scene %d, dx %+d, dy %+d, found %+.4g)"
                      % ((key, miss) + where))


if __name__ == "__main__":
    main()
