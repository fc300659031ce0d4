#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

METALS = [f"M{index}" for index in range(1, 10)]


def fail_to_run(message):
    print(f"abstract_lef: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def layer_range(text):
    first, last = text.split("-")
    return METALS[METALS.index(first):METALS.index(last) + 1]


def rect(box):
    return "     RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser(description="Redraw the obstructions of a bloated abstract.")
    parser.add_argument("--lef", required=True, type=Path, help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--keepout-size", required=True, type=float, help="um square at the north-east corner")
    parser.add_argument("--keepout-layers", required=True, help="layers left open over the keep-out, comma separated")
    parser.add_argument("--signal-layers", required=True, help="first and last signal layer, as M1-M7")
    parser.add_argument("--supply-layers", required=True, help="supply-only layers, comma separated")
    args = parser.parse_args()

    if not args.lef.is_file():
        fail_to_run(f"missing {args.lef}")
    text = args.lef.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        fail_to_run(f"no SIZE or OBS section in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    occupied = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M)
    if not occupied:
        fail_to_run(f"empty OBS section in {args.lef}")

    # Power pins must stand on the top supply layer, since that layer gets no obstruction.
    supply = args.supply_layers.split(",")
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
        if not pin or f"LAYER {supply[-1]} ;" not in pin.group(1):
            fail_to_run(f"no {net} pin on {supply[-1]} in {args.lef}")

    size_k = args.keepout_size
    outline = [0.0, 0.0, width, height]
    around_keepout = [[0.0, 0.0, width, height - size_k], [0.0, height - size_k, width - size_k, height]]
    keepout_layers = args.keepout_layers.split(",")
    obstructed = layer_range(args.signal_layers) + supply[:-1]

    # IMPLANTS AND METALS
    lines = ["  OBS"]
    for layer in occupied:
        if layer in METALS:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect(box) for box in around_keepout)
    for layer in obstructed:
        lines.append(f"    LAYER {layer} ;")
        boxes = around_keepout if layer in keepout_layers else [outline]
        lines.extend(rect(box) for box in boxes)
    lines.append("  END")

    redrawn = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    args.out.write_text(redrawn)
    print(f"abstract_lef: {width:g} x {height:g} um, {len(obstructed)} metal layers obstructed, "
          f"{','.join(keepout_layers)} open over the {size_k:g} um keep-out")


if __name__ == "__main__":
    main()
