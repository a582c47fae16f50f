#!/usr/bin/env python3
# Picture of a static drop map

import argparse
import csv
import os
import subprocess
import sys

import numpy

PIXELS = 600
BAR = 24
MARGIN = 60


def colour(fraction):
    # Blue through green and yellow to red
    stops = numpy.array([[40, 40, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    lower = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - lower)[..., None]
    return stops[lower] * (1 - weight) + stops[lower + 1] * weight


def main():
    parser = argparse.ArgumentParser(description="Draw the drop at each pin of a voltage file.")
    parser.add_argument("voltages", help="CSV of Instance, Terminal, Layer, X location, Y location, Voltage")
    parser.add_argument("picture")
    parser.add_argument("--sources", required=True, help="the rail's feed points: x, y, size, voltage")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    with open(arguments.sources) as source:
        level = float(source.readline().split(",")[3])

    xs, ys, drops = [], [], []
    with open(arguments.voltages, newline="") as source:
        for row in csv.reader(source):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                continue
            xs.append(x)
            ys.append(y)
            drops.append(abs(level - voltage))
    if not drops:
        sys.exit("ir_picture: ERROR no pin voltages in %s" % arguments.voltages)
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1000.0

    # Keep the largest drop in each pixel, with north at the top
    columns = numpy.clip((xs / arguments.die * PIXELS).astype(int), 0, PIXELS - 1)
    rows = numpy.clip(((1 - ys / arguments.die) * PIXELS).astype(int), 0, PIXELS - 1)
    worst = numpy.full((PIXELS, PIXELS), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)
    peak = drops.max()
    image = numpy.full((PIXELS, PIXELS + MARGIN + BAR, 3), 255.0)
    image[:, :PIXELS] = 235.0
    filled = worst >= 0
    image[:, :PIXELS][filled] = colour(worst[filled] / peak)

    # Colour bar from no drop at the bottom to the peak at the top
    scale = numpy.linspace(1.0, 0.0, PIXELS)[:, None]
    image[:, PIXELS + MARGIN // 2:PIXELS + MARGIN // 2 + BAR] = colour(numpy.repeat(scale, BAR, axis=1))

    # Write a plain image, then label it
    raw = arguments.picture + ".ppm"
    with open(raw, "wb") as target:
        target.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        target.write(image.astype(numpy.uint8).tobytes())
    place = int(numpy.argmax(drops))
    marker_x = columns[place]
    marker_y = rows[place]
    label_x = PIXELS + MARGIN // 2 + BAR + 6
    command = ["magick", raw, "-gravity", "NorthWest", "-background", "white", "-extent",
               "%dx%d" % (image.shape[1] + 90, image.shape[0] + 40),
               "-fill", "none", "-stroke", "black", "-strokewidth", "2",
               "-draw", "circle %d,%d %d,%d" % (marker_x, marker_y, marker_x + 10, marker_y),
               "-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "14",
               "-annotate", "+%d+0" % label_x, "%.2f mV" % peak,
               "-annotate", "+%d+%d" % (label_x, PIXELS - 16), "0 mV",
               "-annotate", "+4+%d" % (PIXELS + 6),
               "%s: worst %.2f mV at (%.0f, %.0f) um" % (arguments.title, peak, xs[place], ys[place]),
               "-strip", "-define", "png:exclude-chunks=date,time", arguments.picture]
    subprocess.run(command, check=True)
    os.remove(raw)
    print("ir_picture: %s, worst %.2f mV at (%.1f, %.1f) um, %d pins" %
          (arguments.picture, peak, xs[place], ys[place], len(drops)))


if __name__ == "__main__":
    main()
