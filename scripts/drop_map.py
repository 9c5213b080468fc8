#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_map.py
# Static drop maps of each level and rail
# ------------------------------------------------------------------------------
import argparse
import struct
import sys
import tomllib
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_em  # noqa: E402
from check_common import Failure, need  # noqa: E402

ROOT        = ir_em.ROOT
OUTPUT_DIR  = ROOT / "doc/images"
TOP_TOML    = ROOT / "signoff/otemanu_eq.toml"
RAILS       = ("VDD", "VSS")
IMAGE_WIDTH = 800
FILL_UM     = 8.0    # gaps between cell pins that are coloured from their neighbours
EDGE_UM     = 0.5    # pins may sit this far outside the die's outline


# ------------------------------------------------------------------------------
# Drop per point
# ------------------------------------------------------------------------------

def rail_points(folder, rail, supply, scale):
    """(x, y, drop in mV, instance) of every pin of one rail, at the given scale."""
    path = Path(folder) / "ir" / f"{rail}.voltage.csv"
    rows = ir_em.read_voltages(path, ("X location", "Y location"))
    ground = ir_em.is_ground([row[1] for row in rows], supply)
    if ground != (rail == "VSS"):
        raise Failure(f"{path} reads as a {'ground' if ground else 'supply'}, which {rail} is not")
    reference = 0.0 if ground else supply
    return [(x, y, 1e3 * scale * abs(volts - reference), instance) for instance, volts, x, y in rows]


def level_maps(name, folder, args, peaks):
    figures = ir_em.solved_figures(name, folder, args.supply)
    scale, _ = ir_em.scale_for(name, figures, peaks)
    die = []
    for key in ("die_width_um", "die_height_um"):
        if key not in figures:
            raise Failure(f"{Path(folder) / 'report.json'} has no {key} figure")
        die.append(figures[key])
    width, height = die

    rails = {rail: rail_points(folder, rail, args.supply, scale) for rail in RAILS}
    for rail, points in rails.items():
        outside = [point for point in points if not (-EDGE_UM <= point[0] <= width + EDGE_UM
                                                     and -EDGE_UM <= point[1] <= height + EDGE_UM)]
        if outside:
            x, y, _, instance = outside[0]
            raise Failure(f"{name} {rail}: {len(outside)} pins lie off the {width:.2f} x {height:.2f} um die, "
                          f"the first {instance} at ({x:.2f}, {y:.2f}) um")
        drops = [point[2] for point in points]
        if max(drops) <= min(drops):
            raise Failure(f"{name} {rail}: every pin has the same drop ({max(drops):.4f} mV), so there is no map")
    worst = max(point[2] for points in rails.values() for point in points) / scale
    ir_em.check_same_run(name, worst, figures)
    return (width, height), scale, rails


def drop_points(rail):
    """The chip grid's drop points of one rail, from the top's sign-off file."""
    text = need(TOP_TOML, "top's sign-off file").read_text()
    try:
        sources = tomllib.loads(text)["power"]["sources"][rail]
        return [(float(x), float(y)) for _, x, y in sources]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{TOP_TOML} gives no drop points of {rail} ({error})")


# ------------------------------------------------------------------------------
# Font
# ------------------------------------------------------------------------------

# 5 x 8 glyphs, one byte per column, least significant bit on top
GLYPHS = {
    " ": "0000000000", "%": "2313086462", "(": "001c224100", ")": "0041221c00", ",": "0050300000",
    "-": "0808080808", ".": "0060600000", "/": "2010080402", ":": "0036360000", "=": "1414141414",
    "_": "4040404040", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936",
    "9": "064949291e", "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c",
    "E": "7f49494941", "F": "7f09090101", "G": "3e41415132", "H": "7f0808087f", "I": "00417f4100",
    "J": "2040413f01", "K": "7f08142241", "L": "7f40404040", "M": "7f0204027f", "N": "7f0408107f",
    "O": "3e4141413e", "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931",
    "T": "01017f0101", "U": "3f4040403f", "V": "1f2040201f", "W": "7f2018207f", "X": "6314081463",
    "Y": "0304780403", "Z": "6151494543", "a": "2054545478", "b": "7f48444438", "c": "3844444420",
    "d": "384444487f", "e": "3854545418", "f": "087e090102", "g": "18a4a4a47c", "h": "7f08040478",
    "i": "00447d4000", "j": "2040443d00", "k": "7f10284400", "l": "00417f4000", "m": "7c04180478",
    "n": "7c08040478", "o": "3844444438", "p": "fc24242418", "q": "18242424fc", "r": "7c08040408",
    "s": "4854545420", "t": "043f444020", "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c",
    "x": "4428102844", "y": "1ca0a0a07c", "z": "4464544c44",
}
TEXT_SCALE = 2
ADVANCE    = 6 * TEXT_SCALE
LINE       = 9 * TEXT_SCALE


def text_width(text):
    return len(text) * ADVANCE - TEXT_SCALE


# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

WHITE, BLACK, EMPTY, MARK, FIRST_SHADE = range(5)
SHADES = 200

# viridis, sampled at eighths
SCALE_STOPS = [(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
               (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)]


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (214, 214, 214), (230, 30, 40)]
    for shade in range(SHADES):
        position = shade / (SHADES - 1) * (len(SCALE_STOPS) - 1)
        low = min(int(position), len(SCALE_STOPS) - 2)
        part = position - low
        colours.append(tuple(round(a + (b - a) * part) for a, b in zip(SCALE_STOPS[low], SCALE_STOPS[low + 1])))
    return colours


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def box(self, left, top, width, height, colour):
        for y in range(max(0, top), min(self.height, top + height)):
            start = y * self.width
            self.pixels[start + max(0, left):start + min(self.width, left + width)] = \
                bytes([colour]) * max(0, min(self.width, left + width) - max(0, left))

    def frame(self, left, top, width, height, colour=BLACK):
        self.box(left - 1, top - 1, width + 2, 1, colour)
        self.box(left - 1, top + height, width + 2, 1, colour)
        self.box(left - 1, top - 1, 1, height + 2, colour)
        self.box(left + width, top - 1, 1, height + 2, colour)

    def ring(self, x, y, radius, thickness, colour):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if (radius - thickness) ** 2 < dx * dx + dy * dy <= radius * radius:
                    self.put(x + dx, y + dy, colour)

    def text(self, x, y, text, colour=BLACK):
        if x < 0 or x + text_width(text) > self.width:
            raise Failure(f"{text!r} does not fit in an image {self.width} px wide (give a larger --width)")
        for index, char in enumerate(text):
            if char not in GLYPHS:
                raise Failure(f"no glyph for {char!r} in {text!r}")
            columns = bytes.fromhex(GLYPHS[char])
            for column, bits in enumerate(columns):
                for row in range(8):
                    if bits >> row & 1:
                        self.box(x + index * ADVANCE + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                 TEXT_SCALE, TEXT_SCALE, colour)

    def png(self, path):
        rows = b"".join(b"\0" + self.pixels[y * self.width:(y + 1) * self.width] for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        colours = b"".join(bytes(colour) for colour in palette())
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                               + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def tick_step(span, most):
    for step in (50, 100, 200, 250, 500, 1000, 2000, 2500, 5000):
        if span / step <= most:
            return step
    return 10000


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def raster(points, die, columns, rows):
    """Worst drop per pixel, row 0 at the die's north edge, None where no pin lies."""
    width, height = die
    per_um = columns / width
    grid = [None] * (columns * rows)
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int(x * per_um)))
        row = min(rows - 1, max(0, int((height - y) * per_um)))
        index = row * columns + column
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop

    # Gaps between pins take the mean of their filled neighbours. A partition
    # is a single pin in the top's files, so even the coarse map fills twice
    # to show it as more than one pixel.
    for _ in range(max(2, round(FILL_UM * per_um))):
        filled = grid[:]
        for index, value in enumerate(grid):
            if value is not None:
                continue
            row, column = divmod(index, columns)
            near = [grid[other_row * columns + other_column]
                    for other_row in range(max(0, row - 1), min(rows, row + 2))
                    for other_column in range(max(0, column - 1), min(columns, column + 2))
                    if grid[other_row * columns + other_column] is not None]
            if near:
                filled[index] = sum(near) / len(near)
        grid = filled
    return grid


def draw(level, rail, die, points, sources, path, image_width):
    width, height = die
    low = min(point[2] for point in points)
    worst = max(points, key=lambda point: point[2])
    high = worst[2]

    left, right = 64, 24
    columns = image_width - left - right
    rows = max(1, round(columns * height / width))
    top = 12 + LINE + 12
    bar_top = top + rows + 10 + LINE + 14
    legend_top = bar_top + 14 + 8
    canvas = Canvas(image_width, legend_top + 3 * (LINE + 6) + 4)

    canvas.text(left, 10, f"{level} {rail} drop (mV), {ir_em.MARGIN:.2f} x peak power, x and y in um")

    # drop
    grid = raster(points, die, columns, rows)
    for index, value in enumerate(grid):
        row, column = divmod(index, columns)
        if value is None:
            colour = EMPTY
        else:
            colour = FIRST_SHADE + min(SHADES - 1, int((value - low) / (high - low) * SHADES))
        canvas.pixels[(top + row) * image_width + left + column] = colour
    canvas.frame(left, top, columns, rows)

    # axes in um
    per_um = columns / width
    step = tick_step(width, 8)
    for value in range(0, int(width) + 1, step):
        x = left + round(value * per_um)
        canvas.box(x, top + rows + 1, 1, 4, BLACK)
        label = str(value)
        canvas.text(min(x - text_width(label) // 2, left + columns - text_width(label)), top + rows + 8, label)
    step = tick_step(height, max(1, rows // 40))
    for value in range(0, int(height) + 1, step):
        y = top + rows - 1 - round(value * per_um)
        canvas.box(left - 5, y, 4, 1, BLACK)
        label = str(value)
        canvas.text(left - 8 - text_width(label), max(top - 3, y - LINE // 2 + 1), label)

    def place(x, y):
        return left + min(columns - 1, int(x * per_um)), top + min(rows - 1, int((height - y) * per_um))

    # chip grid's drop points
    for x, y in sources:
        column, row = place(x, y)
        canvas.box(column - 3, row - 3, 7, 7, BLACK)
        canvas.box(column - 2, row - 2, 5, 5, WHITE)

    # worst pin
    column, row = place(worst[0], worst[1])
    canvas.ring(column, row, 9, 4, BLACK)
    canvas.ring(column, row, 8, 2, MARK)

    # colour scale and legend
    for offset in range(columns):
        canvas.box(left + offset, bar_top, 1, 14, FIRST_SHADE + offset * SHADES // columns)
    canvas.frame(left, bar_top, columns, 14)
    canvas.text(left, bar_top + 20, f"min {low:.3f} mV")
    label = f"max {high:.3f} mV"
    canvas.text(left + columns - text_width(label), bar_top + 20, label)

    line = legend_top + LINE + 6
    canvas.ring(left + 7, line + 6, 8, 2, MARK)
    canvas.text(left + 24, line, f"worst {high:.3f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um")
    line += LINE + 6
    canvas.box(left + 1, line + 1, 12, 12, EMPTY)
    canvas.text(left + 24, line, "no pin")
    if sources:
        x = left + 24 + text_width("no pin") + 32
        canvas.box(x, line + 1, 11, 11, BLACK)
        canvas.box(x + 2, line + 3, 7, 7, WHITE)
        canvas.text(x + 18, line, "chip grid drop point")
    canvas.png(path)
    return worst, low


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="PNG maps of the static drop of each level and rail, "
                                                 "at 1.25 times the peak interval's power.")
    parser.add_argument("--partition", default=ir_em.LEVELS["eq_carrier"][0], help="partition's sign-off folder")
    parser.add_argument("--top", default=ir_em.LEVELS["otemanu_eq"][0], help="top's sign-off folder")
    parser.add_argument("--level", choices=("both", "eq_carrier", "otemanu_eq"), default="both")
    parser.add_argument("--peak-mw", action="append", default=[], metavar="LEVEL=MW",
                        help="peak interval power of a level, if the workload's power is not it")
    parser.add_argument("--supply", type=float, default=ir_em.SUPPLY_V, help="the power corner's supply (V)")
    parser.add_argument("--width", type=int, default=IMAGE_WIDTH, help="image width in pixels")
    parser.add_argument("--out", default=OUTPUT_DIR, help="folder for drop_LEVEL_RAIL.png")
    args = parser.parse_args()
    try:
        return run(args)
    except Failure as error:
        print(f"drop_map: CANNOT RUN: {error}")
        return 2


def run(args):
    peaks = {}
    for item in args.peak_mw:
        level, _, value = item.partition("=")
        if level not in ir_em.LEVELS:
            raise Failure(f"--peak-mw names no level: {item}")
        peaks[level] = ir_em.number(value, "--peak-mw")
    folders = {"eq_carrier": args.partition, "otemanu_eq": args.top}
    names = list(folders) if args.level == "both" else [args.level]

    # Every input is read before the first image is written, so that a failed
    # run leaves no mix of old and new maps.
    levels = {name: level_maps(name, folders[name], args, peaks) for name in names}
    sources = {rail: drop_points(rail) for rail in RAILS} if "otemanu_eq" in levels else {}
    output = Path(args.out)
    output.mkdir(parents=True, exist_ok=True)

    for name, (die, scale, rails) in levels.items():
        for rail, points in rails.items():
            path = output / f"drop_{name}_{rail}.png"
            marks = sources[rail] if name == "otemanu_eq" else []
            worst, low = draw(name, rail, die, points, marks, path, args.width)
            print(f"{name} {rail}: worst {worst[2]:.3f} mV at ({worst[0]:.2f}, {worst[1]:.2f}) um ({worst[3]}), "
                  f"least {low:.3f} mV, {len(points)} pins, scale {scale:.3f}, {path} "
                  f"({path.stat().st_size // 1024} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
