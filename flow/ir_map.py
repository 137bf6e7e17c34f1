import argparse
import csv
import struct
import zlib

import numpy as np

# 5 x 7 glyphs for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
}


def text(image, x, y, string, colour, size=2):
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def ramp(values):
    # blue, cyan, green, yellow, red
    stops = np.array([[40, 40, 200], [0, 190, 220], [40, 200, 60], [250, 220, 0], [220, 30, 30]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--voltages", nargs=2, required=True, help="VDD and VSS voltage files")
parser.add_argument("--bumps", required=True)
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
parser.add_argument("--pixels_per_um", type=int, default=2)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

bumps = []
with open(arguments.bumps) as stream:
    for row in csv.reader(line for line in stream if not line.startswith("#")):
        if row and row[0] != "name":
            bumps.append((row[1], float(row[2]), float(row[3]), float(row[4])))

# worst drop in each square micron of each rail, on one scale for both
scale = arguments.pixels_per_um
columns = int(np.ceil(arguments.width))
rows = int(np.ceil(arguments.height))
maps = {}
worst = {}
for net, path in zip(("VDD", "VSS"), arguments.voltages):
    drops = np.full((rows, columns), np.nan)
    with open(path) as stream:
        for record in csv.DictReader(stream):
            x = float(record["X location"])
            y = float(record["Y location"])
            volts = float(record["Voltage"])
            drop = 1000 * (arguments.supply - volts if net == "VDD" else volts)
            row = min(rows - 1, int(y))
            column = min(columns - 1, int(x))
            if np.isnan(drops[row, column]) or drop > drops[row, column]:
                drops[row, column] = drop
            if net not in worst or drop > worst[net][0]:
                worst[net] = (drop, x, y)
    maps[net] = drops
top = max(np.nanmax(drops) for drops in maps.values())

# one panel a rail, north up, with its bumps outlined and its worst pin marked
margin = 12
label = 30
panel_height = rows * scale
image = np.full((margin + 2 * (label + panel_height + margin) + 40, columns * scale + 2 * margin, 3), 255, np.uint8)
for index, net in enumerate(("VDD", "VSS")):
    drops = maps[net][::-1]
    colours = ramp(np.nan_to_num(drops, nan=0) / top)
    colours[np.isnan(drops)] = (200, 200, 200)
    colours = colours.repeat(scale, axis=0).repeat(scale, axis=1)
    top_edge = margin + index * (label + panel_height + margin) + label
    image[top_edge:top_edge + panel_height, margin:margin + columns * scale] = colours
    drop, x, y = worst[net]
    text(image, margin, top_edge - 22, f"{net} worst {drop:.2f} mV at ({x:.1f}, {y:.1f}) um", (0, 0, 0))
    for bump_net, bump_x, bump_y, pad in bumps:
        if bump_net != net:
            continue
        left = margin + int((bump_x - pad / 2) * scale)
        right = margin + int((bump_x + pad / 2) * scale)
        upper = top_edge + int((arguments.height - bump_y - pad / 2) * scale)
        lower = top_edge + int((arguments.height - bump_y + pad / 2) * scale)
        image[upper:lower, [left, right - 1]] = 0
        image[[upper, lower - 1], left:right] = 0
    centre_x = margin + int(x * scale)
    centre_y = top_edge + int((arguments.height - y) * scale)
    image[max(centre_y - 6, 0):centre_y + 7, centre_x - 1:centre_x + 2] = 0
    image[centre_y - 1:centre_y + 2, max(centre_x - 6, 0):centre_x + 7] = 0

# colour scale
bar_top = image.shape[0] - 34
bar = ramp(np.linspace(0, 1, 400))[None, :, :].repeat(12, axis=0)
image[bar_top:bar_top + 12, margin:margin + 400] = bar
text(image, margin + 410, bar_top - 1, f"0 - {top:.2f} mV", (0, 0, 0))
write_png(arguments.output, image)
print(f"wrote {arguments.output}: VDD {worst['VDD'][0]:.2f} mV, VSS {worst['VSS'][0]:.2f} mV at most")
