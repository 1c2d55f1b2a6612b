#!/usr/bin/env python3
# ============================================================================
# eco1_cones.py   Changed logic cones between two netlists
# ============================================================================
"""Finds the endpoints whose logic differs between the released and the
patched synthesis, and writes the edits that take the patched cones into the
routed netlist.

Nets are compared by value, not by name: every netlist is simulated on the
same random words at its registers, macro outputs and ports, which keep
their names through synthesis and layout. An endpoint whose value differs
is changed. A net of a patched cone whose value some routed net already
carries is taken from the routed netlist, and only the rest is copied, so
the copy holds the new logic alone. The equivalence proofs of sign-off
judge the result.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Nets with fewer ones or zeros than this are not taken by value, since a
# rare function can look constant on random words.
INFORMATIVE = 64


# ----------------------------------------------------------------------------
# Liberty: directions, functions and sequential cells
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", strip_groups(group_body(body, bus.end() - 1)))
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(bus.group(1))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                top = strip_groups(pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group")


def strip_groups(body):
    out, depth = [], 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(expression):
    """Liberty boolean expression to a Python lambda on words."""
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\(\s*\)", "", text)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[~&|^()]", text)
    out, previous = [], None
    for token in tokens:
        operand_start = token not in "&|^)"
        if previous is not None and previous not in "~&|^(" and operand_start:
            out.append("&")
        if token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v['{token}']")
        else:
            out.append(token)
        previous = token
    return eval("lambda v: (" + " ".join(out) + ") & MASK", {"MASK": MASK})


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}       # name -> (master, {pin: net})
        self.driver = {}          # net -> (instance, pin) or ("<port>", name) or ("<const>", value)
        self.loads = defaultdict(list)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\s*\d+\s*:\s*\d+\s*\]|[(){},.;]|\S")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    buses = {}
    for statement in split_statements(text):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("module", "endmodule"):
            continue
        if head in ("input", "output", "wire", "inout"):
            width = None
            names = []
            for token in tokens[1:]:
                if token.startswith("["):
                    high, low = [int(x) for x in re.findall(r"\d+", token)]
                    width = (high, low)
                elif token not in (",",):
                    names.append(net_name(token))
            for name in names:
                bits = [f"{name}[{i}]" for i in range(width[0], width[1] - 1, -1)] if width else [name]
                if width:
                    buses[name] = bits
                if head == "input":
                    netlist.inputs += bits
                elif head == "output":
                    netlist.outputs += bits
            continue
        if head == "assign":
            raise ValueError(f"{path}: assign statements are not handled")
        master, name = head, net_name(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 1 < len(tokens):
                pin = tokens[index + 1]
                depth, group = 0, []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    group.append(token)
                    index += 1
                bits = [net_name(t) for t in group if t not in ("{", "}", ",")]
                expanded = []
                for bit in bits:
                    expanded += buses.get(bit, [bit])
                if len(expanded) == 1:
                    pins[pin] = expanded[0]
                elif expanded:
                    for offset, bit in enumerate(expanded):
                        pins[f"{pin}[{len(expanded) - 1 - offset}]"] = bit
            index += 1
        netlist.instances[name] = (master, pins)
    for port in netlist.inputs:
        netlist.driver[port] = ("<port>", port)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if re.match(r"\d+'b[01]$", net):
                continue
            if cell is not None and (base in cell.outputs or pin in cell.outputs):
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def split_statements(text):
    statement, depth = [], 0
    for char in text:
        if char == ";" and depth == 0:
            yield "".join(statement)
            statement = []
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        statement.append(char)


# ----------------------------------------------------------------------------
# Simulation on random words
# ----------------------------------------------------------------------------
def word(key):
    out, counter = bytearray(), 0
    while len(out) * 8 < WIDTH:
        out += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(bytes(out[:WIDTH // 8]), "little")


def base_name(instance):
    """Register name without the suffix of the flop kind that synthesis chose."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def leaf_key(netlist, cells, instance, pin):
    return f"{base_name(instance)}/{pin}"


def simulate(netlist, cells, functions):
    values = {}
    stack_guard = set()

    def value(net):
        if net in values:
            return values[net]
        if re.match(r"\d+'b[01]$", net):
            return MASK if net.endswith("1") else 0
        source = netlist.driver.get(net)
        if source is None:
            result = word(f"<undriven>{net}")
        elif source[0] == "<port>":
            result = word(f"<port>{source[1]}")
        else:
            instance, pin = source
            master, pins = netlist.instances[instance]
            cell = cells.get(master)
            if cell is None or cell.sequential or cell.outputs.get(pin) is None:
                result = word(leaf_key(netlist, cells, instance, pin))
            else:
                if net in stack_guard:
                    raise ValueError(f"combinational loop at {net}")
                stack_guard.add(net)
                inputs = {p: value(pins[p]) if p in pins else 0 for p in cell.inputs}
                result = functions[(master, pin)](inputs)
                stack_guard.discard(net)
        values[net] = result
        return result

    sys.setrecursionlimit(100000)
    for net in list(netlist.driver) + list(netlist.loads):
        value(net)
    return values


def functions_of(cells):
    table = {}
    for cell in cells.values():
        for pin, expression in cell.outputs.items():
            if expression and not cell.sequential:
                table[(cell.name, pin)] = compile_function(expression)
    return table


# ----------------------------------------------------------------------------
# Endpoints and the edits
# ----------------------------------------------------------------------------
def endpoints(netlist, cells):
    """Inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.sequential or not cell.outputs or all(f is None for f in cell.outputs.values()):
            for pin, net in pins.items():
                if cell is not None and (pin in cell.outputs or pin.split("[")[0] in cell.outputs):
                    continue
                points[f"{base_name(name)}/{pin}"] = (name, pin, net)
    for port in netlist.outputs:
        points[f"<port>{port}"] = (port, None, port)
    return points


def buffered_leaf(netlist, cells, net):
    """Whether a net is a register's, macro's or port's output, or a buffer's behind one."""
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return False
        if source[0] == "<port>":
            return True
        master, pins = netlist.instances[source[0]]
        cell = cells.get(master)
        if cell is None or cell.sequential:
            return True
        function = cell.outputs.get(source[1])
        if function is None:
            return True
        if len(cell.inputs) != 1 or function.strip("() ") != cell.inputs[0]:
            return False
        net = pins.get(cell.inputs[0])
    return False


def structures(netlist, cells):
    """A key of each net's gate structure down to registers, macros and
    ports, buffers passed through; equal keys mean equal functions."""
    keys = {}

    def key(net):
        if net in keys:
            return keys[net]
        keys[net] = None
        source = netlist.driver.get(net)
        if source is None:
            result = ("undriven", net)
        elif source[0] == "<port>":
            result = ("port", source[1])
        else:
            instance, pin = source
            master, pins = netlist.instances[instance]
            cell = cells.get(master)
            function = cell.outputs.get(pin) if cell else None
            if cell is None or cell.sequential or function is None:
                result = ("leaf", base_name(instance), pin)
            elif len(cell.inputs) == 1 and function.strip("() ") == cell.inputs[0]:
                result = key(pins.get(cell.inputs[0], ""))
            else:
                inputs = tuple((name, key(pins[name]) if name in pins else None) for name in cell.inputs)
                if any(value is None for _, value in inputs):
                    result = ("loop", net)
                else:
                    result = hash((function, inputs))
        keys[net] = result
        return result

    sys.setrecursionlimit(100000)
    for net in list(netlist.driver):
        key(net)
    return keys


def informative(vector):
    ones = bin(vector).count("1")
    return INFORMATIVE <= ones <= WIDTH - INFORMATIVE


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed start")
    parser.add_argument("--clock-pins", nargs="+", default=["CLK", "clk"])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--named", required=True,
                        help="the patched netlist with its registers named as in the routed one")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    functions = functions_of(cells)
    released = read_netlist(args.released, cells)
    patched = read_netlist(args.patched, cells)
    routed = read_netlist(args.routed, cells)
    released_values = simulate(released, cells, functions)
    patched_values = simulate(patched, cells, functions)
    routed_values = simulate(routed, cells, functions)

    # Changed and new endpoints; clock pins are set apart and joined to the tree
    released_points = endpoints(released, cells)
    patched_points = endpoints(patched, cells)
    routed_names = {base_name(name): name for name in routed.instances}
    changed, added, removed = [], [], []
    for point, (instance, pin, net) in sorted(patched_points.items()):
        if pin in args.clock_pins:
            continue
        if point not in released_points:
            added.append(point)
        elif patched_values[net] != released_values[released_points[point][2]]:
            changed.append(point)
    for point in sorted(released_points):
        if point not in patched_points:
            removed.append(point)
    new_instances = sorted(name for name, (master, _) in patched.instances.items()
                           if base_name(name) not in routed_names and master in cells and cells[master].sequential)
    missing = [p for p in changed if p.split("/")[0] not in routed_names and not p.startswith("<port>")]
    if removed or missing:
        sys.exit(f"eco1_cones: endpoints removed {removed[:5]} or not in the routed netlist {missing[:5]}")

    # Routed nets by value
    # Routed nets by value, of register, macro and port outputs and of the
    # buffers behind them alone, each taken for a patched net of the same kind
    # alone: random words cannot tell two gates apart whose functions differ
    # in rare cases, such as a wide address decode, nor such a gate from the
    # register that it passes in every other case (a reset or'ed with a
    # decode), so every gate of a patched cone is copied.
    by_value, members = {}, defaultdict(list)
    for net, vector in sorted(routed_values.items()):
        if informative(vector) and net in routed.driver and buffered_leaf(routed, cells, net):
            by_value.setdefault(vector, net)
            members[vector].append(net)

    # Gates that the released synthesis built the same way, down to the same
    # registers, carry the same function, and their routed nets are reused.
    released_keys = structures(released, cells)
    patched_keys = structures(patched, cells)
    by_structure = {}
    for net, value in sorted(released_keys.items(), key=lambda item: item[0]):
        source = released.driver.get(net)
        if not isinstance(value, int) or not source or source[0] == "<port>":
            continue
        routed_source = routed.driver.get(net)
        if routed_source and routed_source[0] == source[0]:
            by_structure.setdefault(value, net)

    edits, copied, reused = [], {}, set()
    counter = [0]

    def take(net):
        """Routed net that carries the patched net's value, copying what is new."""
        vector = patched_values[net]
        source = patched.driver.get(net)
        if source and (source[0], source[1]) in register_nets:
            return register_nets[(source[0], source[1])]
        if informative(vector) and vector in by_value and buffered_leaf(patched, cells, net):
            reused.add(by_value[vector])
            return by_value[vector]
        if patched_keys.get(net) in by_structure and routed_values[by_structure[patched_keys[net]]] == vector:
            reused.add(by_structure[patched_keys[net]])
            return by_structure[patched_keys[net]]
        if net in copied:
            return copied[net]
        if source is None or source[0] == "<port>":
            sys.exit(f"eco1_cones: {net} has no routed counterpart")
        instance, pin = source
        master, pins = patched.instances[instance]
        cell = cells[master]
        if cell.sequential:
            sys.exit(f"eco1_cones: register output {instance}/{pin} has no routed counterpart")
        counter[0] += 1
        copy = f"{args.prefix}{counter[0]}"
        output = f"{args.prefix}net{counter[0]}"
        copied[net] = output
        edits.append(("cell", copy, master))
        edits.append(("net", output))
        edits.append(("connect", copy, pin, output))
        for input_pin in cell.inputs:
            if input_pin in pins:
                edits.append(("connect", copy, input_pin, take(pins[input_pin])))
        return output

    # New registers keep their names, and their outputs get nets of their
    # own. Each is clocked from a leaf of the registers that share its clock
    # source in the patched netlist.
    register_nets = {}
    for number, instance in enumerate(new_instances):
        master, pins = patched.instances[instance]
        edits.append(("register", instance, master))
        for pin in cells[master].outputs:
            if pin in pins:
                register_nets[(instance, pin)] = f"{args.prefix}q{number}_{pin}"
                edits.append(("net", register_nets[(instance, pin)]))
                edits.append(("connect", instance, pin, register_nets[(instance, pin)]))
    clock_groups = {}
    for instance in new_instances:
        master, pins = patched.instances[instance]
        for pin in args.clock_pins:
            if pin not in pins:
                continue
            source = patched.driver.get(pins[pin], ("<port>", pins[pin]))
            if source not in clock_groups:
                clock_groups[source] = len(clock_groups)
                for other, (other_master, other_pins) in patched.instances.items():
                    if other_pins.get(pin) == pins[pin] and base_name(other) in routed_names:
                        edits.append(("sibling", str(clock_groups[source]), routed_names[base_name(other)], pin))
            edits.append(("clock", instance, pin, str(clock_groups[source])))

    for point in added + changed:
        instance, pin, net = patched_points[point]
        if instance.startswith("<port>") or pin is None:
            sys.exit(f"eco1_cones: output port {point} changed, which the ECO does not handle")
        target = take(net)
        if point in changed:
            instance = routed_names[base_name(instance)]
            edits.append(("sweep", routed.instances[instance][1].get(pin, "")))
        edits.append(("connect", instance, pin, target))

    # Every routed net of a reused value, so that each new load can take the
    # nearest copy of a buffered net
    for net in sorted(reused):
        for member in members[routed_values[net]]:
            edits.append(("copy", net, member))

    # Synthesis suffixes a register with the flop kind that it chose, which
    # differs between the two runs for some registers; the patched netlist is
    # written again with the routed names, so that the equivalence proof
    # pairs every register.
    renamed = {}
    for name, (master, _) in patched.instances.items():
        if master in cells and cells[master].sequential and base_name(name) in routed_names:
            if routed_names[base_name(name)] != name:
                renamed[name] = routed_names[base_name(name)]
    text = Path(args.patched).read_text()
    def rename(match):
        name = match.group(2)
        return match.group(1) + "\\" + renamed.get(name, name) + " "
    text = re.sub(r"^(\s*[A-Za-z0-9_]+\s+)\\(\S+) ", rename, text, flags=re.M)
    Path(args.named).write_text(text)

    with open(args.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")

    # Bounds of the goals: the released gates behind the changed endpoints,
    # which are all that the change can leave dead, and the signal pins of
    # the copy and of the new registers, which bound the nets it touches
    behind = set()
    front = [released_points[point][2] for point in changed]
    while front:
        net = front.pop()
        source = released.driver.get(net)
        if not source or source[0] == "<port>" or source[0] in behind:
            continue
        master, pins = released.instances[source[0]]
        if master not in cells or cells[master].sequential or not cells[master].inputs:
            continue
        behind.add(source[0])
        front += [pins[pin] for pin in cells[master].inputs if pin in pins]
    patch_pins = 0
    for edit in edits:
        if edit[0] in ("cell", "register"):
            cell = cells[edit[2]]
            patch_pins += len(cell.inputs) + len(cell.outputs)

    masters = defaultdict(int)
    for edit in edits:
        if edit[0] == "cell":
            masters[edit[2]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"endpoints_changed {len(changed)}\n")
        handle.write(f"endpoints_added {len(added)}\n")
        handle.write(f"registers_added {len(new_instances)}\n")
        handle.write(f"gates_copied {sum(masters.values())}\n")
        handle.write(f"routed_nets_reused {len(reused)}\n")
        handle.write(f"released_gates_behind {len(behind)}\n")
        handle.write(f"patch_pins {patch_pins}\n")
        handle.write(f"registers_renamed {len(renamed)}\n")
        for point in changed:
            handle.write(f"changed {point}\n")
        for instance in new_instances:
            handle.write(f"register {instance} {patched.instances[instance][0]}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"gate {master} {count}\n")
    for line in open(args.report):
        if line.split()[0] not in ("changed", "register", "gate"):
            print(line.rstrip())


if __name__ == "__main__":
    main()
