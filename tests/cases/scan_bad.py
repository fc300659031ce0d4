#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# DEFECTS
# Positions count from scan_in, in the order of the chain list.
SI_CUT = (3, 1000)
SI_SWAPS = [((2, 500), (2, 1500)), ((0, 40), (7, 40))]
END_FLOP = (7, "u_fab_reset_sync.stage1$_DFF_P_")   # SI and QN exchanged with the last flop's, so chain 7 ends on it
LIST_DROP = (5, 700)


def read_chains(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if line.strip():
            chain, _, name = line.split()
            chains[int(chain)].append(re.sub(r"\\(.)", r"\1", name))
    return chains


def block(text, name):
    match = re.search(rf"^ \w+ \\?{re.escape(name)} *\(", text, flags=re.M)
    if not match:
        sys.exit(f"scan_bad: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def pin(text, name, pin_name):
    start, end = block(text, name)
    match = re.search(rf"\.{pin_name}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_bad: {name} has no pin {pin_name}")
    return match.group(1)


def connect(text, name, pin_name, net):
    start, end = block(text, name)
    edited = re.sub(rf"\.{pin_name}\([^()]*\)", lambda _: f".{pin_name}({net})", text[start:end], count=1)
    return text[:start] + edited + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Make a scan netlist and a chain list with known defects.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    text = Path(arguments.netlist).read_text()

    # Netlist with broken chains
    flop = chains[SI_CUT[0]][SI_CUT[1]]
    text = connect(text, flop, "SI", "")
    print(f"chain {SI_CUT[0]}: SI of {flop} cut")
    for (chain_a, position_a), (chain_b, position_b) in SI_SWAPS:
        first, second = chains[chain_a][position_a], chains[chain_b][position_b]
        net_a, net_b = pin(text, first, "SI"), pin(text, second, "SI")
        text = connect(connect(text, first, "SI", net_b), second, "SI", net_a)
        print(f"chains {chain_a} and {chain_b}: SI of {first} and {second} exchanged")
    chain, first = END_FLOP
    if first not in chains[chain]:
        sys.exit(f"scan_bad: {first} is not in chain {chain}")
    second = chains[chain][-1]
    for pin_name in ("SI", "QN"):
        net_a, net_b = pin(text, first, pin_name), pin(text, second, pin_name)
        text = connect(connect(text, first, pin_name, net_b), second, pin_name, net_a)
    print(f"chain {chain}: {first} exchanged with the last flop, {second}")
    (out / "netlist.v").write_text(text)

    # Chain list one flop short
    chain, position = LIST_DROP
    lines = Path(arguments.chains).read_text().splitlines(keepends=True)
    seen = -1
    for number, line in enumerate(lines):
        if line.split()[:1] == [str(chain)]:
            seen += 1
            if seen == position:
                del lines[number]
                break
    (out / "scan_chains_short.txt").write_text("".join(lines))
    print(f"chain {chain}: entry {position} left out of the chain list")


if __name__ == "__main__":
    main()
