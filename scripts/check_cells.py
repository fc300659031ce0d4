#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

# TARGETS OF THE SPECIFICATION
SLVT_SHARE_MAX = 0.32

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "other": "other"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

DUMP = """read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts "CELL [$master getName] [expr {[$master isBlock] ? 1 : 0}] [$master getWidth] [$master getHeight]"
}
puts "DBU [[ord::get_db_block] getDbUnitsPerMicron]"
puts END
"""


def fail_to_run(message):
    print(f"check_cells: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def cells_from_odb(odb, openroad, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        done = subprocess.run([openroad, "-no_init", "-exit", script.name], capture_output=True, text=True,
                              timeout=timeout, env={**os.environ, "CHECK_ODB": str(odb)})
    except FileNotFoundError:
        fail_to_run(f"{openroad} not found")
    except subprocess.TimeoutExpired:
        fail_to_run(f"the database dump took more than {timeout} s")
    finally:
        os.unlink(script.name)
    if done.returncode != 0:
        fail_to_run(f"the database dump failed ({done.returncode}): {done.stderr.strip()[-400:]}")
    cells = []
    macros = set()
    sizes = {}
    units = None
    ended = False
    for line in done.stdout.splitlines():
        if line.startswith("CELL "):
            fields = line.split()
            if len(fields) != 5 or not fields[3].isdigit() or not fields[4].isdigit():
                fail_to_run(f"unparsed line in the database dump: {line}")
            _, master, block, width, height = fields
            cells.append(master)
            sizes[master] = int(width) * int(height)
            if block == "1":
                macros.add(master)
        elif line.startswith("DBU "):
            units = int(line.split()[1])
        elif line == "END":
            ended = True
    if not ended or not units:
        fail_to_run("the database dump ended early")
    return cells, macros, {master: size / units ** 2 for master, size in sizes.items()}


def cells_from_netlist(netlist, macro_names):
    cells = []
    in_module = False
    for number, line in enumerate(netlist.read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("module "):
            in_module = True
            continue
        if stripped.startswith("endmodule"):
            in_module = False
            continue
        match = VERILOG_INSTANCE.match(line)
        if in_module and match and match.group(1) not in VERILOG_KEYWORDS:
            cells.append(match.group(1))
    macros = {name for name in cells if not CELL_NAME.match(name) and name in macro_names}
    return cells, macros, {}


def main():
    parser = argparse.ArgumentParser(description="Count off-list instances and the SLVT share of a netlist or database.")
    parser.add_argument("--approved", required=True, type=Path, help="approved cell list from flow/cells.py")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path)
    source.add_argument("--netlist", type=Path, help="flat gate-level Verilog")
    parser.add_argument("--macros", default="fakeram_256x64,fakeram7_256x32,fakeram_256x128,fakeregfile_128x64",
                        help="macro masters, exempt from the cell list (netlist input)")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in (args.approved, args.odb or args.netlist):
        if not path.is_file():
            fail_to_run(f"missing {path}")
    approved = {line.strip() for line in args.approved.read_text().splitlines() if line.strip()}
    if len(approved) < 100:
        fail_to_run(f"{args.approved} holds only {len(approved)} cells")

    if args.odb:
        cells, macros, areas = cells_from_odb(args.odb, args.openroad, args.timeout)
    else:
        cells, macros, areas = cells_from_netlist(args.netlist, set(args.macros.split(",")))
    standard = [name for name in cells if name not in macros]
    if not standard:
        fail_to_run("no standard cell found")
    unknown = sorted({name for name in standard if not CELL_NAME.match(name)})
    counts = Counter(standard)

    off_list = {name: count for name, count in counts.items() if name not in approved}
    slvt = sum(count for name, count in counts.items() if name.endswith("_SL"))
    share = slvt / len(standard)
    slvt_sequential = {name: count for name, count in counts.items()
                       if name.endswith("_SL") and SEQUENTIAL.match(CELL_NAME.match(name).group(1))}
    by_vt = Counter()
    for name, count in counts.items():
        match = CELL_NAME.match(name)
        by_vt[match.group(2) if match else "other"] += count

    lines = [
        f"instances {len(standard)} standard cells, {len(cells) - len(standard)} macros",
        "instances by Vt " + ", ".join(f"{VTS[vt]} {by_vt[vt]}" for vt in ("L", "R", "SL", "other") if by_vt[vt]),
    ]
    # Area needs the masters' sizes, which only the database gives.
    if areas:
        area_by_vt = Counter()
        for name, count in counts.items():
            match = CELL_NAME.match(name)
            area_by_vt[match.group(2) if match else "other"] += count * areas[name]
        logic = Counter()
        logic_area = Counter()
        for name, count in counts.items():
            match = CELL_NAME.match(name)
            if match and not PHYSICAL_ONLY.match(match.group(1)):
                logic[match.group(2)] += count
                logic_area[match.group(2)] += count * areas[name]
        total_area = sum(area_by_vt.values())
        total_logic_area = max(sum(logic_area.values()), 1e-9)
        lines += [
            "area by Vt " + ", ".join(f"{VTS[vt]} {area_by_vt[vt]:.1f} um2" for vt in ("L", "R", "SL", "other")
                                      if area_by_vt[vt]) + f", {total_area:.1f} um2 in all",
            "logic cells by Vt, without fill and taps " + ", ".join(f"{VTS[vt]} {logic[vt]}" for vt in ("L", "R", "SL")),
            "logic cell area by Vt " + ", ".join(f"{VTS[vt]} {logic_area[vt]:.1f} um2" for vt in ("L", "R", "SL"))
            + f", {total_logic_area:.1f} um2 in all",
            f"NOTE SLVT share of the logic cells: {100 * logic['SL'] / max(1, sum(logic.values())):.2f}% by count, "
            f"{100 * logic_area['SL'] / total_logic_area:.2f}% by area",
        ]
    lines += [
        f"{'PASS' if not off_list else 'FAIL'} off-list instances: {sum(off_list.values())}"
        + (f" {sorted(off_list.items())[:10]}" if off_list else ""),
        f"{'PASS' if share <= SLVT_SHARE_MAX else 'FAIL'} SLVT share: {100 * share:.2f}% "
        f"({slvt} of {len(standard)}, at most {100 * SLVT_SHARE_MAX:.0f}%)",
        f"{'PASS' if not slvt_sequential else 'FAIL'} flops, latches and clock gates in LVT or RVT: "
        f"{sum(slvt_sequential.values())} in SLVT" + (f" {sorted(slvt_sequential)[:5]}" if slvt_sequential else ""),
        f"{'PASS' if not unknown else 'FAIL'} every cell is a kit cell or a macro"
        + (f": {unknown[:5]}" if unknown else ""),
    ]
    failed = sum(line.startswith("FAIL") for line in lines)
    text = "\n".join(lines) + f"\n{failed} failed\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
