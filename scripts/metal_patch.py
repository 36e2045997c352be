#!/usr/bin/env python3
"""Gate-level patch of the metal ECO, built from spare cells"""

import argparse
import gzip
import itertools
import json
import math
import re
import sys
from pathlib import Path

NAME = "metal patch"

# Spare kinds and their pins, inputs first
SPARE_PINS = {
    "INVx1": (["A"], "Y"),
    "BUFx2": (["A"], "Y"),
    "NAND2x1": (["A", "B"], "Y"),
    "NOR2x1": (["A", "B"], "Y"),
    "AND2x2": (["A", "B"], "Y"),
    "OR2x2": (["A", "B"], "Y"),
    "AO22x1": (["A1", "A2", "B1", "B2"], "Y"),
    "AOI21x1": (["A1", "A2", "B"], "Y"),
    "OAI21x1": (["A1", "A2", "B"], "Y"),
    "DFFHQNx1": (["D"], "QN"),
}

# The spares that can stand for each gate of the patch: the cell, the pins
# that take each of the gate's inputs (a spare's other pins stay on its tie
# to 0), and a cost in um of distance that makes a gate take its own kind
# unless that stands much further away. With the 0 on the unused pins:
# AOI21(a, b, 0) = NAND2, OAI21(a, a, b) = NAND2, AOI21(a, a, b) = NOR2,
# AO22(a, b, 0, 0) = AND2, AO22(a, a, b, b) = OR2, and any inverting gate
# with all its inputs on one net is an inverter.
SUBSTITUTES = {
    "INVx1": [("INVx1", [["A"]], 0.0), ("NAND2x1", [["A", "B"]], 6.0), ("NOR2x1", [["A", "B"]], 6.0),
              ("AOI21x1", [["B"]], 8.0), ("OAI21x1", [["A1", "A2", "B"]], 8.0)],
    "NAND2x1": [("NAND2x1", [["A"], ["B"]], 0.0), ("AOI21x1", [["A1"], ["A2"]], 6.0),
                ("OAI21x1", [["A1", "A2"], ["B"]], 6.0)],
    "NOR2x1": [("NOR2x1", [["A"], ["B"]], 0.0), ("AOI21x1", [["A1", "A2"], ["B"]], 6.0)],
    "AND2x2": [("AND2x2", [["A"], ["B"]], 0.0), ("AO22x1", [["A1"], ["A2"]], 15.0)],
    "OR2x2": [("OR2x2", [["A"], ["B"]], 0.0), ("AO22x1", [["A1", "A2"], ["B1", "B2"]], 15.0)],
    "AO22x1": [("AO22x1", [["A1"], ["A2"], ["B1"], ["B2"]], 0.0)],
    "BUFx2": [("BUFx2", [["A"]], 0.0)],
    "DFFHQNx1": [("DFFHQNx1", [["D"]], 0.0)],
}

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}

# Spares that serve as repeaters (inputs tied together), in order of
# preference; all have an x2 output stage
REPEATER_KINDS = ("BUFx2", "OR2x2", "AND2x2")
STRONG_KINDS = set(REPEATER_KINDS)

# Longest reach, in um between cell origins, that a driver may span to a
# sink. Run 23's sign-off and the stage's own extraction put x1 spares at
# 3 to 5 ps and x2 cells at about 2 ps of slew per routed um at SS, with
# routes 1.0 to 1.3 times the distance: these reaches aim at 110 ps, under
# the 150 ps limit. An existing net gets only short branches, since its
# driver's margin is not the patch's to spend: 15 um for each unit of the
# driver's drive strength, at most the x2 reach. A chain's cost grows with
# the square of each hop, so that it prefers even hops.
REACH_WEAK = 18.0
REACH_STRONG = 48.0
REACH_TAP = 15.0
REPEATER_COST = 10.0
# An OR2 or AND2 as a repeater takes about 80 ps at SS, a BUFx2 about 60:
# a chain takes them only where no buffer stands within 25 um more
GATE_REPEATER_COST = 25.0
REGION_REACH = 60.0
# Largest number of a select tree's branches, below one buffer, that move
# one by one to a gated select (see flip in build)
MOVED_PINS = 8


class PatchError(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Return instances (master, pins), net drivers and net loads."""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            net = net.lstrip("\\")
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def read_positions(path):
    """Return the placed location of every component of a DEF, in um."""
    units = 1000
    positions = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    name = name.replace("\\", "")
                    positions[name] = (master, int(x) / units, int(y) / units)
    if not positions:
        raise PatchError(f"{path}: no placed components")
    return positions


def read_functions(liberty_files):
    """Return the output pin and function of every cell in the views."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pin = None
            for token in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)|\bfunction\s*:\s*\"([^\"]+)\"", body):
                if token.group(1):
                    pin = token.group(1)
                elif pin:
                    functions[match.group(1)] = (pin, token.group(2))
    return functions


def evaluator(function):
    """Turn a Liberty function into a Python expression over pin names."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(expression.strip(), "<liberty>", "eval")


class Netlist:
    def __init__(self, instances, drivers, loads, functions):
        self.instances = instances
        self.drivers = drivers
        self.loads = loads
        self.functions = functions
        self.compiled = {}

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        master = self.master(name)
        if master.startswith(("BUF", "HB")):
            return "buffer"
        if master.startswith(("INV", "CKINV")):
            return "inverter"
        return "logic"

    def root(self, net):
        """Follow a net back through buffers and inverters: root net, parity, chain."""
        parity = 0
        chain = [net]
        while net in self.drivers:
            name, pin = self.drivers[net]
            kind = self.kind(name)
            if kind == "logic":
                break
            if kind == "inverter":
                parity ^= 1
            net = self.instances[name][1]["A"].lstrip("\\")
            chain.append(net)
        return net, parity, chain

    def value(self, net, assignment, depth=0):
        """Evaluate a net from the values of the nets in the assignment."""
        if net in assignment:
            return assignment[net]
        if depth > 60 or net not in self.drivers:
            raise PatchError(f"net {net} is not determined by the assigned nets")
        name, pin = self.drivers[net]
        master, pins = self.instances[name]
        if master not in self.functions:
            raise PatchError(f"no function for {master} ({name})")
        if master not in self.compiled:
            self.compiled[master] = evaluator(self.functions[master][1])
        inputs = {p: self.value(n.lstrip("\\"), assignment, depth + 1) for p, n in pins.items() if p not in OUTPUT_PINS}
        return bool(eval(self.compiled[master], {}, inputs))


def find_register(netlist, pattern):
    matches = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if len(matches) != 1:
        raise PatchError(f"{len(matches)} registers match {pattern}, expected one")
    return matches[0]


def register_output(netlist, pattern):
    """Return the QN net of a register: it carries the register's complement."""
    name = find_register(netlist, pattern)
    pins = netlist.instances[name][1]
    if "QN" not in pins:
        raise PatchError(f"{name} has no QN output")
    return pins["QN"].lstrip("\\")


class Signatures:
    """Truth tables of the nets that depend on the register port's address,
    request and write registers alone, over all values of those 18 bits."""

    def __init__(self, netlist, sources):
        self.variables = len(sources)
        self.size = 1 << self.variables
        self.mask = (1 << self.size) - 1
        self.columns = [self.column(index) for index in range(self.variables)]
        self.tables = {}
        for index, net in enumerate(sources):
            self.tables[net] = self.mask ^ self.columns[index]
        compiled = {}
        frontier = list(self.tables)
        while frontier:
            net = frontier.pop()
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.instances[name]
                if master not in netlist.functions:
                    continue
                output_pin = netlist.functions[master][0]
                if output_pin not in pins:
                    continue
                output = pins[output_pin].lstrip("\\")
                if not output or output in self.tables:
                    continue
                inputs = {p: n.lstrip("\\") for p, n in pins.items() if p not in OUTPUT_PINS}
                if not all(n in self.tables for n in inputs.values()):
                    continue
                if master not in compiled:
                    expression = netlist.functions[master][1].replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
                    compiled[master] = compile(expression.strip(), "<liberty>", "eval")
                values = {p: self.tables[n] for p, n in inputs.items()}
                self.tables[output] = eval(compiled[master], {}, values) & self.mask
                frontier.append(output)

    def column(self, index):
        """Table of variable index: bit k of the integer is its value for input k."""
        half = 1 << index
        period = "1" * half + "0" * half
        return int(period * (self.size // (2 * half)), 2)

    def literals(self, table):
        """Return the literals of a table that is a product of them, or None."""
        if table == 0:
            return None
        found = {}
        for index, column in enumerate(self.columns):
            if table & column == 0:
                found[index] = False
            elif table & (self.mask ^ column) == 0:
                found[index] = True
        if bin(table).count("1") != 1 << (self.variables - len(found)):
            return None
        return found

    def products(self, netlist):
        """Every net, in either polarity, that is a product of literals: the
        single literals are the sources' buffered copies."""
        found = []
        for net, table in self.tables.items():
            for true, value in ((True, table), (False, self.mask ^ table)):
                literals = self.literals(value)
                if literals:
                    found.append((net, true, literals, len(netlist.loads.get(net, []))))
        return found


class Builder:
    """Maps AND, OR and mux terms onto the spare kinds, tracking polarity."""

    def __init__(self):
        self.gates = []
        self.signals = {}
        self.count = 0

    def new_net(self, label):
        self.count += 1
        return f"metal_eco_{label}_{self.count}"

    def gate(self, kind, inputs, label, region):
        output = self.new_net(label)
        self.gates.append({"kind": kind, "inputs": list(inputs), "output": output, "label": label, "region": region})
        return output

    def signal(self, name, net, true):
        """Record that net carries the signal (true) or its complement (false)."""
        self.signals.setdefault(name, {})[true] = net

    def net(self, name, true, region):
        forms = self.signals[name]
        if true in forms:
            return forms[true]
        inverted = self.gate("INVx1", [forms[not true]], f"{name}_{'p' if true else 'n'}", region)
        forms[true] = inverted
        return inverted

    def cover(self, name, wanted, products, variables, region, distance):
        """AND of literals over the variables, reusing nets that already form
        products of some of them, and the variables' own nets for the rest.
        Of equal products (buffered copies), the one whose driver stands
        nearest to the patch's load is taken."""
        uncovered = set(wanted)
        chosen = []
        while uncovered:
            best = None
            for net, true, literals, loads in products:
                if any(wanted.get(index) != value for index, value in literals.items()):
                    continue
                gain = len(uncovered & set(literals))
                if gain < 2:
                    continue
                key = (gain, -distance(net))
                if best is None or key > best[0]:
                    best = (key, net, true, literals)
            if best is None:
                break
            key, net, true, literals = best
            signal = f"product_{net}"
            self.signal(signal, net, true)
            chosen.append((signal, True))
            uncovered -= set(literals)
        for index in sorted(uncovered):
            copies = [(distance(net), net, true, literals) for net, true, literals, loads in products
                      if len(literals) == 1 and index in literals]
            if not copies:
                chosen.append((variables[index], wanted[index]))
                continue
            near, net, true, literals = min(copies, key=lambda copy: (copy[0], copy[1]))
            signal = f"copy_{net}"
            self.signal(signal, net, true if literals[index] else not true)
            chosen.append((signal, wanted[index]))
        if len(chosen) == 1:
            signal, value = chosen[0]
            self.signal(name, self.net(signal, value, region), True)
            return name
        return self.conjunction(name, chosen, region)

    def conjunction(self, name, literals, region):
        """AND of (signal, wanted) literals, alternating NAND2 and NOR2 levels."""
        terms = []
        for signal, wanted in literals:
            forms = self.signals[signal]
            if wanted in forms:
                terms.append((forms[wanted], True))
            else:
                terms.append((forms[not wanted], False))
        while len(terms) > 1:
            positive = [net for net, true in terms if true]
            negative = [net for net, true in terms if not true]
            if len(positive) % 2 and len(negative) % 2:
                single = positive.pop()
                negative.append(self.gate("INVx1", [single], f"{name}_level", region))
            next_terms = []
            for first, second in zip(positive[0::2], positive[1::2]):
                next_terms.append((self.gate("NAND2x1", [first, second], name, region), False))
            for first, second in zip(negative[0::2], negative[1::2]):
                next_terms.append((self.gate("NOR2x1", [first, second], name, region), True))
            if len(positive) % 2:
                next_terms.append((positive[-1], True))
            if len(negative) % 2:
                next_terms.append((negative[-1], False))
            terms = next_terms
        net, true = terms[0]
        self.signal(name, net, true)
        return name


def buffered_copies(netlist, net):
    """Nets that carry a net's value through buffers and inverters alone, with
    their parity (1 where inverted)."""
    found = [(net, 0)]
    index = 0
    while index < len(found):
        current, parity = found[index]
        index += 1
        for name, pin in netlist.loads.get(current, []):
            kind = netlist.kind(name)
            if kind == "logic":
                continue
            output = netlist.instances[name][1].get("Y", "").lstrip("\\")
            if output and all(output != seen for seen, p in found):
                found.append((output, parity ^ (kind == "inverter")))
    return found


def load_gate_point(netlist, registers):
    """Find the net that carries the load decode into the registers' selects alone."""
    roots = {}
    for register in registers:
        d_net = netlist.instances[register][1]["D"].lstrip("\\")
        net, parity, chain = netlist.root(d_net)
        if net not in netlist.drivers:
            raise PatchError(f"{register}: D is not driven by logic")
        gate = netlist.drivers[net][0]
        for pin, input_net in netlist.instances[gate][1].items():
            if pin in OUTPUT_PINS:
                continue
            root_net, root_parity, root_chain = netlist.root(input_net.lstrip("\\"))
            roots.setdefault(root_net, set()).add(register)
    selects = [net for net, users in roots.items() if len(users) >= 0.9 * len(registers)]
    if len(selects) < 1:
        raise PatchError("no select net reaches nine tenths of the output registers")
    select_gates = sorted({netlist.drivers[net][0] for net in selects if net in netlist.drivers})

    # Each select gate's inputs, followed back through buffers and inverters
    chains = {}
    for gate in select_gates:
        chains[gate] = []
        for pin, input_net in netlist.instances[gate][1].items():
            if pin not in OUTPUT_PINS:
                chains[gate].append((pin, netlist.root(input_net.lstrip("\\"))[2]))
    common = None
    for gate in select_gates:
        nets = {net for pin, chain in chains[gate] for net in chain}
        common = nets if common is None else common & nets

    # Gate at the common net nearest to the select gates, whose load decode
    # comes from the generator's state and gap registers alone
    first = chains[select_gates[0]]
    ordered = [net for pin, chain in first for net in chain if net in (common or set())]
    ordered.sort(key=lambda net: min(chain.index(net) for pin, chain in first if net in chain))
    if not ordered:
        raise PatchError(f"the select gates {select_gates} share no input net")
    gate_net = ordered[0]

    # Move the pin of each select gate, or of the buffer or inverter between it
    # and the gate net, that sits on the gate net; it may drive select gates only
    rewires = []
    for gate in select_gates:
        for pin, chain in chains[gate]:
            if gate_net not in chain:
                continue
            index = chain.index(gate_net)
            if index == 0:
                rewires.append((gate, pin))
                continue
            cell = netlist.drivers[chain[index - 1]][0]
            reached = {name for name, load_pin in netlist.loads.get(chain[index - 1], [])}
            if not reached <= set(select_gates):
                raise PatchError(f"{cell} between {gate_net} and {gate} also drives {sorted(reached - set(select_gates))}")
            rewires.append((cell, "A"))
    rewires = sorted(set(rewires))
    return gate_net, select_gates, selects, rewires


def keep_polarity(netlist, register, gate_net, reset_net):
    """Return the gate net's value that keeps the register, from its D function."""
    d_net = netlist.instances[register][1]["D"].lstrip("\\")
    q_complement = netlist.instances[register][1]["QN"].lstrip("\\")
    free = set()

    def collect(net, depth=0):
        if net in (gate_net, reset_net) or depth > 40:
            return
        if net not in netlist.drivers:
            free.add(net)
            return
        name, pin = netlist.drivers[net]
        master = netlist.master(name)
        if master.startswith(("SDF", "DFF")) or name.startswith("u_") and "$" in name:
            free.add(net)
            return
        for input_pin, input_net in netlist.instances[name][1].items():
            if input_pin not in OUTPUT_PINS:
                collect(input_net.lstrip("\\"), depth + 1)

    collect(d_net)
    free = sorted(free)
    if len(free) > 12:
        raise PatchError(f"{register}: D depends on {len(free)} free nets")
    keeps = []
    for value in (False, True):
        keeps_all = True
        for bits in itertools.product((False, True), repeat=len(free)):
            assignment = dict(zip(free, bits))
            assignment[gate_net] = value
            assignment[reset_net] = False
            if q_complement not in assignment:
                raise PatchError(f"{register}: its own output is not in the D cone")
            if netlist.value(d_net, assignment) != (not assignment[q_complement]):
                keeps_all = False
                break
        keeps.append(keeps_all)
    if keeps == [False, True]:
        return True
    if keeps == [True, False]:
        return False
    raise PatchError(f"{register}: the gate net does not decide between keeping and loading ({keeps})")


def tree_start(netlist, select):
    """The net where a select gate's tree starts: its output, or, where that
    output drives a single buffer, the end of that chain of single buffers
    (a weak select gate that the placer rebuffered at once). It carries the
    select gate's value."""
    master, pins = netlist.instances[select]
    if master not in netlist.functions:
        raise PatchError(f"no function for {master} ({select})")
    net = pins[netlist.functions[master][0]].lstrip("\\")
    while True:
        loads = netlist.loads.get(net, [])
        if len(loads) != 1 or netlist.kind(loads[0][0]) != "buffer":
            return net
        net = netlist.instances[loads[0][0]][1]["Y"].lstrip("\\")


def gated_select(netlist, builder, select, gate_net, keep_value, index):
    """Gate one select gate's tree where it starts with the held bit: while
    held, the value that the select gate has with the load decode at its
    keeping value, which must be constant or one of the select gate's other
    inputs; otherwise the select gate's own. Returns the gated net."""
    master, pins = netlist.instances[select]
    if master not in netlist.functions:
        raise PatchError(f"no function for {master} ({select})")
    output_pin, function = netlist.functions[master]
    output = tree_start(netlist, select)
    decode = {}
    others = []
    tied = {}
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            continue
        root, parity, chain = netlist.root(net.lstrip("\\"))
        if root == gate_net:
            decode[pin] = bool(parity)
        elif net.lstrip("\\") in tied:
            # A pin on the same net as an earlier one takes its value
            # (an OA33x2 with its three A pins on one net is an AND2 of that
            # net and the OR of its B pins)
            tied[net.lstrip("\\")].append(pin)
        else:
            tied[net.lstrip("\\")] = [pin]
            others.append(pin)
    if not decode:
        raise PatchError(f"{select} does not take the load decode")
    code = evaluator(function)
    rows = []
    for bits in itertools.product((False, True), repeat=len(others)):
        inputs = dict(zip(others, bits))
        values = []
        for decode_value in (False, True, bool(keep_value)):
            full = {tied_pin: inputs[pin] for pin in others for tied_pin in tied[pins[pin].lstrip("\\")]}
            full.update({pin: decode_value != parity for pin, parity in decode.items()})
            values.append(bool(eval(code, {}, full)))
        rows.append((inputs, values[:2], values[2]))
    region = "east_outputs"
    label = f"gated_select{index}"
    held = [kept for inputs, free, kept in rows]
    if not any(held):
        return builder.gate("AND2x2", [output, builder.net("hold", False, region)], label, region)
    if all(held):
        return builder.gate("OR2x2", [output, builder.net("hold", True, region)], label, region)
    for pin in others:
        for true in (True, False):
            if held != [inputs[pin] == true for inputs, free, kept in rows]:
                continue
            net = pins[pin].lstrip("\\")
            # The select implies the literal: add it while held
            if all(not value or inputs[pin] == true for inputs, free, kept in rows for value in free):
                if true:
                    term = builder.gate("AND2x2", [builder.net("hold", True, region), net], f"{label}_held", region)
                else:
                    term = builder.gate("NOR2x1", [builder.net("hold", False, region), net], f"{label}_held", region)
                return builder.gate("OR2x2", [output, term], label, region)
            # The literal implies the select: keep it while held
            if all(value or inputs[pin] != true for inputs, free, kept in rows for value in free):
                if true:
                    term = builder.gate("OR2x2", [builder.net("hold", False, region), net], f"{label}_held", region)
                else:
                    term = builder.gate("NAND2x1", [builder.net("hold", True, region), net], f"{label}_held", region)
                return builder.gate("AND2x2", [output, term], label, region)
    raise PatchError(f"{select} ({master}) with the load decode at its keeping value is neither constant nor "
                     f"one of its inputs that it implies or that implies it")


def build(args):
    instances, drivers, loads = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    netlist = Netlist(instances, drivers, loads, functions)
    positions = read_positions(args.def_file)
    builder = Builder()

    # Register-port sources, each as its register's complement
    sources = []
    variables = []
    for bit in range(16):
        net = register_output(netlist, rf"u_cfg_port\.reg_addr\[{bit}\]\$\S*")
        builder.signal(f"address{bit}", net, False)
        sources.append(net)
        variables.append(f"address{bit}")
    for name, pattern in (("write", r"u_cfg_port\.reg_we\$\S*"), ("request", r"u_cfg_port\.issue_q\$\S*")):
        net = register_output(netlist, pattern)
        builder.signal(name, net, False)
        sources.append(net)
        variables.append(name)
    data0_register = register_output(netlist, r"u_cfg_port\.reg_wdata\[0\]\$\S*")
    reset_net = netlist.instances["u_core_reset.u_bypass"][1]["Y"].lstrip("\\")
    builder.signal("reset", reset_net, True)

    # Nets of the read-data decode that already form products of these bits
    signatures = Signatures(netlist, sources)
    products = signatures.products(netlist)
    print(f"{NAME}: {len(signatures.tables)} nets depend on the register port's registers alone, "
          f"{len(products)} of them (in either polarity) are products of their bits")

    # Spare flip-flop for HOLD_OUTPUT: its QN is the complement
    hold_flop_output = builder.new_net("hold_n")
    builder.signal("hold", hold_flop_output, False)

    # Decode of 0x0009 and 0x0000, qualified by the request and the access
    # kind. The decode takes the copy of each product nearest to read-data
    # bit 0, where the late path ends, and the strobes, which come early from
    # their registers, are combined apart.
    region = "register_port"
    sink = positions.get(find_register(netlist, r"u_reg_file\.reg_rdata\[0\]\$\S*"))
    if sink is None:
        raise PatchError("read-data bit 0 has no placed register")

    def distance(net):
        if net not in netlist.drivers or netlist.drivers[net][0] not in positions:
            return 1e9
        master, x, y = positions[netlist.drivers[net][0]]
        return abs(x - sink[1]) + abs(y - sink[2])

    address9 = {bit: bool((9 >> bit) & 1) for bit in range(16)}
    address0 = {bit: False for bit in range(16)}
    builder.cover("select9", address9, products, variables, region, distance)
    builder.cover("select0", address0, products, variables, region, distance)
    builder.cover("write_strobe", {16: True, 17: True}, products, variables, region, distance)
    builder.cover("read_strobe", {16: False, 17: True}, products, variables, region, distance)

    # The written bit from the copy of its register nearest to the decode
    # (the register itself may stand far from the register port)
    copies = buffered_copies(netlist, data0_register)
    data0_net, data0_parity = min(copies, key=lambda copy: (distance(copy[0]), copy[0]))
    builder.signal("data0", data0_net, bool(data0_parity))
    builder.conjunction("write9", [("select9", True), ("write_strobe", True)], region)
    builder.conjunction("read9", [("select9", True), ("read_strobe", True)], region)
    builder.conjunction("read0", [("select0", True), ("read_strobe", True)], region)

    # HOLD_OUTPUT next state: reset, else the written bit, else kept
    mux = builder.gate("AO22x1", [builder.net("write9", True, region), builder.net("data0", True, region),
                                  builder.net("write9", False, region), builder.net("hold", True, region)],
                       "hold_mux", region)
    hold_next = builder.gate("AND2x2", [mux, builder.net("reset", False, region)], "hold_next", region)
    builder.gates.append({"kind": "DFFHQNx1", "inputs": [hold_next], "output": hold_flop_output,
                          "label": "hold_output_q", "region": region})

    # Read-data bit 1 takes the read decode too. Where its register stands
    # beyond a region's reach from bit 0's, it gets a decode of its own, built
    # from the products nearest to it, so that the late path from the
    # register port does not cross to bit 0's decode and back.
    sink1 = positions.get(find_register(netlist, r"u_reg_file\.reg_rdata\[1\]\$\S*"))
    if sink1 is None:
        raise PatchError("read-data bit 1 has no placed register")
    anchors = {"register_port": [sink[1], sink[2]]}
    read1 = "read0"
    if abs(sink1[1] - sink[1]) + abs(sink1[2] - sink[2]) > REGION_REACH:
        def distance1(net):
            if net not in netlist.drivers or netlist.drivers[net][0] not in positions:
                return 1e9
            master, x, y = positions[netlist.drivers[net][0]]
            return abs(x - sink1[1]) + abs(y - sink1[2])
        far = "register_port_bit1"
        builder.cover("select0_bit1", address0, products, variables, far, distance1)
        builder.cover("read_strobe_bit1", {16: False, 17: True}, products, variables, far, distance1)
        builder.conjunction("read0_bit1", [("select0_bit1", True), ("read_strobe_bit1", True)], far)
        anchors[far] = [sink1[1], sink1[2]]
        read1 = "read0_bit1"
        print(f"{NAME}: read-data bit 1 stands {abs(sink1[1] - sink[1]) + abs(sink1[2] - sink[2]):.1f} um from bit 0, "
              f"so it takes a read decode of its own")

    # Read data: ID bit 0 falls and CONTROL[0] is merged into bit 0, ID bit 1 rises
    rewires = []
    for bit in (0, 1):
        register = find_register(netlist, rf"u_reg_file\.reg_rdata\[{bit}\]\$\S*")
        old = netlist.instances[register][1]["D"].lstrip("\\")
        if bit == 0:
            new = builder.gate("AO22x1", [old, builder.net("read0", False, "read_data"),
                                          builder.net("read9", True, "read_data"), builder.net("hold", True, "read_data")],
                               "read_data0", "read_data")
        else:
            new = builder.gate("OR2x2", [old, builder.net(read1, True, "read_data")], "read_data1", "read_data")
        rewires.append({"instance": register, "pin": "D", "old": old, "new": new})

    # Load enable of the homography and slice registers, gated where its select trees start
    outputs = [name for name in instances if re.fullmatch(r"u_warp_gen\.(warp_homography|warp_slice)\[\d+\]\$\S*", name)]
    if len(outputs) != 439:
        raise PatchError(f"{len(outputs)} output registers found, expected 439")
    gate_net, select_gates, selects, gate_pins = load_gate_point(netlist, outputs)
    keep_value = keep_polarity(netlist, outputs[0], gate_net, reset_net)
    for register in outputs[1:: 37]:
        if keep_polarity(netlist, register, gate_net, reset_net) != keep_value:
            raise PatchError(f"{register} keeps at another polarity of {gate_net}")
    # The select gates' trees also reach the slice counter and the generator's
    # state, which must go on as before. Each select gate's tree is gated
    # where it starts (the select gate's output, or the end of a chain of
    # single buffers on it, see tree_start): while held, the gated select takes
    # the value that the select gate has with the load decode at its keeping
    # value, and otherwise the select gate's own. The gate then stands among
    # the select tree's loads, where the tree's wire already runs, and taps a
    # net of the tree's strength rather than the load decode's weaker net. The gated select takes over every branch of the tree that
    # reaches the output registers alone; a branch that reaches both is split
    # further down (see split below).
    touched = set(outputs)
    reached = {}

    def registers_of(net, depth=0):
        """Registers whose D inputs a net reaches through logic and buffers."""
        if (net, depth) in reached:
            return reached[(net, depth)]
        found = set()
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if master.startswith(("SDF", "DFF")):
                if pin in ("D",):
                    found.add(name)
                continue
            # Buffers and inverters do not count towards the depth, since
            # the select trees are many levels deep
            step = 0 if netlist.kind(name) in ("buffer", "inverter") else 1
            if depth + step > 6:
                found.add("?")
                continue
            for output_pin, output in netlist.instances[name][1].items():
                if output_pin in OUTPUT_PINS and output:
                    found |= registers_of(output.lstrip("\\"), depth + step)
        reached[(net, depth)] = found
        return found

    def load_registers(name):
        """Registers that a load cell reaches; a register reaches itself."""
        if netlist.master(name).startswith(("SDF", "DFF")):
            return {name}
        regs = set()
        for output_pin, output in netlist.instances[name][1].items():
            if output_pin in OUTPUT_PINS and output:
                regs |= registers_of(output.lstrip("\\"))
        return regs

    gated_selects = {}
    for index, select in enumerate(select_gates):
        gated_selects[index] = gated_select(netlist, builder, select, gate_net, keep_value, index)

    copies = {}
    originals = {}
    flips = {}
    split_branches = 0
    returned_branches = 0

    def side(name, pin):
        """Which registers a load pin reaches: 'touched' (output registers
        alone), 'other' (none of them) or 'both'."""
        regs = load_registers(name)
        if regs and regs <= touched:
            return "touched"
        if not regs & touched:
            return "other"
        if netlist.kind(name) in ("buffer", "inverter"):
            return "both"
        raise PatchError(f"{name} on the select tree feeds output registers and others alike")

    def split_cost(net):
        """Pins that split moves below a net of the ungated tree."""
        count = 0
        for name, pin in netlist.loads.get(net, []):
            kind = side(name, pin)
            if kind == "touched":
                count += 1
            elif kind == "both":
                output = netlist.instances[name][1]["Y"].lstrip("\\")
                count += 1 + give_back_cost(output) if flip(output) else split_cost(output)
        return count

    def give_back_cost(net):
        """Pins that give_back moves below a buffer moved to the gated select."""
        count = 0
        for name, pin in netlist.loads.get(net, []):
            kind = side(name, pin)
            if kind == "other":
                count += 1
            elif kind == "both":
                count += give_back_cost(netlist.instances[name][1]["Y"].lstrip("\\"))
        return count

    def flip(net):
        """Whether a buffer or inverter whose tree reaches both kinds of
        registers moves to the gated select as a whole, with its other
        branches given back to the ungated net that it leaves: only where its
        touched branches would put more than MOVED_PINS pins on the gated
        select, a two-input spare that drives what the buffer drove (run 28's
        trial put 90 on one). Otherwise the branches that move stay near the
        ungated tree's own buffers."""
        if net not in flips:
            flips[net] = split_cost(net) > MOVED_PINS
        return flips[net]

    def equivalent(index, parity):
        if parity not in copies[index]:
            copies[index][parity] = builder.gate("INVx1", [copies[index][0]], f"gated_select{index}_n", "east_outputs")
        return copies[index][parity]

    def original(net, net_parity, parity):
        """The ungated select tree's value at a parity: the net itself, or a
        spare inverter on it."""
        if parity == net_parity:
            return net
        if net not in originals:
            originals[net] = builder.gate("INVx1", [net], "ungated_select_n", "east_outputs")
        return originals[net]

    def split(index, net, parity):
        """Hang the touched branches below a net of the ungated tree on the
        gated select."""
        nonlocal split_branches
        for name, pin in list(netlist.loads.get(net, [])):
            kind = side(name, pin)
            if kind == "other":
                continue
            if kind == "touched":
                rewires.append({"instance": name, "pin": pin, "old": net, "new": equivalent(index, parity)})
                split_branches += 1
                continue
            output = netlist.instances[name][1]["Y"].lstrip("\\")
            output_parity = parity ^ (netlist.kind(name) == "inverter")
            if flip(output):
                rewires.append({"instance": name, "pin": pin, "old": net, "new": equivalent(index, parity)})
                split_branches += 1
                give_back(net, parity, output, output_parity)
            else:
                split(index, output, output_parity)

    def give_back(ungated, ungated_parity, net, parity):
        """Below a buffer moved to the gated select, hang the other branches
        on the ungated net that the buffer left."""
        nonlocal returned_branches
        for name, pin in list(netlist.loads.get(net, [])):
            kind = side(name, pin)
            if kind == "touched":
                continue
            if kind == "other":
                rewires.append({"instance": name, "pin": pin, "old": net, "new": original(ungated, ungated_parity, parity)})
                returned_branches += 1
                continue
            output = netlist.instances[name][1]["Y"].lstrip("\\")
            give_back(ungated, ungated_parity, output, parity ^ (netlist.kind(name) == "inverter"))

    starts = []
    for index, select in enumerate(select_gates):
        copies[index] = {0: gated_selects[index]}
        starts.append(tree_start(netlist, select))
        split(index, starts[-1], 0)
    print(f"{NAME}: {len(select_gates)} select gates gated where their trees start ({', '.join(starts)}), "
          f"{split_branches} branches moved to the gated selects, {returned_branches} branches below them given "
          f"back to the ungated trees")

    return netlist, positions, builder, rewires, {
        "gate_net": gate_net, "keep_value": int(keep_value), "select_gates": select_gates, "selects": selects,
        "reset_net": reset_net, "anchors": anchors,
    }


def assign(netlist, positions, builder, rewires, excluded, anchors, anchor_gate="read_data0"):
    """Give every patch gate a spare of its kind, from the loads back: a gate
    that drives existing pins takes the free spare nearest to them, and every
    other gate the one nearest to its loads among the patch's gates. A gate
    of a region with an anchor counts only the loads near the anchor (the far
    ones are reached by repeaters). The state flip-flop goes next to the
    read-data gate, beside the register port's decode that feeds it."""
    spares = {}
    for name, (master, x, y) in positions.items():
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
        if not match or name in excluded:
            continue
        kind = master.split("_ASAP7")[0]
        spares.setdefault(kind, []).append((name, x, y))
    used = set()
    gates = builder.gates
    by_output = {gate["output"]: gate for gate in gates}

    def take(gate, x, y):
        choice = None
        for cell, groups, penalty in SUBSTITUTES[gate["kind"]]:
            for spare in spares.get(cell, []):
                if spare[0] in used:
                    continue
                cost = (abs(spare[1] - x) + abs(spare[2] - y) + penalty, spare[0])
                if choice is None or cost < choice[0]:
                    choice = (cost, spare, cell, groups)
        if choice is None:
            raise PatchError(f"no free spare for {gate['label']} ({gate['kind']})")
        cost, best, cell, groups = choice
        gate["cell"] = cell
        gate["pins"] = groups
        gate["spare"] = best[0]
        gate["target"] = (round(x, 2), round(y, 2))
        gate["distance"] = round(abs(best[1] - x) + abs(best[2] - y), 2)
        used.add(best[0])

    def load_points(gate):
        points = [positions[r["instance"]][1:] for r in rewires if r["new"] == gate["output"] and r["instance"] in positions]
        for other in gates:
            if gate["output"] in other["inputs"] and other.get("spare"):
                points.append(positions[other["spare"]][1:])
        anchor_point = anchors.get(gate["region"])
        if anchor_point:
            near = [p for p in points if manhattan(p, anchor_point) <= REGION_REACH]
            if near:
                return near
        return points

    # The gates that drive existing pins first, then back towards the sources
    pending = [gate for gate in gates]
    anchor = next(gate for gate in gates if gate["label"] == anchor_gate)
    flop = next(gate for gate in gates if gate["kind"].startswith("DFF"))
    for sweep in range(len(gates) + 2):
        progress = False
        for gate in list(pending):
            if gate is flop:
                if not anchor.get("spare"):
                    continue
                x, y = positions[anchor["spare"]][1:]
            else:
                waiting = [other for other in gates if gate["output"] in other["inputs"]
                           and not other.get("spare") and other is not gate]
                if waiting:
                    continue
                points = load_points(gate)
                if not points:
                    raise PatchError(f"{gate['label']} drives nothing")
                x = sum(p[0] for p in points) / len(points)
                y = sum(p[1] for p in points) / len(points)
            take(gate, x, y)
            pending.remove(gate)
            progress = True
        if not pending:
            break
        if not progress:
            raise PatchError(f"no order to place {[gate['label'] for gate in pending]}")

    repeat(netlist, positions, builder, rewires, spares, used)

    # Report the wire that each gate's nets span
    for gate in gates:
        total = 0.0
        for net in set(gate["inputs"] + [gate["output"]]):
            points = []
            if net in netlist.drivers and netlist.drivers[net][0] in positions:
                points.append(positions[netlist.drivers[net][0]][1:])
            points.extend(positions[r["instance"]][1:] for r in rewires if r["new"] == net and r["instance"] in positions)
            points.extend(positions[other["spare"]][1:] for other in gates if net in other["inputs"] or net == other["output"])
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        gate["wire_um"] = round(total, 1)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def repeat(netlist, positions, builder, rewires, spares, used):
    """Keep every patch wire within its driver's reach: a sink beyond it is
    served by a chain of spare repeaters, found as the cheapest path over the
    free ones where each hop is within its driver's reach. Where no chain
    fits, the reaches grow by steps and the hop is reported."""
    gates = builder.gates
    free = sorted((s for kind in REPEATER_KINDS for s in spares.get(kind, []) if s[0] not in used),
                  key=lambda s: (REPEATER_KINDS.index(positions[s[0]][0].split("_ASAP7")[0]), s[0]))
    kind_of = {s[0]: positions[s[0]][0].split("_ASAP7")[0] for s in free}
    outputs = {gate["output"]: gate for gate in gates}
    nets = []
    for gate in gates:
        for net in gate["inputs"]:
            if net not in nets:
                nets.append(net)
    for rewire in rewires:
        if rewire["new"] not in nets:
            nets.append(rewire["new"])
    # The read-data gates' inputs first: the register port's read ends the
    # patch's late path, so its wires take the repeaters nearest to them
    # before the other nets do
    late = [net for gate in gates if gate["region"] == "read_data" for net in gate["inputs"] if net in nets]
    nets = list(dict.fromkeys(late + nets))
    moved = {(r["instance"], r["pin"]) for r in rewires}
    builder.repeaters = []
    builder.stretched = []
    for net in nets:
        # Sources: the driver, and for an existing net each pin that keeps it
        if net in outputs:
            driver = outputs[net]
            sources = [(positions[driver["spare"]][1:], REACH_STRONG if driver["cell"] in STRONG_KINDS else REACH_WEAK, net)]
        else:
            sources = []
            reach = REACH_TAP
            if net in netlist.drivers and netlist.drivers[net][0] in positions:
                drive = re.search(r"x(\d+)", netlist.master(netlist.drivers[net][0]))
                reach = min(REACH_TAP * int(drive.group(1)), REACH_STRONG) if drive else REACH_TAP
                sources.append((positions[netlist.drivers[net][0]][1:], reach, net))
            for name, pin in netlist.loads.get(net, []):
                if name in positions and (name, pin) not in moved:
                    sources.append((positions[name][1:], reach, net))
            if not sources:
                raise PatchError(f"net {net} has no placed pin")
        sinks = []
        for gate in gates:
            for index, input_net in enumerate(gate["inputs"]):
                if input_net == net:
                    sinks.append((positions[gate["spare"]][1:], ("gate", gate, index)))
        for rewire in rewires:
            if rewire["new"] == net:
                sinks.append((positions[rewire["instance"]][1:], ("rewire", rewire, None)))
        sinks.sort(key=lambda sink: min(manhattan(sink[0], source[0]) for source in sources))
        for point, (what, item, index) in sinks:
            if any(manhattan(point, source[0]) <= source[1] for source in sources):
                target = min((manhattan(point, source[0]) - source[1], source[2]) for source in sources
                             if manhattan(point, source[0]) <= source[1])[1]
            else:
                target = chain(net, point, sources, free, used, kind_of, positions, builder)
            if what == "gate":
                item["inputs"][index] = target
            else:
                item["new"] = target


def hop_cost(step):
    """Cost of one hop: its length, and its square over the x2 reach."""
    return step + step * step / REACH_STRONG


def chain(net, point, sources, free, used, kind_of, positions, builder):
    """Repeaters from the nearest source to a far sink; returns the net that
    reaches the sink. New repeaters join the sources."""
    scale = 1.0
    while True:
        nodes = [s for s in free if s[0] not in used]
        best = {}
        previous = {}
        frontier = []
        for index, (source_point, reach, source_net) in enumerate(sources):
            key = ("source", index)
            best[key] = 0.0
            frontier.append((0.0, key))
        done = set()
        found = None
        while frontier:
            frontier.sort()
            cost, key = frontier.pop(0)
            if key in done:
                continue
            done.add(key)
            if key == ("sink",):
                found = previous[key]
                break
            if key[0] == "source":
                here, reach = sources[key[1]][0], sources[key[1]][1] * scale
            else:
                here, reach = positions[key[1]][1:], REACH_STRONG * scale
            step = manhattan(here, point)
            if step <= reach:
                total = cost + hop_cost(step)
                if total < best.get(("sink",), 1e18):
                    best[("sink",)] = total
                    previous[("sink",)] = key
                    frontier.append((total, ("sink",)))
            for name, x, y in nodes:
                step = manhattan(here, (x, y))
                if step > reach or ("spare", name) in done:
                    continue
                total = cost + hop_cost(step) + REPEATER_COST + (GATE_REPEATER_COST if kind_of[name] != "BUFx2" else 0.0)
                if total < best.get(("spare", name), 1e18):
                    best[("spare", name)] = total
                    previous[("spare", name)] = key
                    frontier.append((total, ("spare", name)))
        if found is not None:
            break
        scale *= 1.15
        if scale > 2.0:
            raise PatchError(f"no repeater chain reaches a sink of {net} at {point}")
    path = []
    key = found
    while key[0] == "spare":
        path.append(key[1])
        key = previous[key]
    path.reverse()
    current = sources[key[1]][2]
    here = sources[key[1]][0]
    for name in path:
        kind = kind_of[name]
        output = builder.new_net("repeat")
        there = positions[name][1:]
        gate = {"kind": "BUFx2", "cell": kind, "pins": [SPARE_PINS[kind][0]], "inputs": [current], "output": output,
                "label": "repeater", "region": "repeater", "spare": name, "target": there, "distance": 0.0,
                "hop_um": round(manhattan(here, there), 1)}
        builder.gates.append(gate)
        builder.repeaters.append(gate)
        used.add(name)
        sources.append((there, REACH_STRONG, output))
        current, here = output, there
    if scale > 1.0:
        builder.stretched.append({"net": net, "sink": [round(v, 2) for v in point], "scale": round(scale, 2)})
    return current


def write_tcl(path, netlist, builder, rewires):
    lines = ["# Metal ECO patch, written by scripts/metal_patch.py", "set block [ord::get_db_block]",
             "proc patch_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    set net [odb::dbNet_create [ord::get_db_block] $name]",
             "  }",
             "  return $net",
             "}",
             "proc patch_connect {instance pin net} {",
             "  set inst [[ord::get_db_block] findInst $instance]",
             "  if {$inst eq \"NULL\"} {",
             "    error \"metal patch: no instance $instance\"",
             "  }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} {",
             "    error \"metal patch: no pin $instance/$pin\"",
             "  }",
             "  set kept [$inst isDoNotTouch]",
             "  $inst setDoNotTouch 0",
             "  if {[$iterm getNet] ne \"NULL\"} {",
             "    lappend ::patch_nets_touched [[$iterm getNet] getName]",
             "    $iterm disconnect",
             "  }",
             "  $iterm connect [patch_net $net]",
             "  $inst setDoNotTouch $kept",
             "  lappend ::patch_nets_touched $net",
             "}",
             "set patch_nets_touched {}"]
    for gate in builder.gates:
        output = SPARE_PINS[gate["cell"]][1]
        if len(gate["pins"]) != len(gate["inputs"]):
            raise PatchError(f"{gate['label']}: {len(gate['inputs'])} inputs for {len(gate['pins'])} pin groups")
        for pins, net in zip(gate["pins"], gate["inputs"]):
            for pin in pins:
                lines.append(f"patch_connect {{{gate['spare']}}} {pin} {{{net}}}")
        lines.append(f"patch_connect {{{gate['spare']}}} {output} {{{gate['output']}}}")
    for rewire in rewires:
        lines.append(f"patch_connect {{{rewire['instance']}}} {rewire['pin']} {{{rewire['new']}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the timing ECO's final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the timing ECO's final layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views with functions")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--report", required=True, help="patch description to write (JSON)")
    parser.add_argument("--exclude", help="spares whose pins the held wires shut in, one a line")
    parser.add_argument("--reach-scale", type=float, default=1.0,
                        help="scale of every reach; only the stage's fault run sets it, to see the slew check fail")
    args = parser.parse_args()
    global REACH_WEAK, REACH_STRONG, REACH_TAP
    REACH_WEAK *= args.reach_scale
    REACH_STRONG *= args.reach_scale
    REACH_TAP *= args.reach_scale
    try:
        print(f"{NAME}: reading {args.netlist}")
        netlist, positions, builder, rewires, found = build(args)
        print(f"{NAME}: load decode on net {found['gate_net']}, which keeps the outputs at {found['keep_value']}, "
              f"feeding the select gates {' '.join(found['select_gates'])}")
        excluded = set()
        if args.exclude and Path(args.exclude).exists():
            excluded = set(Path(args.exclude).read_text().split())
            print(f"{NAME}: {len(excluded)} spares left out, their pins shut in: {' '.join(sorted(excluded))}")
        assign(netlist, positions, builder, rewires, excluded, found["anchors"])
        write_tcl(args.tcl, netlist, builder, rewires)
    except PatchError as error:
        fail(str(error))
    kinds = {}
    for gate in builder.gates:
        kinds[gate["cell"]] = kinds.get(gate["cell"], 0) + 1
    for gate in builder.gates:
        print(f"{NAME}: {gate['label']:14s} {gate['kind']:9s} {gate['spare']:28s} {gate['wire_um']:6.1f} um of wire on its nets")
    for gate in builder.gates:
        if gate["cell"] != gate["kind"]:
            print(f"{NAME}: {gate['label']} ({gate['kind']}) on {gate['spare']}, pins {gate['pins']}")
    hops = [gate["hop_um"] for gate in builder.repeaters]
    print(f"{NAME}: {len(builder.repeaters)} repeaters, longest hop {max(hops, default=0):.1f} um; "
          f"{len(builder.stretched)} sinks needed a reach beyond the plan's")
    for item in builder.stretched:
        print(f"{NAME}: sink of {item['net']} at {item['sink']} reached at {item['scale']} times the reach")
    report = {"gates": builder.gates, "rewires": rewires, "found": found, "kinds": kinds,
              "reach_um": {"x1": REACH_WEAK, "x2": REACH_STRONG, "tap": REACH_TAP}, "stretched": builder.stretched}
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"{NAME}: {len(builder.gates)} spares ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
          f"{len(rewires)} existing pins moved")


if __name__ == "__main__":
    main()
