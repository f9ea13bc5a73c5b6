#!/usr/bin/env python3
# usage: route_demand.py ROUTE.guide OUT.ppm [tile_um]
# four pixels square a global-route tile: vertical wires crossing it in red, horizontal ones in blue, both scaled to
# the busiest tile; the counts of the busiest tiles are printed
import sys

vertical = {"Metal2", "Metal4", "TopMetal1"}
horizontal = {"Metal3", "Metal5"}


def read_guides(path):
    boxes = []
    with open(path) as guide:
        for line in guide:
            parts = line.split()
            if len(parts) == 5:
                boxes.append((*(int(value) / 1000.0 for value in parts[:4]), parts[4]))
    return boxes


def main(guide_path, out_path, tile):
    boxes = read_guides(guide_path)
    if not boxes:
        sys.exit(f"{guide_path}: no guides")
    columns = int(max(box[2] for box in boxes) / tile) + 1
    rows = int(max(box[3] for box in boxes) / tile) + 1
    up = [[0] * columns for _ in range(rows)]
    across = [[0] * columns for _ in range(rows)]
    for x1, y1, x2, y2, layer in boxes:
        if layer not in vertical and layer not in horizontal:
            continue
        grid = up if layer in vertical else across
        for row in range(int(y1 / tile), min(rows, int((y2 - 0.001) / tile) + 1)):
            for column in range(int(x1 / tile), min(columns, int((x2 - 0.001) / tile) + 1)):
                grid[row][column] += 1
    top_up = max(max(row) for row in up)
    top_across = max(max(row) for row in across)
    print(f"busiest tile: {top_up} vertical and {top_across} horizontal guides")
    zoom = 4
    with open(out_path, "w") as out:
        out.write(f"P3\n{columns * zoom} {rows * zoom}\n255\n")
        for row in range(rows - 1, -1, -1):
            pixels = []
            for column in range(columns):
                red = int(255 * up[row][column] / top_up)
                blue = int(255 * across[row][column] / top_across)
                pixels += [f"{255 - blue} {max(0, 255 - red - blue)} {255 - red}"] * zoom
            out.write((" ".join(pixels) + "\n") * zoom)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 7.2)
