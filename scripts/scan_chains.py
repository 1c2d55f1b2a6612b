#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   Trace and check the scan chains of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Cell classes by name stem
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH_LOW = re.compile(r"^DLL")
LATCH_HIGH = re.compile(r"^DHL")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def stem(master):
    return master.split("_")[0]


# ----------------------------------------------------------------------------
# Pin directions from LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' (token {self.index})")
        self.index += 1
        return token

    def until(self, value):
        collected = []
        depth = 0
        while True:
            token = self.take()
            if token[0] == "end":
                raise NetlistError(f"missing '{value}'")
            if token[1] in "({[" and token[0] == "symbol":
                depth += 1
            elif token[1] in ")}]" and token[0] == "symbol":
                if depth == 0 and token[1] == value:
                    return collected
                depth -= 1
            elif depth == 0 and token[1] == value:
                return collected
            collected.append(token)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            for kind, value in self.until(")"):
                if kind == "name":
                    module.ports.append(value)
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.until("=")
                right = self.until(";")
                module.aliases.append((left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: unexpected '{value}'")

    def declaration(self, module):
        direction = self.take()[1]
        words = self.until(";")
        bounds = None
        if words and words[0][1] == "[":
            close = next(i for i, token in enumerate(words) if token[1] == "]")
            bounds = (int(words[1][1]), int(words[3][1]))
            words = words[close + 1:]
        for kind, value in words:
            if kind != "name":
                continue
            if bounds:
                module.ranges[value] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[value] = direction

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.until(")")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.until(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def expand(tokens, module):
    """Bits of an expression, most significant first."""
    bits = []
    index = 0

    def one(position):
        kind, value = tokens[position]
        if kind == "constant":
            width_text, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
            else:
                text = format(int(digits, 8 if base == "o" else 10), "b")
            width = int(width_text) if width_text else len(text)
            text = text.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in text], position + 1
        if kind == "name":
            if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
                if tokens[position + 3][1] == ":":
                    high = int(tokens[position + 2][1])
                    low = int(tokens[position + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 6
                return [f"{value}[{tokens[position + 2][1]}]"], position + 4
            if value in module.ranges:
                high, low = module.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 1
            return [value], position + 1
        if value == "{":
            if tokens[position + 1][0] == "number" and tokens[position + 2][1] == "{":
                count = int(tokens[position + 1][1])
                inner, after = group(position + 2)
                return inner * count, after + 1
            return group(position)
        raise NetlistError(f"cannot read expression near '{value}'")

    def group(position):
        collected = []
        position += 1
        while tokens[position][1] != "}":
            if tokens[position][1] == ",":
                position += 1
                continue
            part, position = one(position)
            collected.extend(part)
        return collected, position + 1

    while index < len(tokens):
        part, index = one(index)
        bits.extend(part)
    return bits


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, module, macros, blocks):
        self.module = module
        self.macros = macros
        self.blocks = blocks
        self.cells = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.port_bits = {}
        self.parent = {}

        # Aliases from assignments
        for left, right in module.aliases:
            left_bits = expand(left, module)
            right_bits = expand(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assignment of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        # Ports
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} has no direction")
            bits = expand([("name", port)], module)
            for bit in bits:
                self.port_bits[bit] = direction
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.sinks[net].append(("port", bit))

        # Instances
        for name, (master, pins) in module.instances.items():
            directions = self.pin_directions(master)
            connected = {}
            for pin, expression in pins.items():
                bits = expand(expression, module) if expression else []
                widths = sorted((int(p[len(pin) + 1:-1]) for p in directions if p.startswith(pin + "[")),
                                reverse=True)
                if widths:
                    if len(bits) != len(widths):
                        raise NetlistError(f"{name}/{pin}: {len(bits)} bits on a {len(widths)}-bit pin")
                    names = [f"{pin}[{bit}]" for bit in widths]
                elif len(bits) <= 1:
                    names = [pin]
                else:
                    raise NetlistError(f"{name}/{pin}: {len(bits)} bits on a scalar pin")
                for pin_name, bit in zip(names, bits):
                    if pin_name not in directions:
                        raise NetlistError(f"{name}: {master} has no pin {pin_name}")
                    net = self.find(bit)
                    connected[pin_name] = net
                    if directions[pin_name] == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_name)
                    else:
                        self.sinks[net].append((name, pin_name))
            self.cells[name] = (master, connected)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def pin_directions(self, master):
        if master in self.blocks:
            block = self.blocks[master].module
            directions = {}
            for port in block.ports:
                for bit in expand([("name", port)], block):
                    directions[bit] = block.directions[port]
            return directions
        if master in self.macros:
            return self.macros[master]
        raise NetlistError(f"no view of cell {master}")

    # Clock root behind a clock pin
    def clock_root(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return f"undriven net {net}"
            instance, pin = source
            if instance == "port":
                return pin
            master, connected = self.cells[instance]
            name = stem(master)
            if BUFFER.match(name) or INVERTER.match(name):
                net = connected.get("A")
            elif CLOCK_GATE.match(name):
                net = connected.get("CLK")
            else:
                return f"{instance}/{pin}"
            if net is None:
                return f"{instance} has no input"
        return f"clock path too deep at {net}"

    # Port behind a pin, through buffers and inverters, with its inversions
    def port_behind(self, net):
        inversions = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            instance, pin = source
            if instance == "port":
                return pin, inversions
            master, connected = self.cells[instance]
            name = stem(master)
            if BUFFER.match(name):
                net = connected.get("A")
            elif INVERTER.match(name):
                net = connected.get("A")
                inversions += 1
            else:
                return f"{instance}/{pin}", inversions
        return None, inversions

    # Scan continuations reachable from a net through buffers and inverters
    def continuations(self, net, scan_out):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks.get(current, []):
                if instance == "port":
                    if pin.startswith(scan_out + "["):
                        found.append(("port", pin, None, inversions))
                    continue
                master, connected = self.cells[instance]
                name = stem(master)
                if BUFFER.match(name) and "Y" in connected:
                    pending.append((connected["Y"], inversions))
                elif INVERTER.match(name) and "Y" in connected:
                    pending.append((connected["Y"], inversions + 1))
                elif SCAN_FLOP.match(name) and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif (LATCH_LOW.match(name) or LATCH_HIGH.match(name)) and pin == "D":
                    found.append(("latch", instance, pin, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inversions))
        return found


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.elements = []
        self.lockups = 0
        self.domains = []
        self.errors = []

    def add_domain(self, domain, count):
        if self.domains and self.domains[-1][0] == domain:
            self.domains[-1][1] += count
        else:
            self.domains.append([domain, count])


def trace(design, index, scan_in, scan_out, block_chains):
    chain = Chain(index)
    start = f"{scan_in}[{index}]"
    if start not in design.port_bits:
        chain.errors.append(f"no port {start}")
        return chain
    net = design.find(start)
    launch = None
    latch_between = None
    visited = set()

    def enter(domain, what):
        nonlocal launch, latch_between
        if launch is not None and domain != launch[0]:
            if latch_between is None:
                chain.errors.append(f"{launch[1]} ({launch[0]}) feeds {what} ({domain}) with no lockup latch")
            elif latch_between[0] != launch[0] or not latch_between[1]:
                chain.errors.append(f"lockup {latch_between[2]} before {what} is not transparent "
                                    f"low on {launch[0]}")
        latch_between = None

    while True:
        found = design.continuations(net, scan_out)
        if not found:
            chain.errors.append(f"broken after {chain.elements[-1] if chain.elements else start}: "
                                f"net {net} reaches no scan input")
            return chain
        if len(found) > 1:
            names = ", ".join(f"{item[1]}" for item in found[:4])
            chain.errors.append(f"net {net} forks to {names}")
            return chain
        kind, instance, pin, inversions = found[0]
        chain.inversions += inversions

        if kind == "port":
            if instance != f"{scan_out}[{index}]":
                chain.errors.append(f"ends at {instance}, not {scan_out}[{index}]")
            return chain
        if instance in visited:
            chain.errors.append(f"loops back to {instance}")
            return chain
        visited.add(instance)
        master, connected = design.cells[instance]

        if kind == "flop":
            domain = design.clock_root(connected.get("CLK"))
            enter(domain, instance)
            chain.add_domain(domain, 1)
            chain.length += 1
            chain.elements.append(instance)
            launch = (domain, instance)
            if "QN" in connected:
                net = connected["QN"]
                chain.inversions += 1
            elif "Q" in connected:
                net = connected["Q"]
            else:
                chain.errors.append(f"broken at {instance}: no output connected")
                return chain
        elif kind == "latch":
            domain = design.clock_root(connected.get("CLK"))
            latch_between = (domain, bool(LATCH_LOW.match(stem(master))), instance)
            chain.lockups += 1
            chain.elements.append(instance)
            if "Q" not in connected:
                chain.errors.append(f"broken at lockup {instance}: no output connected")
                return chain
            net = connected["Q"]
        else:
            inner = block_chains[master][int(pin[len("scan_in["):-1])]
            inner_index = inner.index
            for position, (domain, count) in enumerate(inner.domains):
                if domain in connected:
                    root = design.clock_root(connected[domain])
                else:
                    root = f"{instance}/{domain}"
                if position == 0:
                    enter(root, f"{instance}/{pin}")
                chain.add_domain(f"{root} in {instance}", count)
                launch = (root, f"{instance}/{scan_out}[{inner_index}]")
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.lockups += inner.lockups
            chain.elements.append(f"{instance}/{pin}")
            out_pin = f"{scan_out}[{inner_index}]"
            if out_pin not in connected:
                chain.errors.append(f"{instance}/{out_pin} is not connected")
                return chain
            net = connected[out_pin]


def idle_spare(design, name, connected):
    """A spare flop of the base, off the chains until an ECO takes one: D
    and SI driven by a tie cell, and no load on its outputs."""
    def tied(pin):
        driver = design.driver.get(connected.get(pin))
        return driver is not None and driver[0] in design.cells \
            and stem(design.cells[driver[0]][0]).startswith("TIE")

    outputs = [net for pin, net in connected.items() if pin in ("Q", "QN")]
    return name.startswith("spare_") and tied("D") and tied("SI") \
        and not any(design.sinks.get(net) for net in outputs)


def check_design(design, chains, scan_in, scan_out, scan_enable, block_chains):
    traced = [trace(design, index, scan_in, scan_out, block_chains) for index in range(chains)]
    errors = []
    for chain in traced:
        errors.extend(f"chain {chain.index}: {error}" for error in chain.errors)

    # Flops and latches on no chain
    on_chain = set()
    for chain in traced:
        on_chain.update(chain.elements)
    missing = []
    plain = []
    idle = []
    for name, (master, connected) in design.cells.items():
        kind = stem(master)
        if SCAN_FLOP.match(kind):
            if name in on_chain:
                continue
            if idle_spare(design, name, connected):
                idle.append(name)
            else:
                missing.append(name)
        elif PLAIN_FLOP.match(kind):
            plain.append(name)
        elif (LATCH_LOW.match(kind) or LATCH_HIGH.match(kind)) and name not in on_chain:
            missing.append(name)
    if missing:
        errors.append(f"{len(missing)} scan flops or latches on no chain, e.g. {', '.join(missing[:3])}")
    if plain:
        errors.append(f"{len(plain)} flops without scan, e.g. {', '.join(plain[:3])}")
    design.idle_spares = idle

    # Scan enable at every scan flop and clock gate
    wrong = []
    for name, (master, connected) in design.cells.items():
        kind = stem(master)
        if SCAN_FLOP.match(kind) or CLOCK_GATE.match(kind):
            port, inversions = design.port_behind(connected.get("SE")) if "SE" in connected else (None, 0)
            if port != scan_enable or inversions % 2:
                wrong.append(f"{name} ({port})")
    if wrong:
        errors.append(f"{len(wrong)} SE pins not on {scan_enable}, e.g. {', '.join(wrong[:3])}")
    return traced, errors


def report(title, design, traced, errors):
    flops = sum(1 for master, _ in design.cells.values() if SCAN_FLOP.match(stem(master)))
    idle = getattr(design, "idle_spares", [])
    print(f"{title}: {flops} scan flops" + (f", {len(idle)} of them idle spares off the chains" if idle else ""))
    print(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'lockups':>7}  clocks (flops)")
    for chain in traced:
        domains = ", ".join(f"{domain} ({count})" for domain, count in chain.domains)
        inverted = "yes" if chain.inversions % 2 else "no"
        print(f"{chain.index:>5}  {chain.length:>6}  {inverted:>7}  {chain.lockups:>7}  {domains}")
    for error in errors:
        print(f"FAIL {error}")


def read_design(path, top, macros, blocks):
    with open(path) as handle:
        modules = Parser(tokenize(handle.read())).modules()
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules; name the top")
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return Design(modules[top], macros, blocks)


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST:CHAINS of a hardened block")
    parser.add_argument("--balanced", action="store_true",
                        help="chain lengths may differ by one flop at most")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--expect", help="lengths and inversions for the shift testbench")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    failed = False
    blocks = {}
    block_chains = {}
    try:
        # Hardened blocks first
        for item in args.block:
            name, rest = item.split("=", 1)
            path, count = rest.rsplit(":", 1)
            block = read_design(path, name, macros, {})
            traced, errors = check_design(block, int(count), args.scan_in, args.scan_out,
                                          args.scan_enable, {})
            report(f"block {name}", block, traced, errors)
            failed |= bool(errors)
            blocks[name] = block
            block_chains[name] = traced

        design = read_design(args.netlist, args.top, macros, blocks)
        traced, errors = check_design(design, args.chains, args.scan_in, args.scan_out,
                                      args.scan_enable, block_chains)
        if args.balanced:
            lengths = [chain.length for chain in traced]
            if max(lengths) - min(lengths) > 1:
                errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
        report(design.module.name, design, traced, errors)
        failed |= bool(errors)
    except (NetlistError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL cannot trace the chains: {error}")
        return 1

    if args.expect:
        with open(args.expect, "w") as handle:
            for chain in traced:
                word = (chain.inversions % 2) << 31 | chain.length
                handle.write(f"{word:08x}  // chain {chain.index}: {chain.length} flops, "
                             f"{'inverted' if chain.inversions % 2 else 'not inverted'}\n")

    print("SCAN CHAINS FAIL" if failed else "SCAN CHAINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
