#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_timing import CORNERS, Unreadable, model_figures, read_liberty  # noqa: E402

CLOCKS = ("core_clk", "fab_clk")
CLOCK_LINE = re.compile(r"^clock (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$")
PORT_LINE = re.compile(r"^clock (\S+) port_registers (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+) from_mean (\S+)$")
INTERFACE_LINE = re.compile(r"^interface (\S+) clock (\S+) port_registers (\d+) min (\S+) mean (\S+) max (\S+)$")


def fail_to_run(message):
    print(f"clock_table: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_clocks(path, corner):
    """({clock: registers}, {clock: port registers}, {(interface, clock): port registers}) at one corner."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}" or lines[-1] != "end":
        raise Unreadable(f"{path} does not start with 'corner {corner}' and end with 'end'")
    registers, ports, interfaces = {}, {}, {}
    for number, line in enumerate(lines[1:-1], 2):
        for pattern, found in ((CLOCK_LINE, registers), (PORT_LINE, ports)):
            match = pattern.match(line)
            if match:
                try:
                    found[match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
                except ValueError:
                    raise Unreadable(f"{path} line {number} is not understood: {line}")
                break
        else:
            match = INTERFACE_LINE.match(line)
            if not match:
                raise Unreadable(f"{path} line {number} is not understood: {line}")
            interfaces[(match.group(1), match.group(2))] = [int(match.group(3))] + [float(v) for v in match.groups()[3:]]
    for clock in CLOCKS:
        if clock not in registers or clock not in ports:
            raise Unreadable(f"{path} has no line for {clock}")
    return registers, ports, interfaces


def rst_table(titles, rows):
    columns = [max(len(title), *(len(row[index]) for row in rows)) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in columns)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, columns)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, columns)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals of the block at every corner, beside the models'.")
    parser.add_argument("--handoff", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--rst", type=Path, help="the tables in reStructuredText")
    args = parser.parse_args()

    clock_rows = []
    interface_rows = []
    try:
        for corner in CORNERS:
            registers, ports, interfaces = read_clocks(args.handoff / "reports" / f"clocks_{corner}.txt", corner)
            model = model_figures(read_liberty(args.handoff / f"dcc_{corner}.lib"))
            for clock in CLOCKS:
                if "clock_max" not in model.get(clock, {}) or "clock_min" not in model.get(clock, {}):
                    raise Unreadable(f"the {corner} model gives {clock} no clock tree path")
                count, low, mean, high, skew = registers[clock]
                port_count, port_low, port_mean, port_high, port_skew, from_mean = ports[clock]
                clock_rows.append([clock, corner, f"{count}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                                   f"{skew:.1f}", f"{port_count}", f"{port_skew:.1f}", f"{from_mean:.1f}",
                                   f"{model[clock]['clock_min']:.1f}", f"{model[clock]['clock_max']:.1f}"])
            for (interface, clock), (count, low, mean, high) in sorted(interfaces.items()):
                interface_rows.append([interface.replace("_", " "), clock, corner, f"{count}", f"{low:.1f}",
                                       f"{mean:.1f}", f"{high:.1f}"])
    except Unreadable as error:
        fail_to_run(str(error))

    clock_titles = ["clock", "corner", "registers", "min", "mean", "max", "skew", "port registers", "port skew",
                    "port from mean", "model min", "model max"]
    interface_titles = ["interface", "clock", "corner", "port registers", "min", "mean", "max"]
    text = [f"register clock arrival in ps, midway between early and late, {args.run}"]
    for titles, rows in ((clock_titles, clock_rows), (interface_titles, interface_rows)):
        text += [""] + rst_table(titles, rows)
    output = "\n".join(text) + "\n"
    print(output, end="")
    if args.report:
        args.report.write_text(output)
    if args.rst:
        lines = [f".. Generated by scripts/clock_table.py from the hand-off views of {args.run}; do not edit.", "",
                 f"Register clock arrivals in ps, {args.run}:", ""]
        lines += rst_table(clock_titles, clock_rows) + [""]
        args.rst.write_text("\n".join(lines))
        interfaces_rst = args.rst.with_name(args.rst.stem + "_interfaces.rst")
        lines = [f".. Generated by scripts/clock_table.py from the hand-off views of {args.run}; do not edit.", "",
                 f"Port register clock arrivals in ps, {args.run}:", ""]
        lines += rst_table(interface_titles, interface_rows) + [""]
        interfaces_rst.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
