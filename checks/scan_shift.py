#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CHAIN_COUNTS = {"mbc_caller": 4, "mbc_top": 36}
MARGIN_CYCLES = 96
FLIP_ODDS = 8


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# netlist reading

TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#])|(.)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?<!\S)//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(2):
            raise NetlistError(f"unexpected {match.group(2)!r} in the netlist")
        if match.group(1):
            tokens.append(match.group(1))
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'a token'} but found {token}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek() in (",", "}"):
                    bits.append(f"unconnected {self.position}")
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if token.startswith("\\"):
            return [token[1:]]
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take().lstrip("\\"))
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take().lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports.append((keyword, name))
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            else:
                if self.peek() == "#":
                    raise NetlistError(f"parameters on an instance of {keyword}")
                name = self.take().lstrip("\\")
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take().lstrip("\\")
                    self.take("(")
                    connections[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, name, connections))


def read_modules(path):
    parser = Parser(tokenize(Path(path).read_text()))
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


# chain tracing

def pin_bits(module, connections, pin, width):
    bits = connections.get(pin, [])
    if len(bits) != width:
        raise NetlistError(f"{module.name}: pin {pin} has {len(bits)} bits, {width} expected")
    return list(reversed(bits))


# Each chain is followed from its scan_in through scan flops, buffers, inverters and the chains of linked
# blocks to its scan_out, and gives its length and whether it inverts.
def trace(module, chain_count, blocks):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        parent[find(left)] = find(right)

    sinks = defaultdict(list)
    scan_flops = 0
    for master, name, connections in module.instances:
        pins = {pin: [find(bit) for bit in bits] for pin, bits in connections.items()}
        if master.startswith("SDFH"):
            scan_flops += 1
            sinks[pins["SI"][0]].append(("flop", name, pins["QN"][0]))
        elif re.match(r"(BUF|HB|INV)", master) and "Y" not in pins:
            # the clock tree's dummy loads drive nothing
            continue
        elif re.match(r"(BUF|HB)", master):
            sinks[pins["A"][0]].append(("buffer", name, pins["Y"][0]))
        elif master.startswith("INV"):
            sinks[pins["A"][0]].append(("inverter", name, pins["Y"][0]))
        elif master in blocks:
            inputs = pin_bits(module, pins, "scan_in", len(blocks[master]))
            outputs = pin_bits(module, pins, "scan_out", len(blocks[master]))
            for chain, (net, out_net) in enumerate(zip(inputs, outputs)):
                sinks[net].append(("block", f"{name} chain {chain}", (out_net, blocks[master][chain])))
        elif master.startswith(("SDF", "DFF", "DHL", "DLL")) and not re.search(r"_sync/sync_(stage\d+|out)", name):
            # Yosys names a synchronizer's second stage after its output, sync_out
            raise NetlistError(f"{name} ({master}) is a flop that no chain can pass through")

    ends = {find(f"scan_out[{bit}]"): bit for bit in range(chain_count)}
    chains = []
    flops_on_chains = set()
    blocks_on_chains = set()
    for bit in range(chain_count):
        net = find(f"scan_in[{bit}]")
        length = 0
        inversions = 0
        while True:
            hops = []
            queue = [(net, 0)]
            seen = set()
            while queue:
                current, parity = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in ends:
                    hops.append(("end", ends[current], None, parity))
                for kind, name, target in sinks[current]:
                    if kind in ("buffer", "inverter"):
                        queue.append((target, parity ^ (kind == "inverter")))
                    else:
                        hops.append((kind, name, target, parity))
            if len(hops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in hops) or "nothing"
                raise NetlistError(f"chain {bit} after {length} flops at net {net} reaches {found}")

            kind, name, target, parity = hops[0]
            inversions += parity
            if kind == "end":
                if name != bit:
                    raise NetlistError(f"chain {bit} ends on scan_out[{name}]")
                break
            visited = flops_on_chains if kind == "flop" else blocks_on_chains
            if name in visited:
                raise NetlistError(f"chain {bit} passes {name} a second time")
            visited.add(name)
            if kind == "flop":
                length += 1
                inversions += 1
                net = target
            else:
                net, (block_length, block_inversions) = target
                length += block_length
                inversions += block_inversions
        chains.append((length, inversions % 2))

    if len(flops_on_chains) != scan_flops:
        missing = scan_flops - len(flops_on_chains)
        raise NetlistError(f"{module.name}: {missing} of {scan_flops} scan flops are on no chain")
    return chains


# simulation

def write_netlist(database, netlist):
    script = f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1"], input=script, text=True,
                            capture_output=True)
    if result.returncode != 0 or not Path(netlist).is_file():
        print(result.stdout + result.stderr, file=sys.stderr)
        fail(f"openroad could not write a netlist from {database}")


def simulation_netlist(source, target):
    text = Path(source).read_text()
    text = re.sub(r"^(\s*)SDFHx[1-4]_ASAP7_75t_(?:L|R|SL)(?=\s)", r"\1scan_shift_flop", text, flags=re.M)
    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1\2R", text, flags=re.M)
    Path(target).write_text(text)


def write_instance(module, path, clocks):
    lines = [f"{module.name} dut ("]
    connections = []
    for direction, name in module.ports:
        if name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif name in clocks:
            value = "clk"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAIN_COUNTS))
    parser.add_argument("source", help="stitched netlist (.v) or database (.odb) of the level")
    parser.add_argument("--caller", help="stitched netlist or database of mbc_caller, for mbc_top")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work) / arguments.level
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    cell_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for model in CELL_MODELS:
        if not (cell_dir / model).is_file():
            fail(f"cell model {cell_dir / model} is missing")

    sources = {arguments.level: arguments.source}
    if arguments.level == "mbc_top":
        if not arguments.caller:
            fail("mbc_top needs the caller's netlist (--caller)")
        sources["mbc_caller"] = arguments.caller

    netlists = {}
    for level, source in sources.items():
        if not Path(source).is_file():
            fail(f"{source} is missing")
        if source.endswith(".odb"):
            netlists[level] = work / f"{level}.v"
            write_netlist(source, netlists[level])
        else:
            netlists[level] = Path(source)

    # expected length and polarity of every chain, from the netlists
    blocks = {}
    try:
        if "mbc_caller" in netlists and arguments.level == "mbc_top":
            caller = read_modules(netlists["mbc_caller"])["mbc_caller"]
            blocks["mbc_caller"] = trace(caller, CHAIN_COUNTS["mbc_caller"], {})
        module = read_modules(netlists[arguments.level])[arguments.level]
        expected = trace(module, CHAIN_COUNTS[arguments.level], blocks)
    except (NetlistError, KeyError) as error:
        fail(f"netlist: {error}")

    # Random runs of ones and zeros, long enough to pass the longest chain. A bit changes once in eight cycles
    # on average, which keeps the logic behind the flops quiet and the simulation more than twice as fast.
    chain_count = len(expected)
    cycles = max(length for length, _ in expected) + MARGIN_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in range(chain_count)]]
    for _ in range(cycles - 1):
        pattern.append([bit ^ (generator.randrange(FLIP_ODDS) == 0) for bit in pattern[-1]])
    (work / "pattern.txt").write_text(
        "".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in pattern))

    simulated = []
    for level, netlist in netlists.items():
        simulated.append(work / f"{level}.sim.v")
        simulation_netlist(netlist, simulated[-1])
    write_instance(module, work / "scan_shift_dut.svh", ("clk", "cfg_clk"))

    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"),
                       "-I", str(work), f"-DSCAN_CHAINS={chain_count}", f"-DSCAN_CYCLES={cycles}",
                       str(ROOT / "checks" / "scan_shift_tb.sv"), str(ROOT / "checks" / "scan_shift_flop.sv"),
                       *map(str, simulated),
                       *sorted(str(path) for path in (ROOT / "rtl" / "models").glob("*.sv")),
                       *(str(cell_dir / model) for model in CELL_MODELS)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print("\n".join(line for line in result.stderr.splitlines() if "sorry:" not in line), file=sys.stderr)
        fail("the netlist does not compile")
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+pattern={work / 'pattern.txt'}",
                             f"+samples={work / 'samples.txt'}"], capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "scan_shift_tb done" not in result.stdout:
        fail(f"the simulation did not finish (log in {work / 'run.log'})")
    samples = [line.strip() for line in (work / "samples.txt").read_text().split()]
    if len(samples) != cycles or any(len(line) != chain_count for line in samples):
        fail("the simulation wrote fewer samples than cycles")

    # each chain is unknown until the pattern arrives, then shows it or its complement
    failures = 0
    for chain, (length, parity) in enumerate(expected):
        column = [samples[cycle][chain_count - 1 - chain] for cycle in range(cycles)]
        arrival = next((cycle for cycle, bit in enumerate(column) if bit in "01"), None)
        status = "ok"
        if arrival is None:
            status = "never leaves X"
        elif arrival != length:
            status = f"pattern arrives after {arrival} cycles"
        else:
            seen = [int(bit) if bit in "01" else None for bit in column[length:]]
            wanted = [pattern[cycle][chain] ^ parity for cycle in range(cycles - length)]
            if seen != wanted:
                status = "pattern corrupted or of the wrong polarity"
        failures += status != "ok"
        print(f"chain {chain} length {length} {'inverting' if parity else 'direct'} {status}")

    if failures:
        fail(f"{failures} of {chain_count} chains")
    print(f"scan_shift: PASS, {chain_count} chains, {sum(length for length, _ in expected)} flops")


if __name__ == "__main__":
    main()
