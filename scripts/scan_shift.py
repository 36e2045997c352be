#!/usr/bin/env python3
# Scan shift test generator and checker

import argparse
import re
import sys
from pathlib import Path

# Eight core_clk chains, then the cfg_clk chain
CHAINS = 9

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
GATE = re.compile(r"^(N?AND|N?OR)\d+x\d+_ASAP7_75t_\w+$")
INVERTING_GATE = re.compile(r"^N(AND|OR)")
SCAN_CONTROLS = ("scan_en", "scan_mode")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#~])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, declared ranges and cell instances with their pin bits."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self._read(Path(path).read_text())

    def _read(self, text):
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value + " "
            tokens.append((kind, value))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            self._statement()
        del self.tokens

    # Read tokens
    def _peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def _take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def _skip_to(self, symbol):
        while self._take() != symbol:
            pass

    # Parse module statements
    def _statement(self):
        word = self._peek()
        if word == "module":
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module; the check needs a flat netlist")
            self._take()
            self.module = self._take()
            self._skip_to(";")
        elif word == "endmodule":
            self._take()
        elif word in ("input", "output", "inout", "wire"):
            self._declaration()
        elif word == "assign":
            self._assign()
        else:
            self._instance()

    def _declaration(self):
        kind = self._take()
        bounds = None
        if self._peek() == "[":
            self._take("[")
            msb = int(self._take())
            self._take(":")
            lsb = int(self._take())
            self._take("]")
            bounds = (msb, lsb)
        while True:
            name = self._take()
            if bounds is not None:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            if self._take() == ";":
                break

    def _assign(self):
        self._take("assign")
        while True:
            left = self._expression()
            self._take("=")
            right = self._expression()
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
            if self._take() == ";":
                break

    def _instance(self):
        cell = self._take()
        if self._peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell}")
        name = self._take()
        pins = {}
        self._take("(")
        while self._peek() != ")":
            self._take(".")
            pin = self._take()
            self._take("(")
            pins[pin] = self._expression() if self._peek() != ")" else []
            self._take(")")
            if self._peek() == ",":
                self._take()
        self._take(")")
        self._take(";")
        self.instances[name] = (cell, pins)

    def _expression(self):
        word = self._peek()
        if word == "{":
            self._take()
            bits = []
            while True:
                bits += self._expression()
                if self._take() == "}":
                    return bits
        if word[0].isdigit():
            return self._constant(self._take())
        name = self._take()
        if self._peek() == "[":
            self._take("[")
            first = int(self._take())
            if self._peek() == ":":
                self._take()
                second = int(self._take())
                self._take("]")
                return [f"{name}[{i}]" for i in _span(first, second)]
            self._take("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            return [f"{name}[{i}]" for i in _span(*self.ranges[name])]
        return [name]

    @staticmethod
    def _constant(text):
        if "'" not in text:
            return [f"const{bit}" for bit in format(int(text), "032b")]
        width, value = text.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        digits = digits.replace("_", "")
        if base != "b":
            if any(c in "xXzZ?" for c in digits):
                raise NetlistError(f"unsupported constant {text}")
            digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
        digits = digits.rjust(int(width), "0")[-int(width):]
        return [f"const{bit.lower()}" for bit in digits]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def _span(first, second):
    step = -1 if first >= second else 1
    return list(range(first, second + step, step))


def read_models(paths):
    """Module names and pin directions of the cell and macro models."""
    models = {}
    header = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(#;]", re.MULTILINE)
    port = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            directions = {}
            for kind, names in port.findall(body):
                for pin in re.split(r"\s*,\s*", names):
                    directions[pin] = kind
            models[name] = directions
    return models


def check_models(netlist, models):
    """Cell types without a model: stubs for those with no pins connected, errors for the rest."""
    stubs = set()
    missing = set()
    for cell, pins in netlist.instances.values():
        if cell in models:
            continue
        if all(not bits for bits in pins.values()):
            stubs.add(cell)
        else:
            missing.add(cell)
    return sorted(stubs), sorted(missing)


def write_stubs(path, stubs):
    lines = ["// Empty models of cells with no logic, generated by scripts/scan_shift.py", ""]
    for cell in stubs:
        lines += [f"module {cell};", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def connectivity(netlist, models):
    """Driver of each net bit, and the loads of each net bit."""
    drivers = {}
    loads = {}
    for port, kind in netlist.ports.items():
        bits = [f"{port}[{i}]" for i in _span(*netlist.ranges[port])] if port in netlist.ranges else [port]
        for bit in bits:
            if kind == "input":
                drivers[netlist.resolve(bit)] = ("port", bit)
            else:
                loads.setdefault(netlist.resolve(bit), []).append(("port", bit))
    for name, (cell, pins) in netlist.instances.items():
        directions = models.get(cell, {})
        for pin, bits in pins.items():
            for bit in bits:
                net = netlist.resolve(bit)
                if directions.get(pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def control_nets(netlist, loads):
    """Nets of scan_en and scan_mode and of the buffers that they drive."""
    nets = set()
    stack = [netlist.resolve(port) for port in SCAN_CONTROLS]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads.get(net, []):
            if name != "port" and BUFFER.match(netlist.instances[name][0]) and pin == "A":
                output = single_net(netlist, name, "Y")
                if output is not None:
                    stack.append(output)
    return nets


def gate_input(netlist, name, controls):
    """The one input of a gate that scan controls do not drive, or None."""
    inputs = [pin for pin in netlist.instances[name][1] if pin != "Y"]
    free = [pin for pin in inputs if single_net(netlist, name, pin) not in controls]
    return free[0] if len(free) == 1 else None


def single_net(netlist, name, pin):
    bits = netlist.instances[name][1].get(pin, [])
    return netlist.resolve(bits[0]) if len(bits) == 1 else None


def trace_back(netlist, drivers, controls, chain):
    """Walk from scan_out back to scan_in: flops and inversions, or where the walk stopped."""
    flops = []
    inversions = 0
    net = netlist.resolve(f"scan_out[{chain}]")
    seen = set()
    while True:
        if net in seen:
            return flops, inversions, f"loop at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            where = f"SI of {flops[-1].strip()}" if flops else f"scan_out[{chain}]"
            return flops, inversions, f"{where} is undriven (net {net.strip()})"
        name, pin = driver
        if name == "port":
            if pin == f"scan_in[{chain}]":
                return flops, inversions, None
            return flops, inversions, f"reaches port {pin} instead of scan_in[{chain}]"
        cell = netlist.instances[name][0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = single_net(netlist, name, "SI")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = single_net(netlist, name, "A")
        elif GATE.match(cell) and gate_input(netlist, name, controls) is not None:
            inversions += 1 if INVERTING_GATE.match(cell) else 0
            net = single_net(netlist, name, gate_input(netlist, name, controls))
        else:
            return flops, inversions, f"reaches {cell} {name.strip()} pin {pin}"
        if net is None:
            return flops, inversions, f"an input of {name.strip()} is open"


def trace_forward(netlist, loads, controls, chain, limit):
    """Walk from scan_in forward through SI pins, buffers and inverters, for a broken chain."""
    flops = []
    inversions = 0
    frontier = [(netlist.resolve(f"scan_in[{chain}]"), 0)]
    while frontier and len(flops) <= limit:
        successors = []
        stack = list(frontier)
        while stack:
            net, parity = stack.pop()
            for name, pin in loads.get(net, []):
                if name == "port":
                    continue
                cell = netlist.instances[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    successors.append((name, parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = single_net(netlist, name, "Y")
                    if output is not None:
                        stack.append((output, parity + (1 if INVERTER.match(cell) else 0)))
                elif GATE.match(cell) and gate_input(netlist, name, controls) == pin:
                    output = single_net(netlist, name, "Y")
                    if output is not None:
                        stack.append((output, parity + (1 if INVERTING_GATE.match(cell) else 0)))
        if len(successors) != 1:
            break
        name, parity = successors[0]
        flops.append(name)
        inversions += parity + 1
        frontier = [(single_net(netlist, name, "QN"), 0)]
    return flops, inversions


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"scan shift: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    print(f"scan shift: {len(netlist.instances)} instances in module {netlist.module}", flush=True)

    # Check a model for every cell
    models = read_models(arguments.models)
    stubs, missing = check_models(netlist, models)
    if missing:
        for cell in missing:
            print(f"olney_pwg_{arguments.name}_models no model for cell {cell}")
        return 1
    write_stubs(out / "stubs.v", stubs)

    # Trace each chain
    drivers, loads = connectivity(netlist, models)
    controls = control_nets(netlist, loads)
    rows = []
    for chain in range(CHAINS):
        flops, inversions, stop = trace_back(netlist, drivers, controls, chain)
        if stop is None:
            length = len(flops)
            status = "whole"
            print(f"scan shift: chain {chain}, {length} flops, {inversions} inversions, "
                  f"{flops[-1].strip() if flops else '-'} to {flops[0].strip() if flops else '-'}", flush=True)
        else:
            head, head_inversions = trace_forward(netlist, loads, controls, chain, len(netlist.instances))
            length = len(head) + len(flops)
            inversions += head_inversions
            status = "broken"
            print(f"olney_pwg_{arguments.name}_chain{chain} broken, {stop}, "
                  f"with {len(head)} flops traced from scan_in and {len(flops)} to scan_out", flush=True)
        rows.append((chain, length, inversions % 2, status))

    # Write lengths, polarities and sources
    (out / "chains.tsv").write_text("".join(f"{c}\t{n}\t{p}\t{s}\n" for c, n, p, s in rows))
    plusargs = [f"+length{c}={n} +invert{c}={p}" for c, n, p, _ in rows]
    (out / "plusargs").write_text(" ".join(plusargs) + "\n")
    sources = list(arguments.models) + [str(out / "stubs.v"), arguments.netlist, arguments.bench]
    (out / "sources.f").write_text("// Scan shift sources, generated by scripts/scan_shift.py\n" + "\n".join(sources) + "\n")
    print(f"scan shift: wrote {out / 'sources.f'} and {out / 'plusargs'}", flush=True)
    return 0


def judge(arguments):
    rows = [line.split("\t") for line in Path(arguments.chains).read_text().splitlines()]
    log = Path(arguments.log).read_text() if Path(arguments.log).exists() else ""
    failed = 0
    for chain, length, _, status in rows:
        found = re.search(rf"^scan_shift_tb: chain {chain}, (\d+) flops, .*?(\d+) bits checked, (\d+) lost$", log, re.MULTILINE)
        if status.strip() != "whole":
            print(f"olney_pwg_{arguments.name}_chain{chain} broken in the netlist")
            failed += 1
        if found is None:
            print(f"olney_pwg_{arguments.name}_chain{chain} no result in {arguments.log}")
            failed += 1
        elif int(length) == 0 or int(found.group(2)) == 0:
            print(f"olney_pwg_{arguments.name}_chain{chain} no flop traced, so no bit checked")
            failed += 1
        elif int(found.group(3)) != 0:
            print(f"olney_pwg_{arguments.name}_chain{chain} {found.group(3)} of {found.group(2)} bits lost")
            failed += 1
        else:
            print(f"scan shift: chain {chain}, {length} flops, {found.group(2)} bits arrived after exactly {length} shifts")
    if not re.search(r"^SCAN SHIFT PASS$", log, re.MULTILINE):
        print(f"olney_pwg_{arguments.name} no pass line in {arguments.log}")
        failed += 1
    print(f"scan shift: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift test of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--name", default="scan_shift")
    step = commands.add_parser("judge")
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--name", default="scan_shift")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (NetlistError, OSError) as error:
        print(f"olney_pwg_{arguments.name} cannot run, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
