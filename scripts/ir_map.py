#!/usr/bin/env python3
# Static IR drop map of a level

import argparse
import csv
import math
import re
import struct
import sys
import zlib

import klayout.db as kdb

# Viridis at five points, low to high
COLOURS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))
BACKGROUND = (255, 255, 255)
EMPTY = (228, 228, 228)
INK = (0, 0, 0)
OUTLINE = (40, 40, 40)
MARK = (230, 0, 0)
FONT = kdb.TextGenerator.default_generator()
DIE_AREA = re.compile(r"\s*DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw the per-instance VDD drop and VSS rise of sign-off's IR analysis over the die.")
    parser.add_argument("vdd", help="VDD.voltage.csv of sign-off's IR analysis")
    parser.add_argument("vss", help="VSS.voltage.csv of sign-off's IR analysis")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for the die and the macros' placement")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro whose instances are outlined (repeatable, needs --def)")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, without --def")
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[],
                        metavar=("X", "Y", "WIDTH", "HEIGHT"), help="an outline to draw, in um (repeatable)")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--scale-max", type=float, help="top of the colour scale in %% of the supply "
                        "(default: the worst of both rails, rounded up)")
    parser.add_argument("--title", help="title line (default: the design name and the supply)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    return parser.parse_args()


def read_voltages(path, rail, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), 100 * drop / supply,
                           row["Instance"].replace("\\", "")))
    if not points:
        sys.exit(f"ir_map: error: {path} holds no instance voltages")
    print(f"ir_map: read {len(points)} {rail} instance voltages from {path}", file=sys.stderr)
    return points


def read_def(path, macro_lefs):
    sizes = {}
    for lef in macro_lefs:
        text = open(lef).read()
        name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M).group(1)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
    design, units, die, boxes = None, None, None, []

    # Read the header and the components only, the nets are not needed
    with open(path) as handle:
        for line in handle:
            if design is None and (match := re.match(r"\s*DESIGN\s+(\S+)\s*;", line)):
                design = match.group(1)
            elif units is None and (match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)):
                units = float(match.group(1))
            elif die is None and (match := DIE_AREA.match(line)):
                die = [float(value) / units for value in match.groups()]
                if not sizes:
                    break
            elif line.startswith("END COMPONENTS"):
                break
            elif match := COMPONENT.match(line):
                name, master, x, y, orientation = match.groups()
                if master in sizes:
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes.append((name, float(x) / units, float(y) / units, width, height))
    if die is None:
        sys.exit(f"ir_map: error: {path} has no DIEAREA")
    print(f"ir_map: read {path}: design {design}, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, "
          f"{len(boxes)} macros outlined", file=sys.stderr)
    return design, die, boxes


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def nice_step(span, count):
    raw = span / count
    magnitude = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * magnitude >= raw:
            return factor * magnitude
    return 10 * magnitude


def number(value, step):
    # As many decimals as the step needs, two for 0.25
    decimals = 0
    while abs(step * 10 ** decimals - round(step * 10 ** decimals)) > 1e-6:
        decimals += 1
    return f"{value:.{decimals}f}"


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * width * height)

    def put(self, x, y, rgb, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            if alpha >= 1.0:
                self.pixels[offset:offset + 3] = bytes(rgb)
            else:
                for channel in range(3):
                    old = self.pixels[offset + channel]
                    self.pixels[offset + channel] = round(old + (rgb[channel] - old) * alpha)

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        row = bytes(rgb) * max(0, x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + len(row)] = row

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def ring(self, cx, cy, radius, thickness, rgb):
        for y in range(cy - radius - thickness, cy + radius + thickness + 1):
            for x in range(cx - radius - thickness, cx + radius + thickness + 1):
                distance = math.hypot(x - cx, y - cy)
                cover = min(1.0, thickness / 2 + 0.5 - abs(distance - radius))
                if cover > 0:
                    self.put(x, y, rgb, cover)

    def runs(self, text, size):
        # The layout font has capitals only, so lower case is drawn as small capitals
        small = round(size * 0.75)
        for match in re.finditer(r"[a-z]+|[^a-z]+", text):
            run = match.group(0)
            yield run.upper(), small if run.islower() else size

    def text_size(self, text, size):
        return sum(math.ceil(len(run) * 600 * height / 700) for run, height in self.runs(text, size)), size

    def text(self, x, y, text, size, rgb=INK, anchor="left"):
        width, _ = self.text_size(text, size)
        if anchor == "centre":
            x -= width // 2
        elif anchor == "right":
            x -= width
        for run, height in self.runs(text, size):
            x += self.glyphs(x, y + size - height, run, height, rgb)

    def glyphs(self, x, y, text, size, rgb):
        # Rasterize the glyphs (700 units tall, 600 wide) on the pixel grid, with the covered area
        # of each pixel as its alpha
        pitch = 700 / size
        columns = math.ceil(len(text) * 600 / pitch)
        cell = kdb.Vector(round(pitch), round(pitch))
        coverage = FONT.text(text, 0.001).rasterize(kdb.Point(0, 0), cell, cell, columns, size)
        full = cell.x * cell.y
        for row in range(size):
            for column in range(columns):
                cover = coverage[row][column] / full
                if cover > 0.02:
                    self.put(x + column, y + size - 1 - row, rgb, min(1.0, cover))
        return columns

    def write(self, path):
        raw = b"".join(b"\x00" + self.pixels[3 * y * self.width:3 * (y + 1) * self.width] for y in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def rail_spans(points):
    # Each value stands for its rail between the neighbouring nodes on the same rail, at most
    # 1.5 um either side, and for half the rail pitch above and below
    heights = sorted({point[1] for point in points})
    steps = [round(second - first, 4) for first, second in zip(heights, heights[1:]) if second - first > 1e-3]
    pitch = max(set(steps), key=steps.count) if steps else 1.0
    rows = {}
    for point in points:
        rows.setdefault(point[1], []).append(point)
    spans = []
    for y, row in rows.items():
        row.sort()
        for index, (x, _, value, _) in enumerate(row):
            west = (row[index - 1][0] + x) / 2 if index else x - 1.5
            east = (row[index + 1][0] + x) / 2 if index + 1 < len(row) else x + 1.5
            spans.append((value, max(west, x - 1.5), y - pitch / 2, min(east, x + 1.5), y + pitch / 2))
    return pitch, sorted(spans)


def short(text, limit):
    return text if len(text) <= limit else "..." + text[len(text) - limit + 3:]


def draw_panel(picture, left, top, scale, die, points, label, scale_max, boxes, supply):
    x_min, y_min, x_max, y_max = die
    plot_width, plot_height = round((x_max - x_min) * scale), round((y_max - y_min) * scale)

    def to_pixel(x, y):
        return left + round((x - x_min) * scale), top + plot_height - round((y - y_min) * scale)

    # Title with the worst instance
    worst = max(points, key=lambda point: point[2])
    mean = sum(point[2] for point in points) / len(points)
    picture.text(left, top - 48, f"{label}: worst {worst[2]:.2f}% ({worst[2] * supply * 10:.1f} mV), "
                 f"mean {mean:.2f}%", 17)
    place = f"at ({worst[0]:.2f}, {worst[1]:.2f}) um, "
    limit = max(10, int(plot_width / (14 * 600 / 700)) - len(place))
    picture.text(left, top - 24, place + short(worst[3], limit), 14)

    # Paint the rails, lowest first, so that the worst of a pixel stays on top. The macros' own
    # nodes count for the worst but are not painted, since one value cannot stand for their area.
    macros = {box[0] for box in boxes}
    pitch, spans = rail_spans([point for point in points if point[3] not in macros])
    # Every span covers at least 2 x 2 pixels, so that a single hot rail stays visible on a wide die.
    picture.fill(left, top, left + plot_width, top + plot_height, EMPTY)
    for value, west, south, east, north in spans:
        x0, y1 = to_pixel(west, south)
        x1, y0 = to_pixel(east, north)
        x1, y1 = max(x1, x0 + 2), max(y1, y0 + 2)
        picture.fill(x0, y0, min(x1, left + plot_width), min(y1, top + plot_height), colour(value / scale_max))

    # Outline the macros and the die
    values = {point[3]: point[2] for point in points if point[3] in macros}
    for name, x, y, width, height in boxes:
        x0, y1 = to_pixel(x, y)
        x1, y0 = to_pixel(x + width, y + height)
        picture.frame(x0, y0, x1 + 1, y1 + 1, OUTLINE)
        text = f"{name} {values[name]:.2f}%" if name in values else name
        picture.text(x0 + 5, y1 - 20, text, 14, OUTLINE)
    picture.frame(left - 2, top - 2, left + plot_width + 2, top + plot_height + 2, INK, 2)

    # Mark the worst instance with a ring, leaving the pixels under it visible
    column, row = to_pixel(worst[0], worst[1])
    picture.ring(column, row, 10, 2, (255, 255, 255))
    picture.ring(column, row, 7, 2, MARK)

    # Axes in um
    step = nice_step(x_max - x_min, max(2, plot_width // 80))
    for index in range(math.ceil(x_min / step - 1e-6), math.floor(x_max / step + 1e-6) + 1):
        column, _ = to_pixel(index * step, y_min)
        picture.fill(column, top + plot_height + 2, column + 1, top + plot_height + 7, INK)
        picture.text(column, top + plot_height + 10, number(index * step, step), 14, anchor="centre")
    step = nice_step(y_max - y_min, max(2, plot_height // 60))
    for index in range(math.ceil(y_min / step - 1e-6), math.floor(y_max / step + 1e-6) + 1):
        _, row = to_pixel(x_min, index * step)
        picture.fill(left - 7, row, left - 2, row + 1, INK)
        picture.text(left - 10, row - 7, number(index * step, step), 14, anchor="right")
    return worst, pitch


def main():
    arguments = parse_arguments()
    supply = arguments.supply
    if arguments.def_file:
        design, die, boxes = read_def(arguments.def_file, arguments.macro_lef)
    elif arguments.macro_lef:
        sys.exit("ir_map: error: --macro-lef needs the placement from --def")
    elif arguments.die:
        design, die, boxes = None, [0.0, 0.0] + arguments.die, []
    else:
        sys.exit("ir_map: error: give the die by --def or --die")
    boxes += [(f"box {index}", *box) for index, box in enumerate(arguments.box)]
    rails = [("VDD drop", read_voltages(arguments.vdd, "VDD", supply)),
             ("VSS rise", read_voltages(arguments.vss, "VSS", supply))]

    # Share one colour scale between the rails
    worst = max(point[2] for _, points in rails for point in points)
    tick = nice_step(max(worst, 0.01), 8)
    scale_max = arguments.scale_max or math.ceil(worst / tick - 1e-9) * tick
    tick = nice_step(scale_max, 8)

    # Stack the panels for a wide die, else put them side by side, whichever draws the die larger
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    left, right, gap, header, footer = 70, 30, 90, 56, 40
    room = arguments.width - left - right
    stacked = min(room / die_width, 520 / die_height)
    beside = min((room - gap) / 2 / die_width, 640 / die_height)
    scale = max(stacked, beside)
    plot_width, plot_height = round(die_width * scale), round(die_height * scale)
    if scale == stacked:
        origins = [(left, 50 + header), (left, 50 + 2 * header + plot_height + footer)]
    else:
        origins = [(left, 50 + header), (left + plot_width + gap, 50 + header)]
    bar_top = origins[-1][1] + plot_height + footer + 10
    picture = Picture(arguments.width, bar_top + 70)
    title = arguments.title or f"{design + ': s' if design else 'S'}tatic IR drop per instance, % of {supply:g} V"
    picture.text(left, 12, title, 22)
    for (label, points), (x, y) in zip(rails, origins):
        found, pitch = draw_panel(picture, x, y, scale, die, points, label, scale_max, boxes, supply)
        print(f"ir_map: {label} worst {found[2]:.3f}% at ({found[0]:.2f}, {found[1]:.2f}) um, {found[3]}, "
              f"rails {pitch:g} um apart", file=sys.stderr)

    # Colour scale with its numbers
    bar_width = min(800, arguments.width - left - right - 200)
    for column in range(bar_width):
        picture.fill(left + column, bar_top, left + column + 1, bar_top + 22, colour(column / (bar_width - 1)))
    picture.frame(left - 1, bar_top - 1, left + bar_width + 1, bar_top + 23, INK)
    for index in range(int(scale_max / tick + 1e-6) + 1):
        column = left + round(index * tick / scale_max * (bar_width - 1))
        picture.fill(column, bar_top + 23, column + 1, bar_top + 29, INK)
        picture.text(column, bar_top + 32, number(index * tick, tick), 14, anchor="centre")
    caption = f"% of {supply:g} V"
    if worst > scale_max:
        caption += f", {scale_max:g}% and above at the top colour"
    picture.text(left + bar_width + 20, bar_top + 4, caption, 16)

    picture.write(arguments.png)
    print(f"ir_map: wrote {arguments.png} ({picture.width} x {picture.height}), scale 0 to {scale_max:g}%",
          file=sys.stderr)


if __name__ == "__main__":
    main()
