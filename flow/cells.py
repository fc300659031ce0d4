#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CORNERS = ("SS", "TT", "FF")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DRIVE = re.compile(r"^([A-Z0-9]+?)x(\d+(?:p\d+)?|p\d+)([A-Za-z]*)$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")

# Sequential families, for the SLVT rule and the synthesis set
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

# Cells synthesis never maps to. DFFHQx4 has no scan twin, so flops must come out as DFFHQN.
# Scan flops, clock gates and latches come only from the scan stage and the RTL's wrappers.
SYNTHESIS_EXCLUDED = re.compile(r"^(DFFHQx4|DFFLQ|DFFASRHQN|SDF|ICG|DHL|DLL|FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"cells.py: error: {message}", file=sys.stderr)
    sys.exit(1)


def drive_strength(base):
    """Drive of a logic cell's base name (NAND2xp33 -> 0.33, BUFx12f -> 12), None if it has none."""
    match = DRIVE.match(base)
    if not match:
        return None
    text = match.group(2)
    return float("0" + text.replace("p", ".")) if text.startswith("p") else float(text.replace("p", "."))


def lef_cells(path):
    names = re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)
    if not names:
        fail(f"no MACRO in {path}")
    return names


def open_liberty(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def liberty_path(lib_dir, group, vt, corner):
    stem = f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_{LIBRARY_GROUPS[group]}.lib"
    for candidate in (lib_dir / stem, lib_dir / (stem + ".gz")):
        if candidate.exists():
            return candidate
    fail(f"missing Liberty {stem} in {lib_dir}")


def filter_liberty(path, keep, out=None):
    """Names of the library's cells; with out, write a copy that holds only the cells in keep."""
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    names = []
    depth = 0
    skipping = False
    in_comment = False
    with open_liberty(path) as source:
        for line in source:
            text = line
            if in_comment:
                end = text.find("*/")
                if end < 0:
                    if out and not skipping:
                        out.write(line)
                    continue
                text = text[end + 2:]
                in_comment = False
            text = re.sub(r"/\*.*?\*/", "", text)
            if "/*" in text:
                text = text[:text.index("/*")]
                in_comment = True
            text = re.sub(r'"[^"]*"', "", text)
            match = cell_start.match(line) if depth == 1 else None
            if match:
                names.append(match.group(1))
                skipping = match.group(1) not in keep
            if out and not skipping:
                out.write(line)
            depth += text.count("{") - text.count("}")
            if depth < 0:
                fail(f"unbalanced braces in {path}")
            if skipping and depth == 1:
                skipping = False
    if depth != 0:
        fail(f"unbalanced braces at the end of {path}")
    if not names:
        fail(f"no cell in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Generate the approved cell list from the kit.")
    parser.add_argument("--platform", required=True, type=Path, help="the kit's platform folder")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--synth-vt", default="L", choices=sorted(VTS), help="threshold flavour for synthesis")
    parser.add_argument("--synth-corner", default="SS", choices=CORNERS)
    args = parser.parse_args()

    lef_dir = args.platform / "lef"
    lib_dir = args.platform / "lib" / "NLDM"
    args.out.mkdir(parents=True, exist_ok=True)

    # CELLS OF THE KIT
    in_lef = {}
    for vt in VTS:
        for name in lef_cells(lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"):
            in_lef[name] = vt
    in_liberty = {}
    for vt in VTS:
        for corner in CORNERS:
            for group in LIBRARY_GROUPS:
                for name in filter_liberty(liberty_path(lib_dir, group, vt, corner), keep=set()):
                    in_liberty.setdefault(name, set()).add(corner)

    # FOUNDRY RULE
    approved = []
    removed = []
    for name, vt in sorted(in_lef.items()):
        match = CELL_NAME.match(name)
        if not match or match.group(2) != vt:
            fail(f"unexpected cell name {name} in the {VTS[vt]} LEF")
        base = match.group(1)
        if PHYSICAL_ONLY.match(base):
            approved.append(name)
            continue
        drive = drive_strength(base)
        if drive is None and base not in ("TIEHI", "TIELO"):
            fail(f"cannot read the drive of {name}")
        if drive is not None and drive < 1.0:
            removed.append((name, f"drive x{drive:g}"))
            continue
        if set(CORNERS) - in_liberty.get(name, set()):
            fail(f"{name} lacks Liberty at {sorted(set(CORNERS) - in_liberty.get(name, set()))}")
        approved.append(name)
    if len(approved) < 300 or len(removed) < 100:
        fail(f"implausible split: {len(approved)} approved, {len(removed)} removed")

    # FLOW EXCLUSIONS
    flow_excluded = []
    for name in approved:
        base, vt = CELL_NAME.match(name).groups()
        if vt == "SL" and SEQUENTIAL.match(base):
            flow_excluded.append((name, "sequential cell in SLVT"))
    usable = sorted(set(approved) - {name for name, _ in flow_excluded})

    synthesis = sorted(
        name for name in usable
        if CELL_NAME.match(name).group(2) == args.synth_vt
        and not SYNTHESIS_EXCLUDED.match(CELL_NAME.match(name).group(1))
    )

    # OUTPUTS
    (args.out / "approved.txt").write_text("\n".join(sorted(approved)) + "\n")
    (args.out / "usable.txt").write_text("\n".join(usable) + "\n")
    (args.out / "synthesis.txt").write_text("\n".join(synthesis) + "\n")
    dont_use = sorted(set(in_lef) - set(usable))
    (args.out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")

    synth_dir = args.out / "synth"
    synth_dir.mkdir(exist_ok=True)
    libraries = []
    for group in LIBRARY_GROUPS:
        source = liberty_path(lib_dir, group, args.synth_vt, args.synth_corner)
        target = synth_dir / f"{group}_{VTS[args.synth_vt]}_{args.synth_corner}.lib"
        with open(target, "w") as out:
            filter_liberty(source, set(synthesis), out)
        libraries.append(str(target.resolve()))
    (args.out / "synthesis_libs.txt").write_text("\n".join(libraries) + "\n")

    with open(args.out / "report.txt", "w") as report:
        report.write(f"kit cells (LEF, three Vt flavours): {len(in_lef)}\n")
        report.write(f"approved: {len(approved)}\n")
        report.write(f"removed below x1 drive: {len(removed)}\n")
        report.write(f"excluded by the flow: {len(flow_excluded)}\n")
        report.write(f"usable in the flow: {len(usable)}\n")
        report.write(f"synthesis set ({VTS[args.synth_vt]}, {args.synth_corner}): {len(synthesis)}\n\n")
        report.write("rule: every kit cell with LEF in the three Vt flavours and Liberty at SS, TT and FF is approved,\n"
                     "except logic cells below x1 drive; fillers, decaps and taps are kept whatever their size\n\n")
        by_family = Counter(DRIVE.match(CELL_NAME.match(name).group(1)).group(1) for name, _ in removed)
        report.write(f"removed by family ({len(by_family)} families, {len(removed)} cells):\n")
        for family, count in sorted(by_family.items()):
            report.write(f"  {family:<12} {count}\n")
        report.write("\n")
        for name, reason in removed + flow_excluded:
            report.write(f"{name}\t{reason}\n")
    print(f"cells.py: {len(approved)} approved, {len(removed)} removed, {len(usable)} usable, "
          f"{len(synthesis)} for synthesis")


if __name__ == "__main__":
    main()
