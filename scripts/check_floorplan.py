#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# TARGETS OF THE SPECIFICATION
UTILIZATION = 0.54
# The outline was fixed from the netlist at RTL freeze, and its area is at the specification's limit, so it is not
# derived again. RTL changes after freeze, each with a failing test as its reason, may raise the starting
# utilization in that outline by up to 2.5 points: the repairs PD-1 to PD-11 took it to 56.36%.
UTILIZATION_RISE = 0.025
ASPECT_RATIO = 1.4
KEEPOUT_SIZE = 25.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_SIDES = [
    ("west", re.compile(r"^(miss_|sd_)")),
    ("east", re.compile(r"^(pt_|mem_)")),
    ("south", re.compile(r"^(ahb_|fab_irq$|core_clk$|fab_clk$|core_rst_n$|fab_rst_n$|scan_)")),
]
CHAINS = [("core_clk", 7), ("fab_clk", 1)]
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}

# Placed utilization above this failed to route in the kit's own experience, so it stops the flow early.
PLACED_UTILIZATION_MAX = 0.70
CHANNEL_DEPTH = 3.0        # um of logic area that a macro's pin edge must face
TOLERANCE = 0.01           # um

RECORDS = {"SETTING", "DIE", "CORE", "ROW", "BLOCKAGE", "OBSTRUCTION", "INST", "MACROPINS", "PIN", "WIRES",
           "CHAINFLOP", "CHAINEND", "CHAINLOOP", "CORNERWIRE", "END"}
TOOL_LINES = re.compile(r"^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )")


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def fail_to_run(message):
    print(f"check_floorplan: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def dump(odb, settings, openroad, timeout):
    env = {"CHECK_ODB": str(odb), "CHECK_SETTINGS": str(settings)}
    command = [openroad, "-no_init", "-exit", str(ROOT / "scripts" / "dump_layout.tcl")]
    try:
        done = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True,
                              timeout=timeout)
    except FileNotFoundError:
        fail_to_run(f"{openroad} not found")
    except subprocess.TimeoutExpired:
        fail_to_run(f"the layout dump took more than {timeout} s")
    if done.returncode != 0:
        fail_to_run(f"the layout dump failed ({done.returncode}): {done.stderr.strip()[-400:] or done.stdout[-400:]}")
    records = defaultdict(list)
    for line in done.stdout.splitlines():
        if not line.strip() or TOOL_LINES.match(line):
            continue
        fields = line.split()
        if fields[0] not in RECORDS:
            fail_to_run(f"unparsed line in the layout dump: {line[:200]}")
        records[fields[0]].append(fields[1:])
    if "END" not in records:
        fail_to_run("the layout dump ended early")
    return records


def boxes_overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def same_box(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


def floats(fields):
    return [float(value) for value in fields]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl", type=Path)
    parser.add_argument("--limits", default=ROOT / "signoff" / "dcc.limits.toml", type=Path)
    parser.add_argument("--flow-reports", type=Path, help="the flow's reports folder (floorplan.txt)")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in (args.odb, args.settings, args.limits):
        if not path.is_file():
            fail_to_run(f"missing {path}")
    with open(args.limits, "rb") as file:
        routing = tomllib.load(file).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        fail_to_run(f"{args.limits} has no [routing] top_layer and top_supply_layer")
    top_layer = LAYER_ORDER.index(routing["top_layer"])

    records = dump(args.odb, args.settings, args.openroad, args.timeout)
    settings = {fields[0]: fields[1] if len(fields) > 1 else "" for fields in records["SETTING"]}
    for name in ("utilization", "aspect_ratio", "keepout_size", "keepout_layers", "scan_chains", "signal_layers",
                 "clock_layers", "supply_layers", "macro_halo"):
        if name not in settings:
            fail_to_run(f"the flow settings have no {name}")
    if len(records["DIE"]) != 1 or len(records["CORE"]) != 1:
        fail_to_run("the database has no single die and core area")
    die = floats(records["DIE"][0])
    core = floats(records["CORE"][0])
    results = Results()

    # FLOW SETTINGS
    results.check("settings utilization", abs(float(settings["utilization"]) - UTILIZATION) < 1e-9,
                  f"{settings['utilization']} (target {UTILIZATION})")
    results.check("settings aspect ratio", abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) < 1e-9,
                  f"{settings['aspect_ratio']} (target {ASPECT_RATIO})")
    results.check("settings keep-out", abs(float(settings["keepout_size"]) - KEEPOUT_SIZE) < 1e-9
                  and settings["keepout_layers"].split(",") == KEEPOUT_LAYERS,
                  f"{settings['keepout_size']} um on {settings['keepout_layers']}")
    chain_setting = settings["scan_chains"].split(",")
    expected = [str(item) for pair in CHAINS for item in pair]
    results.check("settings scan chains", chain_setting == expected, settings["scan_chains"])
    routing_layers = settings["signal_layers"].split(",") + settings["clock_layers"].split(",")
    results.check("settings routing layers",
                  all(LAYER_ORDER.index(layer) <= top_layer for layer in routing_layers),
                  f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, top {routing['top_layer']}")
    supply = settings["supply_layers"].split(",")
    results.check("settings supply-only layers",
                  all(LAYER_ORDER.index(layer) > top_layer for layer in supply)
                  and LAYER_ORDER.index(routing["top_supply_layer"]) >= max(LAYER_ORDER.index(layer) for layer in supply),
                  f"{settings['supply_layers']} above {routing['top_layer']}")

    # OUTLINE AND UTILIZATION
    width, height = die[2] - die[0], die[3] - die[1]
    results.check("outline aspect ratio", abs(height / width - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO,
                  f"{width:.3f} x {height:.3f} um, {height / width:.4f}")
    keepout = [die[2] - KEEPOUT_SIZE, die[3] - KEEPOUT_SIZE, die[2], die[3]]
    keepout_core = [max(keepout[0], core[0]), max(keepout[1], core[1]), core[2], core[3]]
    keepout_core_area = max(0.0, keepout_core[2] - keepout_core[0]) * max(0.0, keepout_core[3] - keepout_core[1])
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_core_area
    if args.flow_reports:
        floorplan_report = args.flow_reports / "floorplan.txt"
        if not floorplan_report.is_file():
            fail_to_run(f"missing {floorplan_report}")
        values = dict(line.split() for line in floorplan_report.read_text().splitlines() if line.strip())
        if "start_utilization" not in values:
            fail_to_run(f"{floorplan_report} has no start_utilization")
        start = float(values["start_utilization"])
        results.check("starting utilization", UTILIZATION - 0.005 <= start <= UTILIZATION + UTILIZATION_RISE,
                      f"{start:.4f} of the core less the keep-out, from the synthesized netlist "
                      f"(target {UTILIZATION} at RTL freeze, at most {UTILIZATION + UTILIZATION_RISE:.3f} after it)")

    instances = [fields for fields in records["INST"]]
    macros = [fields for fields in instances if fields[2] == "macro"]
    used_area = 0.0
    for fields in instances:
        if fields[2] in ("core_spacer",) or fields[1].startswith(("FILLER", "DECAP")):
            continue
        b = floats(fields[5:9])
        used_area += (b[2] - b[0]) * (b[3] - b[1])
    utilization = used_area / free_area
    if args.stage == "placed":
        results.check("placed utilization", utilization <= PLACED_UTILIZATION_MAX,
                      f"{utilization:.4f} of the core less the keep-out (at most {PLACED_UTILIZATION_MAX})")
    else:
        results.lines.append(f"NOTE utilization {utilization:.4f} of the core less the keep-out")

    # KEEP-OUT
    hard = [floats(fields[1:5]) for fields in records["BLOCKAGE"] if fields[0] == "hard"]
    results.check("keep-out placement blockage", any(same_box(box, keepout) for box in hard),
                  f"a hard blockage on {keepout}")
    for layer in KEEPOUT_LAYERS:
        covered = any(fields[0] == layer and same_box(floats(fields[1:5]), keepout) for fields in records["OBSTRUCTION"])
        results.check(f"keep-out routing blockage {layer}", covered, f"an obstruction on {keepout}")
    inside = [fields[0] for fields in instances
              if fields[4] not in ("NONE", "UNPLACED") and boxes_overlap(floats(fields[5:9]), keepout)]
    results.check("keep-out holds no cell", not inside, f"{len(inside)} instances overlap it {inside[:5]}")
    rows_inside = [fields for fields in records["ROW"] if boxes_overlap(floats(fields), keepout)]
    results.check("keep-out holds no row", not rows_inside, f"{len(rows_inside)} rows overlap it")
    low_wires = [fields for fields in records["CORNERWIRE"]
                 if fields[1] in KEEPOUT_LAYERS and boxes_overlap(floats(fields[2:6]), keepout)]
    results.check("keep-out holds no wire on M1 to M4", not low_wires,
                  f"{len(low_wires)} shapes {[' '.join(fields[:2]) for fields in low_wires[:3]]}")

    # PIN SIDES
    misplaced = []
    pins_on_keepout = []
    seen = set()
    for name, sigtype, layer, *coordinates in records["PIN"]:
        if sigtype in ("POWER", "GROUND"):
            if LAYER_ORDER.index(layer) <= top_layer:
                misplaced.append(f"{name} supply pin on {layer}")
            continue
        box = floats(coordinates)
        seen.add(name)
        if LAYER_ORDER.index(layer) > top_layer:
            misplaced.append(f"{name} on {layer}")
        edges = []
        if box[0] <= die[0] + TOLERANCE:
            edges.append("west")
        if box[2] >= die[2] - TOLERANCE:
            edges.append("east")
        if box[1] <= die[1] + TOLERANCE:
            edges.append("south")
        if box[3] >= die[3] - TOLERANCE:
            edges.append("north")
        wanted = [side for side, pattern in PIN_SIDES if pattern.match(name.split("[")[0])]
        if not wanted:
            misplaced.append(f"{name} has no side in the plan")
        elif edges != wanted:
            misplaced.append(f"{name} on {edges or 'no edge'}, wanted {wanted[0]}")
        if ("east" in edges and box[3] > keepout[1] + TOLERANCE) or ("north" in edges and box[2] > keepout[0] + TOLERANCE):
            pins_on_keepout.append(name)
    results.check("pin sides", not misplaced and seen, f"{len(seen)} signal pins, {len(misplaced)} misplaced {misplaced[:5]}")
    results.check("no pin on the keep-out's edges", not pins_on_keepout, f"{pins_on_keepout[:5]}")

    # MACROS
    pin_edges = defaultdict(dict)
    for name, edge, count in records["MACROPINS"]:
        pin_edges[name][edge] = int(count)
    rows = [floats(fields) for fields in records["ROW"]]
    macro_boxes = {fields[0]: floats(fields[5:9]) for fields in macros}
    halo = float(settings["macro_halo"])
    for name, master, _, orient, status, *coordinates in macros:
        box = floats(coordinates)
        problems = []
        if orient not in LEGAL_ORIENTATIONS:
            problems.append(f"orientation {orient}")
        if status in ("NONE", "UNPLACED"):
            problems.append("not placed")
        edges = pin_edges.get(name, {})
        if len(edges) != 1 or next(iter(edges)) not in ("west", "east"):
            problems.append(f"signal pins on {edges or 'no edge'}")
        else:
            edge = next(iter(edges))
            if edge == "east":
                channel = [box[2] + halo, box[1], box[2] + halo + CHANNEL_DEPTH, box[3]]
            else:
                channel = [box[0] - halo - CHANNEL_DEPTH, box[1], box[0] - halo, box[3]]
            if channel[0] < core[0] - TOLERANCE or channel[2] > core[2] + TOLERANCE:
                problems.append(f"{edge} pin edge faces the die edge")
            blocking = [other for other, other_box in macro_boxes.items()
                        if other != name and boxes_overlap(channel, other_box)]
            if blocking:
                problems.append(f"{edge} pin edge faces {blocking[0]}")
            if boxes_overlap(channel, keepout):
                problems.append(f"{edge} pin edge faces the keep-out")
            if not any(boxes_overlap(channel, row) for row in rows):
                problems.append(f"{edge} pin edge faces no rows")
        results.check(f"macro {name}", not problems,
                      f"{master} {orient}, pins {','.join(edges) or 'none'}" + (f": {'; '.join(problems)}" if problems else ""))
    results.check("macro count", len(macros) == 10, f"{len(macros)} SRAMs")

    # ROUTING LAYERS
    wrong_layers = [f"{net} on {layer}" for net, sigtype, layer, _ in records["WIRES"]
                    if sigtype not in ("POWER", "GROUND") and LAYER_ORDER.index(layer) > top_layer]
    results.check("signal wires on M1 to the top signal layer", not wrong_layers, f"{wrong_layers[:5]}")
    supply_above = {layer for net, sigtype, layer, _ in records["WIRES"]
                    if sigtype in ("POWER", "GROUND") and LAYER_ORDER.index(layer) > top_layer}
    results.check("supply straps above the signal layers", supply_above == set(supply),
                  f"supply wires on {sorted(supply_above)}, planned {supply}")

    # SCAN CHAINS
    if args.stage == "placed":
        flops = {fields[0] for fields in instances if fields[1].startswith("SDFH")}
        plain = [fields[0] for fields in instances if re.match(r"^(DFF|DHL|DLL)", fields[1])]
        results.check("every flop is a scan flop", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain {plain[:3]}")
        chained = defaultdict(list)
        for chain, flop, clock, _ in records["CHAINFLOP"]:
            chained[int(chain)].append((flop, clock))
        ends = {int(fields[0]): fields[1] for fields in records["CHAINEND"]}
        index = 0
        placed_in_chains = []
        for clock, count in CHAINS:
            for _ in range(count):
                members = chained.get(index, [])
                clocks = {member_clock for _, member_clock in members}
                last = members[-1][0] if members else "none"
                problems = []
                if not members:
                    problems.append("empty or unstitched")
                if clocks - {clock}:
                    problems.append(f"clocks {sorted(clocks)}")
                if ends.get(index) != f"scan_out[{index}]":
                    problems.append(f"ends at {ends.get(index, 'nothing')}")
                if re.search(r"(^|\.)stage1(\$|$)", last):
                    problems.append(f"ends on a synchronizer's first stage {last}")
                results.check(f"scan chain {index}", not problems,
                              f"{len(members)} flops on {clock}, last {last}" + (f": {'; '.join(problems)}" if problems else ""))
                placed_in_chains += [flop for flop, _ in members]
                index += 1
        results.check("scan chain count", sorted(ends) == list(range(index)), f"{len(ends)} chains, planned {index}")
        loops = [fields for fields in records["CHAINLOOP"]]
        duplicates = len(placed_in_chains) - len(set(placed_in_chains))
        missing = flops - set(placed_in_chains)
        results.check("every scan flop in one chain", not loops and not duplicates and not missing,
                      f"{len(missing)} left out, {duplicates} twice, {len(loops)} loops")

    text = "\n".join(results.lines) + f"\n{results.failed} failed\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
