#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

VTS = ("L", "R", "SL")


def fail(message):
    print(f"stream.py: error: {message}", file=sys.stderr)
    sys.exit(1)


def component_masters(def_path):
    masters = set()
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        fail(f"no components in {def_path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # LEF VIEWS
    # The platform's .lyt names its LEF relative to the DEF's folder, so every path is given in full here.
    # Without them the DEF's vias are lost with only a warning.
    lef_dir = args.platform / "lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    cell_names = set()
    for lef in cell_lefs:
        cell_names.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    macros = sorted(component_masters(args.def_path) - cell_names)
    macro_lefs = [lef_dir / f"{name}.lef" for name in macros]
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs
    for lef in lefs:
        if not lef.exists():
            fail(f"missing {lef}")

    technology = db.Technology()
    technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(lef.resolve()) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    # DEF AND CELL LAYOUTS
    layout = db.Layout()
    layout.read(str(args.def_path), options)
    top_name = layout.top_cell().name
    for cell in layout.each_cell():
        if cell.name != top_name and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in VTS:
        layout.read(str(args.platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(top_name).copy_tree(layout.cell(top_name))

    # CHECKS
    # The kit ships no layout for its SRAMs, so they stay empty cells that sign-off treats as black boxes.
    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty() and cell.name not in macros:
            print(f"stream.py: cell {cell.name} has no layout", file=sys.stderr)
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream.py: orphan cell {cell.name}", file=sys.stderr)
            errors += 1
    vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("stream.py: the layout holds no via cell", file=sys.stderr)
        errors += 1
    if errors:
        fail(f"{errors} problems, no GDS written")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    streamed.write(str(args.out))
    print(f"stream.py: {args.out} with {streamed.cells()} cells, {vias} via cells, empty macros {' '.join(macros)}")


if __name__ == "__main__":
    main()
