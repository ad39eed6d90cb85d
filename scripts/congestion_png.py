# Routing demand picture from a guide dump
import os
import struct
import sys
import zlib

import numpy as np

BIN_UM = 2.0
PITCH_UM = {"M2": 0.039, "M4": 0.048, "M6": 0.064}
# Colour scale: share of the horizontal tracks in use
SCALE = [(0.2, (40, 80, 160)), (0.4, (60, 160, 90)), (0.6, (230, 210, 60)),
         (0.8, (240, 130, 40)), (1.0, (210, 40, 40)), (9.9, (120, 0, 0))]


def fail(message):
    print("congestion_png: FAIL " + message)
    sys.exit(1)


die = None
macros = []
demand = None
with open(os.environ["GUIDES"]) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if fields[0] == "die":
            dbu = float(fields[1])
            die = [int(value) / dbu for value in fields[2:6]]
            columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
            rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
            demand = np.zeros((rows, columns))
        elif fields[0] == "macro":
            macros.append([int(value) / dbu for value in fields[1:5]])
        elif fields[0] == "guide":
            if demand is None:
                fail("guide before the die line at line %d" % number)
            x0, y0, x1, y1 = [int(value) / dbu for value in fields[2:6]]
            # A guide one routing cell tall carries one wire along its length.
            c0, c1 = int(x0 // BIN_UM), int(min(x1, die[2] - 1e-6) // BIN_UM)
            r = int(min((y0 + y1) / 2, die[3] - 1e-6) // BIN_UM)
            demand[r, c0:c1 + 1] += 1.0
        else:
            fail("unparsed line %d: %s" % (number, line.strip()))
if demand is None:
    fail("no die line")

capacity = sum(BIN_UM / pitch for pitch in PITCH_UM.values())
share = demand / capacity

# Paint one pixel a bin, scaled up, north up
scale = 3
image = np.zeros((share.shape[0], share.shape[1], 3), dtype=np.uint8)
for limit, colour in reversed(SCALE):
    image[share <= limit] = colour
image[share == 0] = (235, 235, 235)
for x0, y0, x1, y1 in macros:
    c0, c1 = int(x0 // BIN_UM), int(x1 // BIN_UM)
    r0, r1 = int(y0 // BIN_UM), int(y1 // BIN_UM)
    sub = image[r0:r1 + 1, c0:c1 + 1]
    sub[:] = (sub.astype(int) // 2 + 60).astype(np.uint8)
image = image[::-1].repeat(scale, axis=0).repeat(scale, axis=1)

# Legend strip below the map
legend = np.full((24, image.shape[1], 3), 255, dtype=np.uint8)
width = 40
for index, (_, colour) in enumerate(SCALE):
    legend[4:20, 10 + index * (width + 10):10 + index * (width + 10) + width] = colour
image = np.concatenate([image, legend])


def write_png(path, pixels):
    height, width_px, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


write_png(os.environ["PNG"], image)
hot = share[share > 0]
print("congestion_png: %s, %d x %d bins of %.0f um, horizontal share mean %.2f, 99th percentile %.2f, max %.2f, bins over 0.8: %d" % (
    os.environ.get("TITLE") or os.path.basename(os.environ["PNG"]), share.shape[1], share.shape[0], BIN_UM,
    hot.mean(), np.percentile(hot, 99), hot.max(), int((share > 0.8).sum())))
print("congestion_png: legend, left to right: share up to 0.2, 0.4, 0.6, 0.8, 1.0, over 1.0")
