#!/usr/bin/env python3
"""Marks each cell of a spare map on a layout picture, scaled down for the documents."""
import argparse
import subprocess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--resolution", type=float, default=0.08, help="um per pixel of the picture")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    size = subprocess.run(["/usr/bin/identify", "-format", "%w %h", args.picture],
                          check=True, capture_output=True, text=True).stdout.split()
    picture_width, picture_height = int(size[0]), int(size[1])

    # The picture centres the die, so the margins follow from its size.
    scale = 1.0 / args.resolution
    left = (picture_width - args.die[0] * scale) / 2
    top = (picture_height - args.die[1] * scale) / 2
    half = 8
    marks = []
    with open(args.map) as spare_map:
        for line in spare_map:
            if line.startswith("#") or line.startswith("instance"):
                continue
            fields = line.rstrip("\n").split("\t")
            x = left + float(fields[2]) * scale
            y = top + (args.die[1] - float(fields[3])) * scale
            marks.append(f"rectangle {x - half:.0f},{y - half:.0f} {x + half:.0f},{y + half:.0f}")
    if not marks:
        raise SystemExit(f"no cells in {args.map}")

    subprocess.run(["/usr/bin/convert", args.picture, "-fill", "#ff2020", "-stroke", "#ff2020",
                    "-draw", " ".join(marks), "-resize", f"{args.width}x", "-colors", "64", args.output],
                   check=True)
    print(f"{len(marks)} cells marked in {args.output}")


if __name__ == "__main__":
    main()
