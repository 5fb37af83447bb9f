#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py
# Scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import bisect
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "spl_scan_tb.v"
MACROS = sorted((ROOT / "rtl" / "macros").glob("*.v"))
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# Kit model lines that Icarus reports on every compile
KNOWN_COMPILE_LINES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported\.$"),
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
  | (?P<other>.)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.range = {}
        self.cells = []
        self.parent = {}

    def root(self, key):
        parent = self.parent
        while parent.get(key, key) != key:
            parent[key] = parent.get(parent[key], parent[key])
            key = parent[key]
        return key

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.error(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start(), match.end()))
        self.position = 0
        self.text = text

    def error(self, offset, message):
        line = bisect.bisect_left(self.lines, offset) + 1
        raise CheckError(f"{self.path.name}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text), len(self.text))
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.error(token[2], "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.error(token[2], f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, value, offset, _ = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            name = value[1:]
            return name if SIMPLE_NAME.match(name) else "\\" + name
        self.error(offset, f"expected a name, found {value!r}")

    def number(self):
        kind, value, offset, _ = self.take()
        if kind != "number":
            self.error(offset, f"expected a number, found {value!r}")
        return int(value)

    def expression(self, module):
        kind, value, offset, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.error(offset, f"unknown constant {value}")
            binary = format(int(digits, base), "b").zfill(int(width))[-int(width):]
            return [f"1'b{bit}" for bit in binary]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.identifier())
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            kind, value, offset, _ = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = None
                if self.peek()[1] == "[":
                    self.take("[")
                    msb = self.number()
                    self.take(":")
                    span = (msb, self.number())
                    self.take("]")
                while True:
                    name = self.identifier()
                    if span is not None:
                        module.range[name] = span
                    if value != "wire":
                        module.direction[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.error(offset, "assignment of unequal widths")
                for first, second in zip(left, right):
                    module.join(first, second)
            elif kind in ("name", "escaped"):
                master = self.identifier()
                start = offset
                name = self.identifier()
                pins = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                end = self.take(";")[3]
                module.cells.append((master, name, pins, start, end))
            else:
                self.error(offset, f"statement not understood at {value!r}")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def trace(module, lane, lane_chains):
    """Returns {port index: (length, inverted, flops)} for every scan_in bit."""
    loads = {}
    flop_count = 0
    for index, (master, name, pins, _, _) in enumerate(module.cells):
        if SCAN_FLOP.match(master):
            flop_count += 1
            for pin in ("SI", "QN", "SE", "CLK"):
                if len(pins.get(pin, [])) != 1:
                    raise CheckError(f"{module.name}: scan flop {name} has no {pin} connection")
            loads.setdefault(module.root(pins["SI"][0]), []).append(("flop", index))
        elif BUFFER.match(master) or INVERTER.match(master):
            if len(pins.get("A", [])) == 1 and len(pins.get("Y", [])) == 1:
                loads.setdefault(module.root(pins["A"][0]), []).append(("buffer", index))
        elif master == "spl_lane":
            if lane is None:
                raise CheckError(f"{module.name}: lane {name} found but no lane netlist given")
            lane_bits = [bit_index(bit) for bit in lane.bits("scan_in")]
            for port in ("scan_in", "scan_out"):
                if len(pins.get(port, [])) != len(lane_bits):
                    raise CheckError(f"{module.name}: lane {name} has {len(pins.get(port, []))} {port} bits connected")
            for position, bit in zip(lane_bits, pins["scan_in"]):
                loads.setdefault(module.root(bit), []).append(("lane", index, position))

    outputs = {}
    for bit in module.bits("scan_out"):
        outputs[module.root(bit)] = bit_index(bit)

    def reach(net, parity, seen):
        net = module.root(net)
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net in outputs:
            found.append(("out", outputs[net], parity))
        for load in loads.get(net, []):
            if load[0] == "flop":
                found.append(("flop", load[1], parity))
            elif load[0] == "lane":
                found.append(("lane", load[1], load[2], parity))
            else:
                master, _, pins, _, _ = module.cells[load[1]]
                flip = 1 if INVERTER.match(master) else 0
                found += reach(pins["Y"][0], parity ^ flip, seen)
        return found

    chains = {}
    visited = set()
    for bit in module.bits("scan_in"):
        position = bit_index(bit)
        net, parity, length, flops, last = bit, 0, 0, [], bit
        while True:
            hops = reach(net, parity, set())
            if len(hops) != 1:
                what = "reaches nothing" if not hops else f"splits into {len(hops)} paths"
                raise CheckError(f"{module.name}: chain {position} {what} after {last}")
            hop = hops[0]
            if hop[0] == "out":
                if hop[1] != position:
                    raise CheckError(f"{module.name}: chain {position} ends at scan_out[{hop[1]}]")
                chains[position] = (length, hop[2], flops)
                break
            if hop[0] == "flop":
                _, name, pins, _, _ = module.cells[hop[1]]
                if hop[1] in visited:
                    raise CheckError(f"{module.name}: chain {position} meets {name} a second time")
                visited.add(hop[1])
                flops.append(hop[1])
                length += 1
                net, parity, last = pins["QN"][0], hop[2] ^ 1, name
            else:
                _, name, pins, _, _ = module.cells[hop[1]]
                if hop[2] not in lane_chains:
                    raise CheckError(f"{module.name}: lane {name} has no chain {hop[2]}")
                lane_length, lane_parity, _ = lane_chains[hop[2]]
                length += lane_length
                net = dict(zip([bit_index(bit) for bit in lane.bits("scan_out")], pins["scan_out"]))[hop[2]]
                parity, last = hop[3] ^ lane_parity, f"{name} chain {hop[2]}"

    if len(visited) != flop_count:
        raise CheckError(f"{module.name}: {flop_count - len(visited)} of {flop_count} scan flops are on no chain")
    return chains


# ----------------------------------------------------------------------------
# Simulation files
# ----------------------------------------------------------------------------

def cell_library(masters, path):
    """Writes the kit models of the used cells in every threshold flavour."""
    bodies = {}
    primitives = {}
    for file_name in CELL_FILES:
        source = CELL_DIR / file_name
        if not source.is_file():
            raise CheckError(f"cell models {source} not found")
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            bodies.setdefault(match.group(1), match.group(0))
    missing = []
    with open(path, "w") as library:
        library.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            library.write(body + "\n")
        for master in sorted(masters):
            match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                continue
            if match.group(1) not in bodies:
                missing.append(master)
                continue
            body = bodies[match.group(1)]
            library.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{match.group(2)}", 1) + "\n")
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:5])}")


def chain_table(chains, checked, path):
    with open(path, "w") as table:
        table.write(f"localparam CHAINS  = {len(chains)};\n")
        table.write(f"localparam LONGEST = {max(length for length, _, _ in chains.values())};\n")
        table.write(f"localparam CHECKED = {checked};\n\n")
        table.write("integer length   [0:CHAINS-1];\n")
        table.write("reg     inverted [0:CHAINS-1];\n\n")
        table.write("initial begin\n")
        for index in sorted(chains):
            length, parity, _ = chains[index]
            table.write(f"  length[{index}] = {length};\n")
            table.write(f"  inverted[{index}] = 1'b{parity};\n")
        table.write("end\n")


def dut_instance(module, path):
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if port in ("scan_in", "scan_out", "scan_en", "test_mode", "core_clk", "host_clk"):
            connections.append(f".{port}({port})")
        elif port.endswith("rst_n"):
            connections.append(f".{port}(rst_n)")
        elif direction == "input":
            connections.append(f".{port}({{{width}{{1'b0}}}})")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as instance:
        instance.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def run(command, log, limit):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} stopped after the {limit} s limit (see {log})")
    return result.returncode


# ----------------------------------------------------------------------------
# Faults for the self-test
# ----------------------------------------------------------------------------

def inject(path, module, chains, fault, target):
    """Copies the netlist with one flop of chain 3 disturbed."""
    flops = chains[3][2]
    master, name, pins, start, end = module.cells[flops[len(flops) // 2]]
    text = path.read_text()
    statement = text[start:end]
    pin = "SE" if fault == "se-low" else "SI"
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise CheckError(f"cannot tie {pin} of {name} low")
    target.write_text(text[:start] + changed + text[end:])
    print(f"fault: {pin} of {name} (chain 3, flop {len(flops) // 2 + 1} of {len(flops)}) tied low")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [BENCH, *MACROS, Path(arguments.lane)] + ([Path(arguments.top)] if arguments.top else []):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    if not MACROS:
        raise CheckError("no SRAM models in rtl/macros")

    begun = started = time.time()
    lane_path = Path(arguments.lane)
    lane_modules = Reader(lane_path).modules()
    if "spl_lane" not in lane_modules:
        raise CheckError(f"{lane_path} holds no module spl_lane")
    lane = lane_modules["spl_lane"]
    lane_chains = trace(lane, None, None)

    if arguments.fault:
        faulty = out / "spl_lane_fault.v"
        inject(lane_path, lane, lane_chains, arguments.fault, faulty)
        lane_path = faulty
        lane_modules = Reader(lane_path).modules()
        lane = lane_modules["spl_lane"]
        lane_chains = trace(lane, None, None)

    design, chains, netlists = lane, lane_chains, [lane_path]
    if arguments.top:
        top_modules = Reader(Path(arguments.top)).modules()
        if "spl_top" not in top_modules:
            raise CheckError(f"{arguments.top} holds no module spl_top")
        design = top_modules["spl_top"]
        chains = trace(design, lane, lane_chains)
        netlists.append(Path(arguments.top))
    print(f"trace: {design.name}, {len(chains)} chains in {time.time() - started:.1f} s")
    for index in sorted(chains):
        length, parity, flops = chains[index]
        where = f"{len(flops)} own flops" if flops or not arguments.top else "through a lane"
        print(f"  chain {index:2d}  length {length:5d}  inverted {parity}  {where}")

    masters = {master for module in (lane, design) for master, _, _, _, _ in module.cells}
    cell_library(masters, out / "cells.v")
    chain_table(chains, arguments.checked, out / "scan_chains.vh")
    dut_instance(design, out / "scan_dut.vh")

    # compile
    started = time.time()
    command = ["iverilog", "-g2005", "-o", str(out / "scan.vvp"), "-s", "spl_scan_tb", "-I", str(out),
               str(BENCH), str(out / "cells.v"), *map(str, MACROS), *map(str, netlists)]
    code = run(command, out / "compile.log", arguments.timeout)
    unknown = [line for line in (out / "compile.log").read_text().splitlines()
               if line.strip() and not any(known.search(line) for known in KNOWN_COMPILE_LINES)]
    if code != 0 or unknown:
        print("\n".join(unknown[:20]))
        raise CheckError(f"compile failed (exit {code}, see {out / 'compile.log'})")
    compiled = time.time() - started

    # simulate
    started = time.time()
    code = run(["vvp", "-n", str(out / "scan.vvp")], out / "sim.log", arguments.timeout)
    simulated = time.time() - started
    results = {}
    verdict = None
    for line in (out / "sim.log").read_text().splitlines():
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) inverted (\d) compared (\d+) errors (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            continue
        if line.startswith("SCAN MISMATCH"):
            print(line)
            continue
        if line in ("SCAN PASS",) or line.startswith("SCAN FAIL"):
            verdict = line
            continue
        if re.search(r": \$finish called at \d+", line):
            continue
        raise CheckError(f"unexpected simulator line: {line}")
    if code != 0:
        raise CheckError(f"simulation stopped with exit {code} (see {out / 'sim.log'})")
    if verdict is None:
        raise CheckError("simulation gave no verdict")
    if sorted(results) != sorted(chains):
        raise CheckError(f"simulation reported {len(results)} of {len(chains)} chains")
    bad = [index for index, (length, parity, compared, errors) in results.items()
           if errors or compared != arguments.checked or length != chains[index][0]]
    print(f"simulation: compile {compiled:.0f} s, shift of {max(r[0] for r in results.values()) + arguments.checked}"
          f" cycles {simulated:.0f} s")
    if bad or verdict != "SCAN PASS":
        raise CheckError(f"wrong scan_out on chains {' '.join(map(str, bad))}")
    lengths = sorted({result[0] for result in results.values()})
    print(f"{design.name}: {len(results)} chains, lengths {lengths[0]} to {lengths[-1]},"
          f" {arguments.checked} bits each returned, run time {time.time() - begun:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--lane", required=True, help="spl_lane netlist")
    parser.add_argument("--top", help="spl_top netlist, simulated with the lane netlist for its lanes")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--checked", type=int, default=200, help="bits compared at each scan output")
    parser.add_argument("--timeout", type=int, default=1200, help="limit in seconds for compile and run each")
    parser.add_argument("--fault", choices=["se-low", "si-low"],
                        help="tie SE or SI of one flop of chain 3 low; the check must then fail")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
