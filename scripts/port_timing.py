#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
INTERFACES = ("miss", "shootdown", "page_table", "memory", "ahb")
OUTPUT_LOAD = 10.0         # fF, the load of every output in the constraints
ROUNDING = 0.05            # ps, the block's figures are reported to 0.1 ps
MARGIN = 5.0               # ps, the most a model may lie on the safe side of the block, for its interpolation
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


class Unreadable(Exception):
    pass


def fail_to_run(message):
    print(f"{Path(sys.argv[0]).stem}: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def numbers(text):
    try:
        return [float(value) for value in re.sub(r'[\\"\s]', " ", text).replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {text}")


def read_liberty(path):
    """Groups of a timing model as nested dicts: {'kind', 'name', 'attributes', 'groups'}."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    comment = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if comment:
            if "*/" in line:
                line = line[line.index("*/") + 2:]
                comment = False
            else:
                continue
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            line, comment = line[:line.index("/*")], True
        if not line.strip():
            continue
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        complex_attribute = COMPLEX.match(line)
        if group:
            child = {"kind": group.group(1), "name": group.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif line.strip() == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path} line {number}: unbalanced brace")
            stack.pop()
        elif attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        elif complex_attribute:
            stack[-1]["attributes"][complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise Unreadable(f"{path} line {number} is not understood: {line.strip()}")
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise Unreadable(f"{path} does not hold one complete library")
    return root["groups"][0]


def table_value(table, templates, load=None):
    """Worst value of a constraint table, or a delay table's worst value at the given load."""
    values = numbers(table["attributes"].get("values", ""))
    if not values:
        raise Unreadable(f"table {table['kind']} has no values")
    template = templates.get(table["name"])
    if load is None or table["name"] == "scalar" or template is None:
        return max(values)
    index = numbers(table["attributes"].get("index_1", template["attributes"].get("index_1", "")))
    if template["attributes"].get("variable_1") != "total_output_net_capacitance" or len(index) != len(values):
        raise Unreadable(f"delay table {table['name']} is not one-dimensional in load")
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (load - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[0]


def model_figures(library):
    """{pin: {'direction', 'setup', 'hold', 'output', 'output_min', 'clock_max', 'clock_min'}} in the model's time
    unit: the worst constraint of each input, and the latest and earliest clock-to-output of each output."""
    templates = {group["name"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells in the library, wanted one")
    pins = {}
    members = [group for bus in cells[0]["groups"] if bus["kind"] == "bus" for group in bus["groups"]]
    for pin in cells[0]["groups"] + members:
        if pin["kind"] != "pin":
            continue
        entry = {"direction": pin["attributes"].get("direction", "")}
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "")
            tables = [group for group in timing["groups"]
                      if group["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                raise Unreadable(f"pin {pin['name']}: {kind} arc without a table")
            key = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output",
                   "max_clock_tree_path": "clock_max", "min_clock_tree_path": "clock_min"}.get(kind)
            if key is None:
                continue
            # Registers take the rising edge, so a clock tree path is read from its rising table only.
            if key.startswith("clock"):
                tables = [table for table in tables if table["kind"] == "cell_rise"]
                if len(tables) != 1:
                    raise Unreadable(f"pin {pin['name']}: {kind} arc without one cell_rise table")
            load = OUTPUT_LOAD if key == "output" else None
            values = [table_value(table, templates, load) for table in tables]
            entry[key] = max(entry.get(key, max(values)), max(values))
            if key == "output":
                entry["output_min"] = min(entry.get("output_min", min(values)), min(values))
        pins[pin["name"]] = entry
    if not pins:
        raise Unreadable("the cell has no pin")
    return pins


def read_block(path, corner):
    """{port: (interface, direction, max figure, min figure)} from the block's own timing at one corner."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}" or lines[-1] != "end":
        raise Unreadable(f"{path} does not start with 'corner {corner}' and end with 'end'")
    ports = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 6 or fields[0] != "port" or fields[2] not in INTERFACES:
            raise Unreadable(f"{path} line {number} is not understood: {line}")
        try:
            figures = [None if value == "none" else float(value) for value in fields[4:6]]
        except ValueError:
            raise Unreadable(f"{path} line {number} is not understood: {line}")
        ports[fields[1]] = (fields[2], fields[3], *figures)
    if not ports:
        raise Unreadable(f"{path} names no port")
    return ports


def worst(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def earliest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def combine(late, early):
    """One port's figures as a chip times the two models: setup and the latest clock-to-output from the late model,
    hold and the earliest from the early one. A constraint counts with the lower of the two, so that a timer that
    reads either one for both sides is covered."""
    entry = {"direction": late.get("direction", "")}
    for key in ("setup", "hold"):
        values = [model[key] for model in (late, early) if key in model]
        if values:
            entry[key] = min(values)
    if "output" in late:
        entry["output"] = late["output"]
    if "output_min" in early:
        entry["output_min"] = early["output_min"]
    return entry


def departures(model, block):
    """The figures in which the model departs from the block's own timing: (what, how, model, block). A model is
    optimistic when it promises more than the block by more than the rounding, and pessimistic when it promises
    less by more than the margin."""
    interface, direction, latest, earliest = block
    if direction == "input":
        pairs = (("setup", model.get("setup"), latest, 1), ("hold", model.get("hold"), earliest, 1))
    else:
        pairs = (("latest output", model.get("output"), latest, 1),
                 ("earliest output", model.get("output_min"), earliest, -1))
    found = []
    for what, value, own, sign in pairs:
        if value is None or own is None:
            continue
        if sign * (value - own) < -ROUNDING:
            found.append((what, "optimistic", value, own))
        elif sign * (value - own) > MARGIN:
            found.append((what, "pessimistic", value, own))
    return found


def main():
    parser = argparse.ArgumentParser(description="Worst port timing of the timing models beside the block's own.")
    parser.add_argument("--handoff", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--rst", type=Path, help="the same table in reStructuredText")
    args = parser.parse_args()

    rows = []
    notes = []
    failures = []
    try:
        for corner in CORNERS:
            late = model_figures(read_liberty(args.handoff / f"dcc_{corner}.lib"))
            early = model_figures(read_liberty(args.handoff / f"dcc_{corner}_min.lib"))
            block = read_block(args.handoff / "reports" / f"ports_{corner}.txt", corner)
            missing = sorted((set(block) - set(late)) | (set(block) - set(early)))
            if missing:
                raise Unreadable(f"the {corner} models lack {len(missing)} ports, for example {missing[:3]}")
            model = {name: combine(late[name], early[name]) for name in block}
            for interface in INTERFACES:
                found = {}
                for name, entry in block.items():
                    if entry[0] == interface:
                        for what, how, value, own in departures(model[name], entry):
                            found.setdefault((what, how), []).append((abs(value - own), name, value, own))
                for (what, how), ports in found.items():
                    gap, name, value, own = max(ports)
                    failures.append(f"FAIL {corner} {interface}: {what} {how} in the models at {len(ports)} ports,"
                                    f" by up to {gap:.1f} ps ({name}: {value:.1f} against {own:.1f})")
                inputs = [name for name, entry in block.items() if entry[0] == interface and entry[1] == "input"]
                outputs = [name for name, entry in block.items() if entry[0] == interface and entry[1] == "output"]
                rows.append([interface, corner,
                             worst(model[name].get("setup") for name in inputs), worst(block[name][2] for name in inputs),
                             worst(model[name].get("hold") for name in inputs), worst(block[name][3] for name in inputs),
                             worst(model[name].get("output") for name in outputs),
                             worst(block[name][2] for name in outputs),
                             earliest(model[name].get("output_min") for name in outputs),
                             earliest(block[name][3] for name in outputs)])
                unarced = [name for name in inputs + outputs
                           if not set(model[name]) & {"setup", "hold", "output"}]
                if unarced:
                    notes.append(f"{corner} {interface}: {len(unarced)} ports without an arc in the model "
                                 f"({', '.join(unarced[:4])})")
    except Unreadable as error:
        fail_to_run(str(error))

    header = ["interface", "corner", "setup model", "setup block", "hold model", "hold block",
              "output model", "output block", "earliest model", "earliest block"]
    widths = [max(len(header[column]), 10) for column in range(len(header))]
    text = [f"worst port timing in ps, {args.run}: timing models beside the block's own timing; output is the latest"
            f" clock-to-output of the late model and earliest the earliest of the early model, at {OUTPUT_LOAD:g} fF"]
    text.append("  ".join(title.ljust(width) for title, width in zip(header, widths)))
    for row in rows:
        text.append("  ".join((value if isinstance(value, str) else cell(value)).ljust(width)
                              for value, width in zip(row, widths)).rstrip())
    text += notes
    text += failures or [f"PASS no port is optimistic in the models against the block's own timing, and none"
                         f" pessimistic by more than {MARGIN:g} ps"]
    output = "\n".join(text) + "\n"
    print(output, end="")
    if args.report:
        args.report.write_text(output)
    if args.rst:
        titles = ["interface", "corner", "setup, model", "setup, block", "hold, model", "hold, block",
                  "output, model", "output, block", "earliest, model", "earliest, block"]
        columns = [max(len(title), 10) for title in titles]
        rule = "  ".join("=" * width for width in columns)
        lines = [f".. Generated by scripts/port_timing.py from the hand-off views of {args.run}; do not edit.", "",
                 f"Worst port timing in ps at 10 fF, {args.run}:", "", rule, "  ".join(title.ljust(width) for title, width in zip(titles, columns)), rule]
        for row in rows:
            values = [row[0].replace("_", " "), row[1]] + [cell(value) for value in row[2:]]
            lines.append("  ".join(value.ljust(width) for value, width in zip(values, columns)).rstrip())
        lines += [rule, ""]
        args.rst.write_text("\n".join(lines))
    if failures:
        print("\n".join(failures), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
