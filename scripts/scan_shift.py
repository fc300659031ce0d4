#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# SHIFT MODE
CHAIN_CLOCKS = [("core_clk", 7), ("fab_clk", 1)]
CLOCK_PHASE_NS = {"core_clk": 0.0, "fab_clk": 2.5}
ASYNC_INPUTS = {"core_rst_n", "fab_rst_n"}
RESET_PORTS = {"core_rst_n": 1, "fab_rst_n": 1}    # held released during shift
SCAN_ENABLE = "scan_en"
PERIOD_NS = 10.0
FLOP_DELAY_NS = 0.1

# PATTERN LENGTH AND MARKER
MARGIN = 256                 # cycles beyond the longest chain
MARKER_LENGTH = 64
MARKER_STEP = 8              # the marker enters each chain this many cycles after the previous chain's
MIN_MATCH_WINDOW = 64        # cycles a diagnosed delay must explain

# CELLS
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dxp)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)\w+_ASAP7_75t_(R|L|SL)$")
KIT_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")


class CannotRun(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


# NETLIST
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(token):
    match = CONSTANT.match(token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif any(c in "xz" for c in digits):
        bits = digits[-1] * width
    else:
        bits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    bits = bits[-width:].rjust(width, "0")
    return [f"const{bit}" for bit in bits]


class NetlistParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise CannotRun(f"{self.path}: unexpected end of file")
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            context = " ".join(self.tokens[max(0, self.index - 6):self.index + 2])
            raise CannotRun(f"{self.path}: expected '{wanted}', found '{token}' near: {context}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CannotRun(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def declaration(self, vectors):
        declared = []
        bounds = None
        if self.peek() == "[":
            self.expect("[")
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = plain_name(self.take())
            if bounds:
                vectors[name] = bit_names(name, *bounds)
            declared.append((name, bounds))
            token = self.take()
            if token == ";":
                return declared
            if token != ",":
                raise CannotRun(f"{self.path}: unexpected '{token}' in a declaration of {name}")

    def reference(self, vectors):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference(vectors)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CannotRun(f"{self.path}: unexpected '{token}' in a concatenation")
        if CONSTANT.match(token):
            return constant_bits(token)
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise CannotRun(f"{self.path}: unexpected '{token}' where a net was expected")
        name = plain_name(token)
        if self.peek() == "[":
            self.expect("[")
            msb = self.number()
            if self.peek() == ":":
                self.expect(":")
                lsb = self.number()
                self.expect("]")
                return bit_names(name, msb, lsb)
            self.expect("]")
            return [f"{name}[{msb}]"]
        return list(vectors.get(name, [name]))

    def module(self):
        self.expect("module")
        module = {"name": plain_name(self.take()), "ports": {}, "order": [], "instances": {}, "assigns": []}
        vectors = {}
        self.expect("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module["order"].append(plain_name(token))
        self.expect(")")
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                module["vectors"] = vectors
                return module
            if token in ("input", "output", "inout"):
                for name, bounds in self.declaration(vectors):
                    module["ports"][name] = (token, bounds)
            elif token == "wire":
                self.declaration(vectors)
            elif token == "assign":
                target = self.reference(vectors)
                self.expect("=")
                source = self.reference(vectors)
                self.expect(";")
                if len(target) != len(source):
                    raise CannotRun(f"{self.path}: assign of {len(source)} bits to {len(target)} bits")
                module["assigns"] += list(zip(target, source))
            elif token[0].isalpha() or token[0] in "_\\":
                self.instance(module, token, vectors)
            else:
                raise CannotRun(f"{self.path}: unexpected '{token}' in module {module['name']}")

    def instance(self, module, master, vectors):
        if self.peek() == "#":
            raise CannotRun(f"{self.path}: parameters on an instance of {master} are not supported")
        name = plain_name(self.take())
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise CannotRun(f"{self.path}: {name} connects its pins by position, which is not supported")
            pin = self.take()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.reference(vectors)
            self.expect(")")
        self.expect(")")
        self.expect(";")
        if name in module["instances"]:
            raise CannotRun(f"{self.path}: instance {name} is declared twice")
        module["instances"][name] = Instance(name, master, pins)


def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read the netlist: {error}")
    parser = NetlistParser(tokenize(text), path)
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module["name"]] = module
    if top not in modules:
        raise CannotRun(f"{path} has no module {top}")
    design = modules[top]
    for instance in design["instances"].values():
        if instance.master in modules:
            raise CannotRun(f"{path} is hierarchical ({instance.name} is a {instance.master}), a flat netlist is needed")
    return design


# CELL MODELS
def pin_directions(text):
    directions = {}
    module = None
    direction = None
    depth = 0
    tokens = iter(tokenize(text))
    for token in tokens:
        if token == "module":
            module = next(tokens)
            directions[module] = {}
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout"):
            direction = token
        elif token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif token == ";":
            direction = None
        elif direction and depth == 0 and token not in ("reg", "wire", "logic", "signed") and \
                (token[0].isalpha() or token[0] == "_"):
            directions[module][token] = direction
    return directions


def kit_blocks(kit):
    modules = {}
    primitives = []
    files = sorted((kit / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        raise CannotRun(f"no cell models under {kit / 'stdcell'}")
    for path in files + [kit / "stdcell" / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, flags=re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^`ifdef (_udp_def_\w+)\n.*?^`endif\b", text, flags=re.M | re.S):
            if match.group(1) not in {name for name, _ in primitives}:
                primitives.append((match.group(1), match.group(0)))
    return modules, primitives


def lean_model(text):
    """Cuts the timing section of a kit cell and ties the delayed_ nets of its timing checks to the pins."""
    head, mark, _ = text.partition("// Timing")
    if mark:
        text = head.rstrip() + "\nendmodule"
    header = re.search(r"^module\s+\w+\s*\(([^)]*)\)", text, flags=re.M)
    ports = set(header.group(1).replace(" ", "").split(",")) if header else set()
    text = re.sub(r"\bdelayed_(\w+)", lambda match: match.group(1) if match.group(1) in ports else match.group(0), text)
    return re.sub(r"^\s*wire ([\w, ]+);\n",
                  lambda match: "" if set(match.group(1).replace(" ", "").split(",")) <= ports else match.group(0),
                  text, flags=re.M)


def write_models(masters, kit, work):
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    sources = []
    project = {}
    for path in sorted((ROOT / "tb" / "models").glob("*.sv")):
        for name in re.findall(r"^module\s+(\w+)", path.read_text(), flags=re.M):
            project[name] = path
    kit_modules, primitives = kit_blocks(kit)

    # Every flop output is delayed by 0.1 ns in the run-time copy. The clock tree and the clock gates stay
    # at zero delay, so every leaf clock edge lands in the same time step as its root edge, and a flop never
    # sees its neighbour's new state at that edge, however many buffers lie between the two clock pins.
    # Icarus is used rather than Verilator because it keeps four states (X on scan_out is a failure), and
    # tying each leaf clock to the root would leave the clock tree untested in shift. The timing sections
    # are cut from the copy, because their condition gates double the simulation time.
    cells = ["`timescale 1ns/10ps\n"] + [text + "\n" for _, text in primitives]
    for master in sorted(masters):
        if master in project:
            sources.append(project[master])
            continue
        macro = kit / f"{master}.v"
        if macro.exists():
            copy = models / f"{master}.v"
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", macro.read_text(), flags=re.M | re.S)
            copy.write_text("`timescale 1ns/10ps\n" + text)
            sources.append(copy)
            continue
        base = KIT_VT.sub("_ASAP7_75t_R", master)
        if base not in kit_modules:
            raise CannotRun(f"no simulation model for {master}")
        text = re.sub(rf"^module\s+{base}\b", f"module {master}", lean_model(kit_modules[base]), flags=re.M)
        if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
            text, count = re.subn(r"^(\s*)buf \((\w+), (int_fwire_\w+)\);", rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);",
                                  text, flags=re.M)
            if count != 1:
                raise CannotRun(f"the model of {base} has {count} output buffers, cannot delay its output")
        cells.append("`celldefine\n" + text + "\n`endcelldefine\n")
    cell_file = models / "cells.v"
    cell_file.write_text("".join(cells))
    return [cell_file] + sources


# CONNECTIVITY
class Design:
    def __init__(self, module, directions):
        self.module = module
        self.ports = module["ports"]
        self.instances = module["instances"]
        self.drivers = defaultdict(list)
        missing = set()
        for name, (direction, bounds) in self.ports.items():
            if direction == "input":
                for bit in module["vectors"].get(name, [name]):
                    self.drivers[bit].append(("port", bit))
        for target, source in module["assigns"]:
            self.drivers[target].append(("assign", source))
        for instance in self.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                if instance.pins:
                    missing.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise CannotRun(f"{instance.name}: {instance.master} has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        self.drivers[bit].append((instance.name, pin))
        if missing:
            raise CannotRun(f"no pin directions for {', '.join(sorted(missing))}")
        self.directions = directions

    def single_driver(self, net):
        if net.startswith("const"):
            return ("const", net[5:])
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            return ("multiple", ", ".join(f"{a}.{b}" if a not in ("port", "assign") else b for a, b in drivers))
        return drivers[0] if drivers else None

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def inputs_of(self, instance):
        pins = self.directions.get(instance.master, {})
        return [bit for pin, bits in instance.pins.items() if pins.get(pin) == "input" for bit in bits]

    def is_register(self, instance):
        return bool(SCAN_FLOP.match(instance.master) or PLAIN_FLOP.match(instance.master)
                    or CLOCK_GATE.match(instance.master) or not KIT_VT.search(instance.master))

    def through_buffers(self, net):
        inversions = 0
        buffers = 0
        seen = set()
        while True:
            if net is None:
                return ("open", None), inversions, buffers
            if net in seen:
                return ("loop", net), inversions, buffers
            seen.add(net)
            driver = self.single_driver(net)
            if driver is None:
                return ("undriven", net), inversions, buffers
            kind, source = driver
            if kind in ("const", "multiple", "port"):
                return driver, inversions, buffers
            if kind == "assign":
                net = source
                continue
            instance = self.instances[kind]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inversions += 1 if INVERTER.match(instance.master) else 0
                buffers += 1
                net = self.pin_net(instance, "A")
                continue
            return ("cell", (instance, source)), inversions, buffers

    def clock_root(self, net, cache, gates):
        path = []
        inversions = 0
        while True:
            if net in {step for step, _ in path}:
                root = f"a clock loop at {net}"
                break
            if net in cache:
                root, more = cache[net]
                inversions += more
                break
            path.append((net, inversions))
            found, flips, _ = self.through_buffers(net)
            inversions += flips
            kind, what = found
            if kind == "port":
                root = what
                break
            if kind == "cell" and CLOCK_GATE.match(what[0].master) and what[1] == "GCLK":
                gates.add(what[0].name)
                net = self.pin_net(what[0], "CLK")
                continue
            root = describe(found)
            break
        for step, before in path:
            cache[step] = (root, inversions - before)
        return root, inversions


def describe(found):
    kind, what = found
    if kind == "cell":
        return f"{what[0].master} {what[0].name} ({what[1]})"
    if kind == "const":
        return f"a constant {what}"
    if kind == "multiple":
        return f"several drivers ({what})"
    if kind == "open":
        return "nothing (unconnected pin)"
    if kind == "undriven":
        return f"nothing (net {what} is undriven)"
    if kind == "loop":
        return f"a buffer loop at {what}"
    return f"port {what}"


# CHAINS IN THE NETLIST
def trace_chain(design, index, owner):
    """Walks chain index from scan_out back to a port; returns flops in shift order and the findings."""
    problems = []
    reached_port = False
    flops = []
    inversions = 0
    buffers = 0
    net = f"scan_out[{index}]"
    where = f"scan_out[{index}]"
    members = set()
    while True:
        found, flips, count = design.through_buffers(net)
        inversions += flips
        buffers += count
        kind, what = found
        if kind == "port":
            reached_port = True
            if what != f"scan_in[{index}]":
                problems.append(f"{where} is driven from port {what}, not from scan_in[{index}]")
            break
        if kind != "cell":
            problems.append(f"broken link: {where} is driven by {describe(found)}")
            break
        instance, pin = what
        if not SCAN_FLOP.match(instance.master) or pin != "QN":
            problems.append(f"broken link: {where} is driven by {describe(found)}, not by a scan flop")
            break
        if instance.name in members:
            problems.append(f"chain loops at {instance.name}")
            break
        if instance.name in owner:
            problems.append(f"{where} is driven by {instance.name}, which is on chain {owner[instance.name]}")
            break
        members.add(instance.name)
        owner[instance.name] = index
        flops.append(instance)
        si = instance.pins.get("SI", [])
        net = si[0] if len(si) == 1 else None
        where = f"SI of {instance.name}"
    flops.reverse()
    return flops, (len(flops) + inversions) % 2, buffers, inversions, reached_port, problems


def check_flops(design, flops, clock, clock_cache, gates):
    clocked = defaultdict(list)
    enabled = defaultdict(list)
    for instance in flops:
        root, inversions = design.clock_root(design.pin_net(instance, "CLK"), clock_cache, gates)
        edge = SCAN_FLOP.match(instance.master).group(1)
        falling = (edge == "L") != (inversions % 2 == 1)
        if root != clock or falling:
            clocked[f"{'the falling edge of ' if falling else ''}{root}"].append(instance.name)
        found, flips, _ = design.through_buffers(design.pin_net(instance, "SE"))
        if found != ("port", SCAN_ENABLE) or flips % 2:
            enabled[f"{'an inverted ' if flips % 2 else ''}{describe(found)}"].append(instance.name)
    problems = [f"{len(names)} flops are clocked by {root}, not by {clock}, first {names[0]}"
                for root, names in clocked.items()]
    problems += [f"{len(names)} flops have SE driven by {source}, not by {SCAN_ENABLE}, first {names[0]}"
                 for source, names in enabled.items()]
    return problems


def register_clock(design, instance, clock_cache):
    directions = design.directions.get(instance.master, {})
    for pin, bits in instance.pins.items():
        if pin.lower().endswith("clk") and directions.get(pin) == "input" and len(bits) == 1:
            return design.clock_root(bits[0], clock_cache, set())[0]
    return None


def takes_crossing(design, flop, clock, clock_cache):
    """Names the source when the flop's D cone starts at an asynchronous input or another clock's register."""
    pending = [design.pin_net(flop, "D")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for kind, source in design.drivers.get(net, []):
            if kind == "port":
                if source in ASYNC_INPUTS:
                    return source
            elif kind == "assign":
                pending.append(source)
            else:
                instance = design.instances[kind]
                if design.is_register(instance):
                    other = register_clock(design, instance, clock_cache)
                    if other != clock:
                        return f"{instance.name} on {other}"
                else:
                    pending += design.inputs_of(instance)
    return None


def read_chain_list(path):
    chains = defaultdict(list)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the chain list: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            raise CannotRun(f"{path}:{number}: expected 'chain master instance', found '{line}'")
        chains[int(fields[0])].append(re.sub(r"\\(.)", r"\1", fields[2]))
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


def compare_with_list(flops, listed, reached_port):
    """Compares a traced chain with the list; a broken chain is compared from the break to scan_out."""
    names = [flop.name for flop in flops]
    if not listed:
        return ["the chain list does not have this chain"]
    problems = []
    if not reached_port:
        offset = len(listed) - len(names)
        if offset < 0:
            return [f"{len(names)} flops traced back from scan_out, the chain list has {len(listed)}"]
    elif len(names) != len(listed):
        problems.append(f"length {len(names)} in the netlist, {len(listed)} in the chain list")
        offset = 0
    else:
        offset = 0
    for position, (traced, expected) in enumerate(zip(names, listed[offset:]), offset):
        if traced != expected:
            problems.append(f"order differs from the chain list at position {position}: {traced} in the netlist, "
                            f"{expected} in the list")
            break
    return problems


# PATTERN
def chain_pattern(index, cycles):
    state = 0x5A5A5A5 ^ (0x1F3D7 * (index + 1))
    bits = []
    for _ in range(cycles):
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFFFF
        bits.append(state & 1)
    start = index * MARKER_STEP
    half = MARKER_LENGTH // 2
    for offset in range(MARKER_LENGTH):
        bits[start + offset] = 0 if offset < half else 1
    bits[start + half // 2] = 1
    bits[start + half + half // 2] = 0
    return bits


# BENCH
def write_bench(design, chains, cycles, work):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    for name in design.module["order"]:
        direction, bounds = design.ports[name]
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input":
            value = RESET_PORTS.get(name, 1 if name == SCAN_ENABLE else 0)
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
    lines += ["", f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];", "  reg [1023:0] pattern_file;",
              "  reg [1023:0] samples_file;", "  integer samples;", ""]
    connections = ",\n".join(f"    .{name}({name})" for name in design.module["order"])
    lines += [f"  {design.module['name']} dut (", connections, "  );", ""]
    for clock, phase in CLOCK_PHASE_NS.items():
        lines.append(f"  initial begin #{phase}; forever #{PERIOD_NS / 2} {clock} = ~{clock}; end")
    lines += ["", "  initial begin",
              '    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", samples_file))',
              '      $fatal(1, "pattern= and samples= are needed");',
              "    $readmemb(pattern_file, pattern);", '    samples = $fopen(samples_file, "w");', "    fork"]
    for clock in CLOCK_PHASE_NS:
        members = [index for index, chain_clock in chains.items() if chain_clock == clock]
        lines += [f"      begin : shift_{clock}", "        integer cycle;",
                  f"        for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin"]
        for index in members:
            lines.append(f'          $fdisplay(samples, "{index} %0d %b", cycle, scan_out[{index}]);')
        lines.append(f"          if (cycle < {cycles}) begin")
        for index in members:
            lines.append(f"            scan_in[{index}] = pattern[cycle][{index}];")
        lines += ["          end", f"          @(negedge {clock});", "        end", "      end"]
    lines += ["    join", '    $fdisplay(samples, "END");', "    $fclose(samples);", "    $finish;", "  end", "",
              "endmodule", ""]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


def split_chains(traced, jobs):
    groups = [[] for _ in range(jobs)]
    loads = [0] * jobs
    for index in sorted(traced, key=lambda index: -(traced[index][0] or 0)):
        lightest = loads.index(min(loads))
        groups[lightest].append(index)
        loads[lightest] += traced[index][0] or 0
    return [sorted(group) for group in groups if group]


def run_together(jobs, timeout, what):
    """Runs (command, log) jobs at once and fails unless every one ends cleanly within the time-out."""
    processes = []
    try:
        for command, log in jobs:
            with open(log, "w") as output:
                # Each job gets its own process group, because iverilog leaves its compiler running when it
                # alone is killed.
                processes.append((subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                                   start_new_session=True), log))
        deadline = time.monotonic() + timeout
        for process, log in processes:
            try:
                status = process.wait(timeout=max(1, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                raise CannotRun(f"{what} timed out after {timeout} s (log {log})")
            if status != 0:
                tail = Path(log).read_text().splitlines()[-15:]
                raise CannotRun(f"{what} exited with {status} (log {log}):\n" + "\n".join(tail))
    except FileNotFoundError as error:
        raise CannotRun(f"{error.filename} is not installed")
    finally:
        for process, _ in processes:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()


def read_samples(path, chains, cycles):
    samples = {index: [None] * (cycles + 1) for index in chains}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"the simulation wrote no samples: {error}")
    if not lines or lines[-1] != "END":
        raise CannotRun(f"{path} is incomplete, the simulation stopped early")
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or len(fields[2]) != 1 \
                or int(fields[0]) not in samples or int(fields[1]) > cycles:
            raise CannotRun(f"{path}: unexpected sample '{line}'")
        samples[int(fields[0])][int(fields[1])] = fields[2].lower()
    for index, values in samples.items():
        if None in values:
            raise CannotRun(f"{path}: scan_out[{index}] misses cycle {values.index(None)}")
    return samples


def as_bits(values):
    number = 0
    for position, bit in enumerate(values):
        number |= bit << position
    return number


def diagnose(received, patterns, cycles):
    known = as_bits([1 if value in "01" else 0 for value in received])
    value = as_bits([1 if value == "1" else 0 for value in received])
    everything = (1 << (cycles + 1)) - 1
    for source, pattern in patterns.items():
        sent = as_bits(pattern)
        for delay in range(cycles + 1):
            window = known & (everything >> delay << delay)
            if bin(window).count("1") < MIN_MATCH_WINDOW:
                break
            difference = ((sent << delay) ^ value) & window
            if difference == 0:
                return source, delay, 0
            if difference == window:
                return source, delay, 1
    return None


def compare_chain(index, received, patterns, sources, length, parity, cycles):
    """Compares scan_out with scan_in delayed by the chain length; with no parity only X is looked for."""
    if length is None:
        return [f"scan_out[{index}] was not compared, the chain length is unknown"]
    window = received[length:]
    unknown = [cycle for cycle, value in enumerate(window, length) if value not in "01"]
    problems = []
    if unknown:
        problems.append(f"X on scan_out[{index}] in {len(unknown)} of {len(window)} compared cycles, "
                        f"first at cycle {unknown[0]}")
    if parity is None:
        problems.append(f"scan_out[{index}] was not compared with scan_in[{index}], the chain is broken")
        return problems
    wrong = [cycle for cycle, value in enumerate(window, length)
             if value in "01" and int(value) != patterns[index][cycle - length] ^ parity]
    if wrong:
        problems.append(f"scan_out[{index}] differs from scan_in[{index}] delayed by {length} cycles in {len(wrong)} "
                        f"of {len(window)} compared cycles, first at cycle {wrong[0]}")
    if problems and len(unknown) < len(window):
        match = diagnose(received, {source: patterns[source] for source in sources}, cycles)
        if match:
            source, delay, flipped = match
            problems.append(f"scan_out[{index}] repeats scan_in[{source}] after {delay} cycles with parity {flipped}")
        else:
            problems.append(f"scan_out[{index}] repeats no scan_in that was shifted in the same run")
    return problems


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list: chain index, cell master, instance, in chain order")
    parser.add_argument("--work", required=True, help="folder for the bench, the model copies and the logs")
    parser.add_argument("--top", default="dcc")
    parser.add_argument("--kit", help="the kit's Verilog folder, by default under $FLOW_HOME")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--jobs", type=int, default=3, help="simulations run at once, each shifting some of the chains")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each of compilation and simulation")
    arguments = parser.parse_args()
    started = time.monotonic()
    try:
        failed = run(arguments)
    except CannotRun as error:
        print(f"ERROR cannot run: {error}")
        print("SCAN FAIL")
        return 2
    print(f"wall time {time.monotonic() - started:.0f} s")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def run(arguments):
    if arguments.kit:
        kit = Path(arguments.kit)
    elif os.environ.get("FLOW_HOME"):
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
    else:
        raise CannotRun("FLOW_HOME is not set")
    if not kit.is_dir():
        raise CannotRun(f"no kit models at {kit}")
    for tool in (arguments.iverilog, arguments.vvp):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in [*work.glob("pattern_*.mem"), *work.glob("samples_*.txt"), *work.glob("simulation_*.log")]:
        stale.unlink()
    print(f"netlist {arguments.netlist}, chain list {arguments.chains}")

    # Netlist and cell models
    module = read_netlist(arguments.netlist, arguments.top)
    masters = {instance.master for instance in module["instances"].values()}
    sources = write_models(masters, kit, work)
    directions = {}
    for source in sources:
        directions.update(pin_directions(Path(source).read_text()))
    design = Design(module, directions)
    listed = read_chain_list(arguments.chains)

    # Chains in the netlist
    chains = {}
    index = 0
    for clock, count in CHAIN_CLOCKS:
        for _ in range(count):
            chains[index] = clock
            index += 1
    for name in ("scan_in", "scan_out"):
        bounds = design.ports.get(name, (None, None))[1]
        if bounds is None or abs(bounds[0] - bounds[1]) + 1 != len(chains):
            raise CannotRun(f"{name} is not a {len(chains)}-bit port")
    owner = {}
    clock_cache = {}
    gates = set()
    traced = {}
    for index, clock in chains.items():
        flops, parity, buffers, inverters, reached_port, problems = trace_chain(design, index, owner)
        problems += check_flops(design, flops, clock, clock_cache, gates)
        problems += compare_with_list(flops, listed.get(index, []), reached_port)
        if flops:
            source = takes_crossing(design, flops[-1], clock, clock_cache)
            if source:
                problems.append(f"ends on {flops[-1].name}, a synchronizer's first stage (D from {source})")
        if reached_port:
            length = len(flops)
        else:
            length = len(listed[index]) if listed.get(index) else None
            parity = None
        traced[index] = (length, parity, inverters, buffers, problems)
    general = []
    extra = sorted(set(listed) - set(chains))
    if extra:
        general.append(f"the chain list has chains {extra}, which the netlist does not have")
    for name in sorted(gates):
        found, flips, _ = design.through_buffers(design.pin_net(design.instances[name], "SE"))
        if found != ("port", SCAN_ENABLE) or flips % 2:
            general.append(f"clock gate {name} has SE driven by {describe(found)}, not by {SCAN_ENABLE}")
    loose = sorted(instance.name for instance in design.instances.values()
                   if (SCAN_FLOP.match(instance.master) or PLAIN_FLOP.match(instance.master))
                   and instance.name not in owner)
    if loose:
        general.append(f"{len(loose)} flops are on no chain, for example {', '.join(loose[:3])}")

    # Simulation
    longest = max(length or 0 for length, *_ in traced.values())
    cycles = max(longest, 1) + MARGIN
    patterns = {index: chain_pattern(index, cycles) for index in chains}
    groups = split_chains(traced, arguments.jobs)
    runs = []
    for number, group in enumerate(groups):
        pattern = work / f"pattern_{number}.mem"
        with open(pattern, "w") as memory:
            for cycle in range(cycles):
                memory.write("".join(str(patterns[index][cycle]) if index in group else "0"
                                     for index in sorted(chains, reverse=True)) + "\n")
        samples = work / f"samples_{number}.txt"
        samples.unlink(missing_ok=True)
        runs.append((pattern, samples, work / f"simulation_{number}.log"))
    bench = write_bench(design, chains, cycles, work)
    print(f"simulation: Icarus Verilog, flop outputs delayed by {FLOP_DELAY_NS} ns, {cycles} cycles of "
          f"{PERIOD_NS:.0f} ns on {' and '.join(CLOCK_PHASE_NS)}, scan_en high, {len(groups)} runs at once "
          f"(chains {' / '.join(' '.join(map(str, group)) for group in groups)})")
    compiled = work / "scan_shift.vvp"
    command = [arguments.iverilog, "-g2012", "-o", str(compiled), "-s", "scan_shift_tb", str(bench),
               *map(str, sources), str(Path(arguments.netlist).resolve())]
    step = time.monotonic()
    run_together([(command, work / "compile.log")], arguments.timeout, "compilation")
    compile_time = time.monotonic() - step
    step = time.monotonic()
    simulations = [([arguments.vvp, "-n", str(compiled), f"+pattern={pattern}", f"+samples={samples}"], log)
                   for pattern, samples, log in runs]
    run_together(simulations, arguments.timeout, "simulation")
    print(f"compilation {compile_time:.0f} s, simulation {time.monotonic() - step:.0f} s")
    samples = {}
    shifted_with = {}
    for group, (_, path, _) in zip(groups, runs):
        received = read_samples(path, chains, cycles)
        samples.update({index: received[index] for index in group})
        shifted_with.update({index: group for index in group})

    # Results
    failed = False
    for index, clock in chains.items():
        length, parity, inverters, buffers, problems = traced[index]
        problems += compare_chain(index, samples[index], patterns, shifted_with[index], length, parity, cycles)
        shown_length = "?" if parity is None else length
        shown_parity = "?" if parity is None else parity
        compared = "" if length is None else f" compared {cycles + 1 - length}"
        print(f"chain {index} {clock} length {shown_length} parity {shown_parity} cycles {cycles}{compared} "
              f"{'FAIL' if problems else 'PASS'} (links hold {buffers - inverters} buffers, {inverters} inverters)")
        for problem in problems:
            print(f"  chain {index}: {problem}")
        failed |= bool(problems)
    for problem in general:
        print(f"FAIL {problem}")
    return failed or bool(general)


if __name__ == "__main__":
    sys.exit(main())
