#!/usr/bin/env python3
# write_abstract_lef -bloat_occupied_layers covers the whole bounding box on every layer that the
# block touches, and the top's notch is obstructed on every layer of its database, so its abstract
# would close the notch and M8 and above to the chip.

import argparse
import re
import sys


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    hx1, hy1, hx2, hy2 = max(hx1, x1), max(hy1, y1), min(hx2, x2), min(hy2, y2)
    pieces = [
        (x1, y1, x2, hy1),
        (x1, hy2, x2, y2),
        (x1, hy1, hx1, hy2),
        (hx2, hy1, x2, hy2),
    ]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--cut", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose obstructions stay")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    starts = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"trim_abstract: expected one OBS section in {args.lef}, found {len(starts)}")
    start = starts[0]
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        sys.exit(f"trim_abstract: the OBS section of {args.lef} has no END")

    kept = []
    layer = None
    dropped = set()
    rects = 0
    for line in lines[start + 1:end]:
        text = line.strip()
        layer_match = re.fullmatch(r"LAYER (\S+) ;", text)
        rect_match = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
        if layer_match:
            layer = layer_match.group(1)
            if layer in args.layers:
                kept.append(line)
            else:
                dropped.add(layer)
        elif rect_match and layer is not None:
            if layer in args.layers:
                rect = tuple(float(value) for value in rect_match.groups())
                for piece in subtract(rect, tuple(args.cut)):
                    kept.append("     RECT  %g %g %g %g ;" % piece)
                    rects += 1
        elif text:
            sys.exit(f"trim_abstract: unparsed line in the OBS section of {args.lef}: {text}")

    missing = [name for name in args.layers if f"    LAYER {name} ;" not in kept]
    if missing:
        sys.exit(f"trim_abstract: {args.lef} obstructs none of {' '.join(missing)}")

    lines[start + 1:end] = kept
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"trim_abstract: {rects} obstruction rectangles on {len(args.layers)} layers, "
          f"dropped {' '.join(sorted(dropped)) or 'none'}")


if __name__ == "__main__":
    main()
