#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist of ondol_tile or ondol_vce.

We trace every chain in the netlist to get its length and polarity, shift a
pseudo-random pattern and a pattern of long runs through all chains at once in
a gate-level simulation with the kit's cell models, and compare each scan_out
bit for bit against scan_in delayed by the traced length. Any finding exits
with status 1.
"""

import argparse
import os
import random
import re
import resource
import signal
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
TESTBENCH = REPOSITORY / "tb/scan_shift"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"

TILE = "ondol_tile"
TOP = "ondol_vce"
CHAINS = {TILE: 4, TOP: 7}
SRAMS = {"fakeram_256x64", "fakeram_256x128"}
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
STATE_PRIMITIVES = {"altos_dff", "altos_dff_err", "altos_latch"}

# Tail of the pseudo-random pattern beyond the longest chain, and the short
# runs that follow the two long ones
RANDOM_MARGIN = 257
SHORT_RUNS = [1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128]


class Failure(Exception):
    pass


# Netlist reader

TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.alias = {}

    def net(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def port_bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"{self.path}: expected {expected or 'more text'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Failure(f"{self.path}: expected a number, found {token}")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token[1:] if token.startswith("\\") else token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token[1:] if token.startswith("\\") else token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span:
                module.vectors[name] = span
            if kind in DIRECTIONS:
                module.ports[name] = kind
            if self.take() == ";":
                return

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)} bits in {module.name}")
        for target, source in zip(left, right):
            module.join(source, target)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise Failure(f"{self.path}: {name} ({cell}) is connected by position")
            pin = self.name()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                bits = self.expression(module)
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() != "[":
            return module.port_bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take()
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    width = int(width) if width else 32
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path, top):
    if not Path(path).is_file():
        raise Failure(f"netlist {path} does not exist")
    modules = Parser(path).modules()
    if top not in modules:
        raise Failure(f"{path} has no module {top}")
    return modules[top]


# Cell models

class Library:
    """The kit's stdcell models, with the L and SL flavours taken from R."""

    MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
    PRIMITIVE = re.compile(r"\bprimitive\s+(\w+)\b.*?\bendprimitive", re.S)
    GATE = re.compile(r"^\s*(not|buf)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)

    def __init__(self):
        files = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
        if not files:
            raise Failure(f"no stdcell models under {KIT_MODELS}")
        self.modules = {}
        self.primitives = {}
        self.kinds = {}
        for path in files:
            text = path.read_text()
            for match in self.PRIMITIVE.finditer(text):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in self.MODULE.finditer(text):
                self.modules.setdefault(match.group(1), match)

    def source(self, cell):
        if cell in self.modules:
            return cell
        flavour = FLAVOUR.match(cell)
        if flavour and flavour.group(1) + "R" in self.modules:
            return flavour.group(1) + "R"
        return None

    def pins(self, cell):
        body = self.modules[self.source(cell)].group(3)
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for name in names.split(","):
                pins[name.strip()] = direction
        return pins

    def kind(self, cell):
        """'buf' or 'inv' for a cell that only buffers or inverts its one input"""
        if cell not in self.kinds:
            source = self.source(cell)
            gates = self.GATE.findall(self.modules[source].group(3)) if source else []
            single = source and sorted(self.pins(cell).values()) == ["input", "output"]
            self.kinds[cell] = {"not": "inv", "buf": "buf"}[gates[0][0]] if single and len(gates) == 1 else None
        return self.kinds[cell]

    def write(self, cells, path):
        lines = [
            f"// Generated by scripts/scan_shift/scan_shift.py from the stdcell models in {KIT_MODELS}",
            "`timescale 1ns/10ps",
        ]
        modules = []
        needed = set()
        for cell in sorted(cells):
            match = self.modules[self.source(cell)]
            text = match.group(0)
            if cell != match.group(1):
                # Threshold flavours share their function, so an L or SL cell
                # is its R twin under the flavour's name
                text = re.sub(r"\bmodule\s+\w+", f"module {cell}", text, count=1)
            # The flop and latch tables become modules of tb/scan_shift, and a
            # module instance needs a name
            text = re.sub(
                r"^(\s*)(" + "|".join(sorted(STATE_PRIMITIVES)) + r")\s*\(", r"\1\2 u_\2 (", text, flags=re.M
            )
            needed |= set(re.findall(r"^\s*(altos_\w+)\b", text, re.M))
            modules += ["`celldefine", text, "`endcelldefine"]
        for primitive in sorted(needed - STATE_PRIMITIVES):
            if primitive not in self.primitives:
                raise Failure(f"no primitive {primitive} in the kit's models")
            lines.append(self.primitives[primitive])
        Path(path).write_text("\n".join(lines + modules) + "\n")


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.tiles = 0
        self.last = None
        self.problem = None

    @property
    def inverted(self):
        return self.inversions % 2 == 1


class Trace:
    def __init__(self, module, library, source, tile=None):
        """tile: the traced tile, where module instantiates ondol_tile"""
        self.module = module
        self.library = library
        self.source = source
        self.tile = tile
        self.problems = []
        self.chained_names = set()
        self.loads = defaultdict(list)
        self.outputs = {}
        self.port_of = {}
        self.unmodelled = set()

        for name, direction in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(name):
                    self.port_of.setdefault(module.net(bit), []).append(bit)

        for number, (cell, name, pins) in enumerate(module.instances):
            directions = self.directions(cell)
            if directions is None:
                self.unmodelled.add(cell)
                continue
            outputs = {}
            for pin, bit in pins.items():
                direction = directions.get(pin)
                if direction == "input":
                    self.loads[module.net(bit)].append((number, pin))
                elif direction == "output":
                    outputs[pin] = module.net(bit)
                elif direction is None:
                    raise Failure(f"{name} ({cell}) has no pin {pin}")
            self.outputs[number] = outputs

        self.scan_flops = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
        self.plain_flops = [name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]
        self.tile_count = sum(1 for cell, _, _ in module.instances if cell == TILE)
        if self.tile_count:
            if tile is None:
                raise Failure(f"{module.name} instantiates {TILE} but no tile netlist was given")
            self.scan_flops += self.tile_count * tile.scan_flops

        self.chains = [self.follow(index) for index in range(CHAINS[module.name])]
        for chain in self.chains:
            if not chain.problem and chain.inverted:
                self.problems.append(f"chain {chain.index} inverts scan_in")
        self.on_chain = sum(chain.flops for chain in self.chains)
        if self.on_chain != self.scan_flops:
            self.problems.append(
                f"{self.on_chain} scan flops found on chains, {self.scan_flops} in the netlist"
            )
        if self.unchained:
            shown = ", ".join(sorted(self.unchained)[:5])
            self.problems.append(f"{len(self.unchained)} scan flops on no chain, for example {shown}")

    def directions(self, cell):
        if cell == TILE and self.tile is not None:
            return self.tile.pin_directions
        if cell in SRAMS:
            return SRAM_PINS[cell]
        if self.library.source(cell) is None:
            return None
        return self.library.pins(cell)

    @property
    def pin_directions(self):
        pins = {}
        for name, direction in self.module.ports.items():
            for bit in self.module.port_bits(name):
                pins[bit] = direction
        return pins

    @property
    def unchained(self):
        chained = self.chained_names
        return {name for cell, name, _ in self.module.instances if SCAN_FLOP.match(cell)} - chained

    def next_stops(self, net):
        """Scan inputs and scan_out ports reached from net through buffers and
        inverters, each with the inversions on the way."""
        stops = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            net, inversions = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inversions))
            for number, pin in self.loads.get(net, []):
                cell = self.module.instances[number][0]
                kind = self.library.kind(cell)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", number, inversions))
                elif cell == TILE and pin.startswith("scan_in["):
                    stops.append(("tile", (number, pin), inversions))
                elif kind:
                    for output in self.outputs[number].values():
                        queue.append((output, inversions + (kind == "inv")))
        return stops

    def follow(self, index):
        chain = Chain(index)
        port = f"scan_in[{index}]"
        if port not in self.module.port_bits("scan_in"):
            chain.problem = f"no port {port}"
            return chain
        net = self.module.net(port)
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                what = "no scan input or scan_out" if not stops else f"{len(stops)} scan inputs or ports"
                chain.problem = f"{what} after net {net}"
                break
            kind, stop, inversions = stops[0]
            chain.inversions += inversions
            if kind == "port":
                if stop != f"scan_out[{index}]":
                    chain.problem = f"ends at {stop}"
                break
            if kind == "tile":
                number, pin = stop
                tile_chain = self.tile.chains[int(pin[len("scan_in["):-1])]
                chain.tiles += 1
                chain.flops += tile_chain.flops
                chain.inversions += tile_chain.inversions
                name = f"{self.module.instances[number][1]}/{pin}"
                if name in self.chained_names:
                    chain.problem = f"{name} met twice"
                    break
                self.chained_names.add(name)
                chain.last = name
                net = self.outputs[number].get(pin.replace("scan_in", "scan_out"))
            else:
                cell, name, _ = self.module.instances[stop]
                if name in self.chained_names:
                    chain.problem = f"{name} met twice"
                    break
                self.chained_names.add(name)
                chain.flops += 1
                chain.inversions += 1
                chain.last = name
                net = self.outputs[stop].get("QN")
            if net is None:
                chain.problem = f"the output of {chain.last} is not connected"
                break
        if chain.problem:
            self.problems.append(f"chain {index}: {chain.problem}")
        return chain


def sram_pins():
    pins = {}
    for sram, width in (("fakeram_256x64", 64), ("fakeram_256x128", 128)):
        directions = {"we_in": "input", "ce_in": "input", "clk": "input"}
        directions.update({f"addr_in[{bit}]": "input" for bit in range(8)})
        directions.update({f"wd_in[{bit}]": "input" for bit in range(width)})
        directions.update({f"rd_out[{bit}]": "output" for bit in range(width)})
        pins[sram] = directions
    return pins


SRAM_PINS = sram_pins()


# Patterns and comparison

def patterns(chains, seed):
    """One scan_in sequence per chain: pseudo-random bits longer than the
    longest chain, then runs of 0 and 1, then enough bits to flush."""
    longest = max(chain.flops for chain in chains)
    sequences = []
    for chain in chains:
        generator = random.Random(seed * 101 + chain.index)
        bits = [generator.getrandbits(1) for _ in range(longest + RANDOM_MARGIN)]
        value = chain.index % 2
        for length in [longest + 1, longest + 1] + SHORT_RUNS:
            bits += [value] * length
            value ^= 1
        bits += [generator.getrandbits(1) for _ in range(longest)]
        sequences.append(bits)
    return sequences


def best_fit(sent, seen, limit):
    """Latency and polarity that explain the most bits of seen, for the report."""
    import numpy

    sent = numpy.array(sent, dtype=numpy.int8)
    known = numpy.array([bit in "01" for bit in seen])
    received = numpy.array([int(bit) if bit in "01" else 0 for bit in seen], dtype=numpy.int8)
    best = (-1, 0, 0)
    for latency in range(0, min(limit, len(sent) - 1)):
        window = known[latency:]
        if not window.any():
            continue
        for polarity in (0, 1):
            agree = int(((received[latency:] == (sent[: len(sent) - latency] ^ polarity)) & window).sum())
            share = agree / int(window.sum())
            if share > best[0]:
                best = (share, latency, polarity)
    return best


def compare(chain, sent, seen):
    """Bits compared, mismatches and X or Z after the flush."""
    latency = chain.flops
    polarity = int(chain.inverted)
    compared = mismatches = unknown = 0
    first = None
    for cycle in range(latency, len(seen)):
        bit = seen[cycle]
        expected = sent[cycle - latency] ^ polarity
        compared += 1
        if bit not in "01":
            unknown += 1
            mismatches += 1
        elif int(bit) != expected:
            mismatches += 1
        else:
            continue
        first = cycle if first is None else first
    return compared, mismatches, unknown, first


# Simulation

def run(command, log, timeout):
    """Runs command in a process group of its own, so that a time-out ends
    every process it started."""
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not on PATH")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{Path(command[0]).name} ran out of its {timeout} s, see {log}")
    if status != 0:
        raise Failure(f"{Path(command[0]).name} exited with {status}, see {log}")
    return time.monotonic() - start


def peak_memory():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024


def simulate(arguments, sources, defines, stimulus, response, out, hierarchical=False):
    times = {}
    plusargs = [f"+stimulus={stimulus}", f"+response={response}"]
    testbench = TESTBENCH / "scan_shift_tb.sv"
    if arguments.simulator == "icarus":
        binary = out / "scan_shift.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"]
        compile_command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
        compile_command.append(str(testbench))
        times["compile"] = run(compile_command, out / "compile.log", timeout=arguments.timeout)
        run_command = ["vvp", "-n", str(binary)] + plusargs
    else:
        build = out / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        compile_command = [
            "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
            "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/10ps",
            "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
            "-CFLAGS", "-O1", "--Mdir", str(build), "-o", "scan_shift",
        ]
        compile_command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
        if hierarchical:
            compile_command += ["--hierarchical", str(TESTBENCH / "verilator_top.vlt")]
        compile_command.append(str(testbench))
        times["compile"] = run(compile_command, out / "compile.log", timeout=arguments.timeout)
        # Flops and undriven nets start from random values rather than zero
        run_command = [str(build / "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
        run_command += plusargs
    times["run"] = run(run_command, out / "simulation.log", timeout=arguments.timeout)
    return times


# Commands

def table(trace, results, top):
    header = f"{'chain':>5} {'flops':>7} {'tiles':>5} {'inversions':>10} {'polarity':>9} {'compared':>9} {'mismatches':>10} {'X':>6}"
    if not top:
        header = header.replace(f" {'tiles':>5}", "")
    lines = [header]
    for chain, result in zip(trace.chains, results):
        polarity = "inverted" if chain.inverted else "true"
        tiles = f" {chain.tiles:>5}" if top else ""
        compared, mismatches, unknown = result[:3] if result else ("-", "-", "-")
        lines.append(
            f"{chain.index:>5} {chain.flops:>7}{tiles} {chain.inversions:>10} {polarity:>9} "
            f"{compared:>9} {mismatches:>10} {unknown:>6}"
        )
    return lines


def shift(arguments):
    top = arguments.level == "vce"
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in (["iverilog", "vvp"] if arguments.simulator == "icarus" else ["verilator"]):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    started = time.monotonic()
    library = Library()
    tile = None
    if top:
        tile_module = read_netlist(arguments.tile_netlist, TILE)
        tile = Trace(tile_module, library, arguments.tile_netlist)
        for problem in tile.problems:
            say(f"FAIL  tile netlist: {problem}")
        if tile.problems:
            raise Failure(f"the tile netlist {arguments.tile_netlist} has broken chains")
    module = read_netlist(arguments.netlist, TOP if top else TILE)
    trace = Trace(module, library, arguments.netlist, tile)
    trace_time = time.monotonic() - started

    unknown = trace.unmodelled - SRAMS - {TILE}
    if unknown:
        raise Failure(f"no model for the cells {', '.join(sorted(unknown))}")

    say(f"netlist {arguments.netlist}")
    if top:
        say(f"tile netlist {arguments.tile_netlist}, simulated as gates in every tile instance")
        if SRAMS & {cell for cell, _, _ in module.instances}:
            say("SRAMs replaced by empty stubs, which are on no chain")
    say(f"simulator {arguments.simulator}, seed {arguments.seed}")
    say(f"scan flops: {trace.scan_flops} in the netlist, {trace.on_chain} on chains; "
        f"plain flops {len(trace.plain_flops)}")

    # Cell models for every cell of both netlists
    cells = {cell for cell, _, _ in module.instances}
    if top:
        cells |= {cell for cell, _, _ in tile.module.instances}
    cells = {cell for cell in cells if library.source(cell)}
    library.write(cells, out / "cells.v")
    sources = [TESTBENCH / "state_primitives.v", out / "cells.v", Path(arguments.netlist).resolve()]
    defines = []
    if top:
        defines.append("SCAN_TOP")
        sources += [TESTBENCH / "sram_stubs.v", Path(arguments.tile_netlist).resolve()]

    # Stimulus, one hex word of all scan_in bits a cycle
    sequences = patterns(trace.chains, arguments.seed)
    cycles = len(sequences[0])
    stimulus = out / "stimulus.hex"
    with open(stimulus, "w") as output:
        for cycle in range(cycles):
            word = sum(sequence[cycle] << index for index, sequence in enumerate(sequences))
            output.write(f"{word:02x}\n")
    response = out / "response.txt"
    if response.exists():
        response.unlink()

    times = simulate(arguments, sources, defines, stimulus, response, out, hierarchical=top)
    if not response.exists():
        raise Failure(f"the simulation wrote no {response}")
    seen = [line.strip() for line in response.read_text().split()]
    if len(seen) != cycles:
        raise Failure(f"the simulation gave {len(seen)} cycles of scan_out, {cycles} expected")

    # Chains in scan_out order, so bit 0 is the last character
    width = CHAINS[module.name]
    results = []
    findings = list(trace.problems)
    for chain in trace.chains:
        column = [word[width - 1 - chain.index] for word in seen]
        if chain.problem:
            results.append(None)
            continue
        result = compare(chain, sequences[chain.index], column)
        results.append(result)
        compared, mismatches, unknown, first = result
        if mismatches:
            share, latency, polarity = best_fit(sequences[chain.index], column, 2 * chain.flops + 64)
            traced = f"{chain.flops} cycles {'inverted' if chain.inverted else 'true'}"
            if share >= 0.99:
                fit = f"the simulation fits {latency} cycles {'inverted' if polarity else 'true'}"
            else:
                fit = f"no latency and polarity fit ({share:.1%} at best)"
            findings.append(
                f"chain {chain.index}: {mismatches} of {compared} bits wrong ({unknown} X or Z), "
                f"first at cycle {first}; the netlist says {traced}, {fit}"
            )

    say()
    for line in table(trace, results, top):
        say(line)
    say()
    say(f"{cycles} shift cycles; trace {trace_time:.1f} s, compile {times['compile']:.1f} s, "
        f"run {times['run']:.1f} s, peak memory {peak_memory():.2f} GB")
    for finding in findings:
        say(f"FAIL  {finding}")
    verdict = "FAIL" if findings else "PASS"
    say(f"scan shift {module.name}: {verdict}")
    (out / "result.txt").write_text("\n".join(report) + "\n")
    return 1 if findings else 0


def break_chain(netlist, fault, out, chain=1, position=700):
    """Writes a copy of a tile netlist with one chain connection broken and
    returns what was broken."""
    module = read_netlist(netlist, TILE)
    trace = Trace(module, Library(), netlist)
    names = []
    net = module.net(f"scan_in[{chain}]")
    while len(names) < position + 2:
        kind, stop, _ = trace.next_stops(net)[0]
        if kind != "flop":
            raise Failure(f"chain {chain} is shorter than {position + 2} flops")
        names.append(module.instances[stop][1])
        net = trace.outputs[stop]["QN"]
    victim, neighbour = names[position], names[position + 1]
    text = Path(netlist).read_text()

    def instance(name):
        written = "\\" + name + " " if re.search(r"\W", name) else name
        start = text.index(f" {written} (")
        return start, text.index(";", start)

    def connection(name, pin):
        start, end = instance(name)
        return re.search(rf"\.{pin}\((.*?)\)(?=[,\)])", text[start:end], re.S).group(1)

    def rewire(text, name, pin, net):
        start, end = instance(name)
        body = re.sub(rf"\.{pin}\((.*?)\)(?=[,\)])", lambda _: f".{pin}({net})", text[start:end], count=1, flags=re.S)
        return text[:start] + body + text[end:]

    if fault == "swap":
        first, second = connection(victim, "SI"), connection(neighbour, "SI")
        text = rewire(rewire(text, victim, "SI", second), neighbour, "SI", first)
        what = f"scan inputs of {victim} and {neighbour} swapped"
    elif fault == "scan-enable":
        text = rewire(text, victim, "SE", "1'b0")
        what = f"scan enable of {victim} tied low"
    else:
        text = rewire(text, victim, "SI", connection(victim, "D"))
        what = f"scan input of {victim} moved to its data net"
    Path(out).write_text(f"// Copy of {netlist} with chain {chain} broken at flop {position}: {what}\n" + text)
    return what


# A broken copy must fail for the reason given here
FAULTS = {
    "swap": r"scan flops found on chains",
    "scan-enable": r"chain 1: \d+ of \d+ bits wrong",
    "rewire": r"chain 1: no scan input or scan_out after",
}


def selftest(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for fault, expected in FAULTS.items():
        broken = out / f"{fault}.v"
        what = break_chain(arguments.netlist, fault, broken)
        print(f"{fault}: {what}", flush=True)
        log = out / f"{fault}.log"
        command = [sys.executable, __file__, "tile", "--netlist", str(broken), "--out", str(out / fault),
                   "--simulator", arguments.simulator, "--threads", str(arguments.threads)]
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        findings = [line for line in log.read_text().splitlines() if line.startswith("FAIL  ")]
        matching = [line for line in findings if re.search(expected, line)]
        if status == 0:
            print(f"FAIL  {fault}: the broken netlist passed, see {log}")
            failed += 1
        elif not matching:
            print(f"FAIL  {fault}: exit status {status} without the expected finding, see {log}")
            failed += 1
        else:
            print(f"PASS  {fault}: rejected with {matching[0][6:]}")
    print(f"scan shift selftest: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    for level in ("tile", "vce"):
        command = commands.add_parser(level, help=f"scan shift simulation of {TILE if level == 'tile' else TOP}")
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
        if level == "vce":
            command.add_argument("--tile-netlist", required=True)
        command.set_defaults(level=level, handler=shift)

    command = commands.add_parser("selftest", help="expect broken copies of a tile netlist to fail")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    command.add_argument("--threads", type=int, default=4)
    command.set_defaults(handler=selftest)

    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments)
    except Failure as failure:
        print(f"FAIL  {failure}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
