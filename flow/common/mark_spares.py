#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(\w+?)_(\d+)_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def clusters(path):
    die = None
    places = {}
    with open(path) as lines:
        for line in lines:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            match = COMPONENT.match(line)
            if match:
                name = f"spare_{match.group(2)}_{match.group(3)}"
                places.setdefault(name, []).append((int(match.group(4)), int(match.group(5))))
    if die is None or not places:
        sys.exit(f"mark_spares: no die area or no spare cell in {path}")
    centres = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for name, points in places.items()}
    return die, centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--picture", required=True, help="the whole die, as save_image wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=360)
    parser.add_argument("--colors", type=int, help="palette of the written picture")
    args = parser.parse_args()

    die, centres = clusters(args.design)
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    radius = max(3, args.width // 90)

    # each cluster ringed on the scaled picture
    draws = []
    for x, y in centres.values():
        column = (x - die[0]) * scale
        row = height - (y - die[1]) * scale
        draws += ["-draw", f"circle {column:.1f},{row:.1f} {column + radius:.1f},{row:.1f}"]
    command = ["convert", args.picture, "-resize", f"{args.width}x{height}!", "-fill", "none",
               "-stroke", "magenta", "-strokewidth", "2"] + draws
    if args.colors:
        command += ["-colors", str(args.colors)]
    command.append(args.out)
    subprocess.run(command, check=True)
    print(f"mark_spares: {len(centres)} clusters marked on {args.out}")


if __name__ == "__main__":
    main()
