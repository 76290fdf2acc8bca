#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist."""

import argparse
import glob
import json
import os
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLAVOURS = ("L", "SL", "R")


def log(text):
    print(f"scan_shift: {text}", flush=True)


# Netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.order = []
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.assigns = {}        # target bit -> source bit

    def bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    """Structural Verilog as the layout tool writes it: ports, wires, cell
    instances with named pins, and assign statements between bits."""

    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(name(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.order.append(name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                msb, lsb = self.range()
                while True:
                    module.ports[name(self.take())] = (token, msb, lsb)
                    if self.take() == ";":
                        break
            elif token == "wire":
                self.skip_statement()
            elif token == "assign":
                target = self.bit_list()
                self.take("=")
                source = self.bit_list()
                self.take(";")
                for left, right in zip(target, source):
                    module.assigns[left] = right
            else:
                instance = name(self.take())
                module.instances[instance] = (token, self.connections())

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bit_list(self):
        """Bits of a reference, MSB first: a net, a bit, a part or a concatenation."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.bit_list()
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            digits = format(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]), "b")
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        net = name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]

    def connections(self):
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = name(self.take())
            self.take("(")
            pins[pin] = self.bit_list() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return pins


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        log(f"reading {path}")
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# Cell models

def read_model_pins(paths):
    """Output pins of each cell model, by the name without its flavour."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?([^;]+);", match.group(2)):
                pins |= {pin.strip() for pin in declaration.group(1).split(",")}
            outputs[match.group(1)] = pins
    return outputs


def write_models(paths, folder):
    """Copies of the kit's RVT models under the names of each flavour the
    netlist uses. The UDPs are guarded, so a second copy skips them."""
    written = []
    for flavour in FLAVOURS:
        target = os.path.join(folder, f"cells_{flavour}.v")
        with open(target, "w") as out:
            out.write(f"// Generated by tests/scan/scan_shift.py from the kit's RVT models, renamed to _{flavour}\n")
            for path in paths:
                with open(path) as handle:
                    out.write(handle.read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                out.write("\n")
        written.append(target)
    return written


def cell_base(cell):
    match = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", cell)
    return match.group(1) if match else None


# Chains

class Tracer:
    """Walks a chain back from a scan output bit through buffers, inverters,
    scan flops and hardened blocks to the scan input that feeds it."""

    def __init__(self, modules, model_outputs):
        self.modules = modules
        self.model_outputs = model_outputs
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    if self.is_output(cell, pin):
                        for index, bit in enumerate(bits):
                            drivers[bit] = (instance, pin, index)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input",))[0] == "output"
        base = cell_base(cell)
        return base is not None and pin in self.model_outputs.get(base, set())

    def trace(self, module_name, bit):
        """Returns (input port bit, flops, inversions, flop names, problem)."""
        key = (module_name, bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        inputs = {port for port, (direction, _, _) in module.ports.items() if direction == "input"}
        flops, inversions, names, seen = 0, 0, [], set()
        result = None
        while result is None:
            while bit in module.assigns:
                bit = module.assigns[bit]
            port = bit.split("[")[0]
            if port in inputs and bit in module.bits(port):
                result = (bit, flops, inversions, names, None)
                break
            if bit in seen:
                result = (None, flops, inversions, names, f"loop at {bit}")
                break
            seen.add(bit)
            if bit not in drivers:
                result = (None, flops, inversions, names, f"{bit} has no driver")
                break
            instance, pin, index = drivers[bit]
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops += 1
                inversions += 1
                names.append(instance)
                bit = (pins.get("SI") or [None])[0]
            elif BUFFER.match(cell):
                bit = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                bit = pins["A"][0]
            elif cell in self.modules and pin.startswith("scan_out"):
                inner_bit = self.modules[cell].bits(pin)[index]
                start, inner_flops, inner_inversions, inner_names, problem = self.trace(cell, inner_bit)
                flops += inner_flops
                inversions += inner_inversions
                names += [f"{instance}.{inner}" for inner in inner_names]
                if problem:
                    result = (None, flops, inversions, names, f"inside {instance}: {problem}")
                    break
                port = start.split("[")[0]
                position = self.modules[cell].bits(port).index(start)
                bit = pins[port][position]
            else:
                result = (None, flops, inversions, names, f"{bit} comes from {instance} ({cell}) pin {pin}")
            if bit is None:
                result = (None, flops, inversions, names, f"{instance} has its SI open")
        self.cache[key] = result
        return result


def scan_flops(modules, top):
    """Full names of every scan flop below the top."""
    names = []
    for instance, (cell, _) in modules[top].instances.items():
        if SCAN_FLOP.match(cell):
            names.append(instance)
        elif cell in modules:
            names += [f"{instance}.{inner}" for inner in scan_flops(modules, cell)]
    return names


# Commands

def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    model_files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if not model_files:
        log(f"FAIL no RVT cell models in {args.models}")
        return 1
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        log(f"FAIL no module {args.top} in the netlists")
        return 1
    top = modules[args.top]
    tracer = Tracer(modules, read_model_pins(model_files))

    # Trace every chain from its scan output
    chains = []
    problems = []
    on_chain = defaultdict(int)
    for index, bit in enumerate(reversed(top.bits("scan_out"))):
        start, flops, inversions, names, problem = tracer.trace(args.top, bit)
        if problem is None and start != f"scan_in[{index}]":
            problem = f"starts at {start}"
        for flop in names:
            on_chain[flop] += 1
        chains.append({"index": index, "length": flops, "inversions": inversions, "problem": problem})
        text = f"chain {index}: {flops} flops, {inversions} inversions"
        log(text + (f", broken: {problem}" if problem else ""))

    # Every scan flop must sit on exactly one chain
    flops = scan_flops(modules, args.top)
    off_chain = [flop for flop in flops if on_chain[flop] == 0]
    doubled = [flop for flop, count in on_chain.items() if count > 1]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(flops)} scan flops on no chain, such as {off_chain[0]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on two chains, such as {doubled[0]}")
    for problem in problems:
        log(f"structure: {problem}")

    # Draw the pattern for the longest chain and a margin
    width = len(chains)
    cycles = max(chain["length"] for chain in chains) + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(value) for value in reversed(row)) + "\n")

    # Write the testbench, the models and the file list
    testbench = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(testbench, top, args.clocks, width, cycles, os.path.abspath(os.path.join(args.out, "pattern.mem")))
    models = write_models(model_files, args.out)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in models + [os.path.abspath(path) for path in args.netlist] + [testbench]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"top": args.top, "cycles": cycles, "seed": args.seed, "chains": chains,
                   "problems": problems, "pattern": ["".join(map(str, row)) for row in pattern]}, handle)
    log(f"{width} chains, {len(flops)} scan flops, {cycles} shift cycles, testbench in {testbench}")
    return 0


def write_testbench(path, top, clocks, width, cycles, pattern_file):
    lines = [
        "// Generated by tests/scan/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
    ]
    connections = []
    for port in top.order:
        direction, msb, lsb = top.ports[port]
        size = f"[{msb}:{lsb}] " if msb is not None else ""
        if port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port == "scan_en":
            lines.append(f"  reg {port} = 1'b1;")
        elif port == "scan_in":
            lines.append(f"  reg {size}{port};")
        elif direction == "input":
            value = "'1" if port.endswith("_n") else "'0"
            lines.append(f"  reg {size}{port} = {value};")
        else:
            lines.append(f"  wire {size}{port};")
        connections.append(f".{port}({port})")
    lines += [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines += [
        "",
        "  // Shift with scan_en high, new data after each falling edge",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        "    scan_in = pattern[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        plan = json.load(handle)
    cycles = plan["cycles"]
    pattern = [[int(value) for value in row] for row in plan["pattern"]]

    # Read the observed scan outputs, MSB first in the log
    observed = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"^shift (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1]
            elif line.strip() == "shift done":
                done = True
    if not done or len(observed) != cycles:
        log(f"FAIL the simulation printed {len(observed)} of {cycles} cycles{'' if done else ' and did not finish'}")
        return 1

    failed = 0
    for chain in plan["chains"]:
        index, length, inversions = chain["index"], chain["length"], chain["inversions"]
        seen = [observed[cycle][index] for cycle in range(cycles)]
        sent = [row[index] for row in pattern]
        polarity = inversions % 2

        # Find the delay at which the pattern comes out, if any
        delays = [delay for delay in range(1, cycles - 7)
                  if all(seen[cycle] == str(sent[cycle - delay + 1] ^ polarity) for cycle in range(delay - 1, cycles))]
        found = f"pattern seen after {delays[0]} cycles" if delays else "pattern never seen"
        checked = cycles - length + 1
        passed = chain["problem"] is None and length > 0 and length in delays
        failed += not passed
        text = f"chain {index:3}: {length} flops, {'inverting' if polarity else 'not inverting'}, {found}"
        if passed:
            text += f", {checked} bits match"
        elif chain["problem"]:
            text += f", broken: {chain['problem']}"
        print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)

    # Every scan flop must sit on exactly one chain
    for problem in plan["problems"]:
        print(f"FAIL structure: {problem}", flush=True)
    if not plan["problems"]:
        print("PASS structure: every scan flop sits on exactly one chain", flush=True)
    failed += bool(plan["problems"])
    total = len(plan["chains"]) + 1
    print(f"{total - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the testbench")
    first.add_argument("--netlist", action="append", required=True, help="placed netlist, the top's first")
    first.add_argument("--top", required=True)
    first.add_argument("--clocks", nargs="+", required=True)
    first.add_argument("--models", required=True, help="folder of the kit's cell models")
    first.add_argument("--out", required=True)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain")
    second = commands.add_parser("check", help="compare the simulation's output with the pattern")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
