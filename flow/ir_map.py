# ============================================================================
# ir_map.py : PNG map of static supply drop
# ============================================================================

import argparse
import csv
import re
import struct
import zlib

import numpy as np
import klayout.db as kdb

SCALE = 3          # pixels per um
BIN = 1.0          # um
MARGIN = 40
BAR = 26

# Colour ramp, low to high drop
RAMP = np.array([
    [48, 18, 59], [70, 107, 227], [40, 187, 236], [50, 241, 152],
    [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 49, 5], [122, 4, 3],
], dtype=float)


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(np.uint8)


def glyphs(text, height):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001)
    pixel = 700.0 / height
    columns = int(generator.width() * len(text) / pixel) + 2
    rows = height + 2
    areas = np.array(region.rasterize(kdb.Point(0, -int(pixel)),
                                      kdb.Vector(int(pixel), int(pixel)),
                                      kdb.Vector(int(pixel), int(pixel)), columns, rows),
                     dtype=float)
    return np.clip(areas / (pixel * pixel), 0, 1)[::-1, :]


def draw_text(image, text, x, y, height, rgb=(0, 0, 0), anchor="left"):
    # KLayout's text font has capitals only, so lower case is drawn as small capitals.
    pieces = []
    for run in re.findall(r"[a-z]+|[^a-z]+", text):
        size = int(round(height * 0.72)) if run.islower() else height
        alpha = glyphs(run.upper(), size)
        padded = np.zeros((height + 2, alpha.shape[1]))
        padded[-alpha.shape[0]:] = alpha
        pieces.append(padded)
    alpha = np.concatenate(pieces, axis=1)
    rows, columns = alpha.shape
    if anchor == "centre":
        x -= columns // 2
    elif anchor == "right":
        x -= columns
    top = y - rows
    target = image[top:top + rows, x:x + columns]
    alpha = alpha[:target.shape[0], :target.shape[1], None]
    target[:] = (target * (1 - alpha) + np.array(rgb) * alpha).astype(np.uint8)


def rectangle(image, x0, y0, x1, y1, rgb, width=1):
    image[y0:y0 + width, x0:x1 + 1] = rgb
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0:x0 + width] = rgb
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = rgb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def read_drop(path, supply):
    points = []
    net = None
    with open(path) as file:
        for row in csv.DictReader(file):
            net = net or row["Terminal"]
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    data = np.array(points)
    ground = data[:, 2].mean() < supply / 2
    drop = data[:, 2] if ground else supply - data[:, 2]
    return net, data[:, 0], data[:, 1], drop * 1e3


def read_sources(path, net):
    text = open(path).read()
    match = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, text, re.S)
    if not match:
        return []
    return [(float(x), float(y)) for x, y in
            re.findall(r'\[\s*"\w+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]', match.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage", nargs="+", help="NET.voltage.csv, one panel each")
    parser.add_argument("--png", required=True)
    parser.add_argument("--sources", help="TOML with sources.NET lists")
    parser.add_argument("--core", type=float, nargs=4, default=[2.16, 2.16, 221.4, 221.4])
    parser.add_argument("--band", type=float, nargs=2, default=[75.24, 148.32])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--max-mv", type=float, help="top of the colour scale")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    x0, y0, x1, y1 = args.core
    panels = [read_drop(path, args.supply) for path in args.voltage]
    top = args.max_mv or max(drop.max() for _, _, _, drop in panels)

    # Geometry
    side = int(round((max(x1, y1) + x0) * SCALE))
    width = MARGIN + len(panels) * (side + MARGIN) + BAR + 70
    height = MARGIN + 30 + side + MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    if args.title:
        draw_text(image, args.title, width // 2, 26, 16, anchor="centre")

    for index, (net, xs, ys, drop) in enumerate(panels):
        left = MARGIN + index * (side + MARGIN)
        base = MARGIN + 30 + side

        # Worst drop in each bin
        bins = int(np.ceil((max(x1, y1) + x0) / BIN))
        grid = np.full((bins, bins), np.nan)
        columns = np.clip((xs / BIN).astype(int), 0, bins - 1)
        rows = np.clip((ys / BIN).astype(int), 0, bins - 1)
        order = np.argsort(drop)
        grid[rows[order], columns[order]] = drop[order]

        tiles = colour(np.nan_to_num(grid, nan=0.0) / top)
        tiles[np.isnan(grid)] = (225, 225, 225)
        pixels = np.repeat(np.repeat(tiles, int(BIN * SCALE), axis=0), int(BIN * SCALE), axis=1)
        pixels = pixels[:side, :side][::-1]
        image[base - pixels.shape[0]:base, left:left + pixels.shape[1]] = pixels

        def at(x, y):
            return left + int(round(x * SCALE)), base - int(round(y * SCALE))

        # Core outline and band edges
        cx0, cy1 = at(x0, y0)
        cx1, cy0 = at(x1, y1)
        rectangle(image, cx0, cy0, cx1, cy1, (0, 0, 0), 2)
        for edge in args.band:
            ex, _ = at(edge, 0)
            image[cy0:cy1:6, ex - 1:ex + 1] = (0, 0, 0)
            image[cy0 + 1:cy1:6, ex - 1:ex + 1] = (0, 0, 0)
            image[cy0 + 2:cy1:6, ex - 1:ex + 1] = (0, 0, 0)

        # Feed points
        if args.sources:
            for fx, fy in read_sources(args.sources, net):
                px, py = at(fx, fy)
                image[py - 2:py + 3, px - 2:px + 3] = (255, 255, 255)
                image[py - 1:py + 2, px - 1:px + 2] = (0, 0, 0)

        worst = int(np.argmax(drop))
        wx, wy = at(xs[worst], ys[worst])
        rectangle(image, wx - 6, wy - 6, wx + 6, wy + 6, (255, 0, 255), 2)
        label = "%s  worst %.1f mV (%.2f%%) at %.0f, %.0f um" % (
            net, drop[worst], drop[worst] / args.supply / 10, xs[worst], ys[worst])
        draw_text(image, label, left + side // 2, MARGIN + 22, 13, anchor="centre")

    # Colour scale in mV
    bar_left = MARGIN + len(panels) * (side + MARGIN)
    bar_top = MARGIN + 30
    steps = np.linspace(1, 0, side)[:, None]
    image[bar_top:bar_top + side, bar_left:bar_left + BAR] = colour(np.repeat(steps, BAR, axis=1))
    rectangle(image, bar_left, bar_top, bar_left + BAR, bar_top + side - 1, (0, 0, 0))
    for tick in np.linspace(0, top, 6):
        ty = bar_top + int(round((1 - tick / top) * (side - 1)))
        image[ty, bar_left + BAR:bar_left + BAR + 5] = (0, 0, 0)
        draw_text(image, "%.0f" % tick, bar_left + BAR + 8, ty + 6, 11)
    draw_text(image, "mV", bar_left + BAR // 2, bar_top - 6, 12, anchor="centre")

    write_png(args.png, image)


if __name__ == "__main__":
    main()
