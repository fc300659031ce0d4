#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import KEEPOUT_LAYERS, KEEPOUT_SIZE, PIN_SIDES  # noqa: E402

OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
SUPPLY_PIN_LAYER = "M9"
TOLERANCE = 0.001          # um
GRID = 0.5                 # um between the points sampled for obstruction cover


def fail_to_run(message):
    print(f"check_abstract: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def parse_lef(text):
    """Outline, pins {name: (use, [(layer, box)])} and obstructions {layer: [box]} of the single MACRO."""
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail_to_run(f"{len(macros)} MACRO sections, wanted one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size or not re.search(rf"^END {re.escape(macros[0])}\s*$", text, re.M):
        fail_to_run("no SIZE, or the MACRO does not end")
    pins = {}
    obstructions = {}
    section = None
    layer = None
    use = "SIGNAL"
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] in ("#",):
            continue
        if words[0] == "PIN":
            section, use, layer = words[1], "SIGNAL", None
            pins[section] = (use, [])
        elif words[0] == "OBS":
            section, layer = "OBS", None
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif section and words[0] == "USE":
            use = words[1]
            if section != "OBS":
                pins[section] = (use, pins[section][1])
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section and words[0] == "RECT":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                fail_to_run(f"line {number} is not understood: {line.strip()}")
            if len(box) != 4 or layer is None:
                fail_to_run(f"line {number} is not understood: {line.strip()}")
            if section == "OBS":
                obstructions.setdefault(layer, []).append(box)
            else:
                pins[section][1].append((layer, box))
        elif section and words[0] in ("POLYGON", "VIA"):
            fail_to_run(f"line {number}: {words[0]} is not read by this check")
    return macros[0], float(size.group(1)), float(size.group(2)), pins, obstructions


def netlist_ports(path, module):
    """Bit names of the top module's ports in a flat Verilog netlist."""
    text = path.read_text()
    body = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        fail_to_run(f"no module {module} in {path}")
    ports = set()
    for kind, first, last, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;",
                                              body.group(1), re.M):
        if first:
            low, high = sorted((int(first), int(last)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    if not ports:
        fail_to_run(f"no port declared in module {module} of {path}")
    return ports


def edges_of(box, width, height):
    edges = []
    if box[0] <= TOLERANCE:
        edges.append("west")
    if box[2] >= width - TOLERANCE:
        edges.append("east")
    if box[1] <= TOLERANCE:
        edges.append("south")
    if box[3] >= height - TOLERANCE:
        edges.append("north")
    return edges


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def uncovered(boxes, width, height, keepout=None):
    """Sampled points of the outline, less the keep-out, that no box covers."""
    missing = 0
    y = GRID / 2
    while y < height:
        x = GRID / 2
        while x < width:
            inside_keepout = keepout and keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]
            if not inside_keepout and not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                missing += 1
            x += GRID
        y += GRID
    return missing


def main():
    parser = argparse.ArgumentParser(description="Check the block's abstract LEF against the floorplan plan.")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, help="final netlist, whose top ports must all be pins")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    for path in (args.lef, args.netlist):
        if path and not path.is_file():
            fail_to_run(f"missing {path}")
    name, width, height, pins, obstructions = parse_lef(args.lef.read_text())
    lines = []

    def check(label, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")

    # OUTLINE
    check("outline", width > 0 and height > 0, f"{name} {width:g} x {height:g} um")

    # SIGNAL PINS
    signal = {pin: shapes for pin, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    if not signal:
        fail_to_run("no signal pin")
    keepout = [round(width - KEEPOUT_SIZE, 4), round(height - KEEPOUT_SIZE, 4), width, height]
    misplaced = []
    on_keepout = []
    for pin, shapes in sorted(signal.items()):
        if not shapes:
            misplaced.append(f"{pin} has no shape")
            continue
        wanted = [side for side, pattern in PIN_SIDES if pattern.match(pin.split("[")[0])]
        for layer, box in shapes:
            edges = edges_of(box, width, height)
            if not wanted:
                misplaced.append(f"{pin} has no side in the plan")
            elif edges != wanted:
                misplaced.append(f"{pin} on {edges or 'no edge'}, wanted {wanted[0]}")
            elif layer != PIN_LAYERS[wanted[0]]:
                misplaced.append(f"{pin} on {layer}, wanted {PIN_LAYERS[wanted[0]]}")
            if box[2] > keepout[0] + TOLERANCE and box[3] > keepout[1] + TOLERANCE:
                on_keepout.append(pin)
    check("pin edges and layers", not misplaced,
          f"{len(signal)} signal pins" + (f", {len(misplaced)} misplaced {misplaced[:5]}" if misplaced else ""))
    check("no pin on the keep-out's edges", not on_keepout, f"{len(on_keepout)} {on_keepout[:5]}")
    if args.netlist:
        ports = netlist_ports(args.netlist, name)
        supply = {pin for pin, (use, _) in pins.items() if use in ("POWER", "GROUND")}
        absent = sorted(ports - set(signal) - supply)
        extra = sorted(set(signal) - ports)
        check("every netlist port is a pin", not absent and not extra,
              f"{len(ports)} ports, {len(absent)} without a pin {absent[:5]}, {len(extra)} pins not in the netlist {extra[:5]}")

    # SUPPLY PINS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        use_found, shapes = pins.get(net, (None, []))
        layers = sorted({layer for layer, _ in shapes})
        check(f"supply pin {net}", use_found == use and layers == [SUPPLY_PIN_LAYER],
              f"USE {use_found}, {len(shapes)} shapes on {layers}")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED:
        boxes = obstructions.get(layer, [])
        hole = keepout if layer in KEEPOUT_LAYERS else None
        missing = uncovered(boxes, width, height, hole)
        check(f"obstruction {layer}", boxes and not missing,
              f"{len(boxes)} rectangles, {missing} sampled points of the block uncovered")

    # KEEP-OUT
    for layer, boxes in sorted(obstructions.items()):
        if layer in KEEPOUT_LAYERS or not layer.startswith("M"):
            blocked = [box for box in boxes if overlaps(box, keepout)]
            check(f"keep-out open on {layer}", not blocked,
                  f"{len(blocked)} obstructions over {' '.join(f'{value:g}' for value in keepout)}")
    absent = [layer for layer in KEEPOUT_LAYERS if layer not in obstructions]
    check("keep-out layers obstructed around it", not absent, f"missing {absent}" if absent else "M1 to M4")

    failed = sum(line.startswith("FAIL") for line in lines)
    text = "\n".join(lines) + f"\n{failed} failed\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
