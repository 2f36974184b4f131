#!/usr/bin/env python3
"""Write the fan-in cones of the register pins whose logic differs between two synthesized netlists."""

import argparse
import hashlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_liberty(paths):
    """Pin directions and the kind of every cell: gate, register or macro."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = text.replace("\\\n", " ")
        widths = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            body = match.group(2)
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if first and last:
                widths[match.group(1)] = (int(first.group(1)), int(last.group(1)))
        stack = []
        cell = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|\}", text):
            if match.group(1):
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = {"pins": {}, "sequential": False, "buses": {}}
                    cells[name] = cell
                elif cell is not None and group in ("ff", "latch", "statetable"):
                    cell["sequential"] = True
            elif match.group(3):
                if not stack or cell is None:
                    continue
                key, value = match.group(3), match.group(4).strip()
                group, name = stack[-1]
                if key == "direction" and group in ("pin", "bus"):
                    cell["pins"][name] = value
                elif key == "function" and group == "pin":
                    cell.setdefault("functions", {})[name] = value.replace(" ", "")
                elif key == "bus_type" and group == "bus":
                    cell["buses"][name] = widths.get(value)
                elif key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                elif key == "is_macro_cell" and value == "true":
                    cell["sequential"] = True
            else:
                if stack:
                    group, _ = stack.pop()
                    if group == "cell":
                        cell = None
        for name, cell in cells.items():
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            functions = cell.get("functions", {})
            if len(inputs) == 1 and len(functions) == 1 and not cell["sequential"]:
                function = next(iter(functions.values()))
                if function == inputs[0]:
                    cell["unary"] = "buffer"
                elif function in ("!" + inputs[0], "!(" + inputs[0] + ")", inputs[0] + "'"):
                    cell["unary"] = "inverter"
            for bus, span in cell["buses"].items():
                if span is None:
                    continue
                direction = cell["pins"].get(bus)
                low, high = min(span), max(span)
                for bit in range(low, high + 1):
                    cell["pins"].setdefault(f"{bus}[{bit}]", direction)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression of the values in v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"(~{operand()})"
        elif token == "(":
            value = either()
            take()
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value}^{operand()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{both()})"
        return value

    return compile(f"({either()})&MASK", text, "eval")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            self.statement(tokens[position:end])
            position = end + 1
        self.drivers = {}
        self.loads = {}
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            directions = cells[master]["pins"]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("endmodule",):
            tokens = tokens[1:]
            if not tokens:
                return
            keyword = tokens[0]
        if keyword == "module":
            return
        if keyword in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            span = None
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                span = (min(high, low), max(high, low))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = clean(token)
                names = [name] if span is None else [f"{name}[{bit}]" for bit in range(span[0], span[1] + 1)]
                if keyword == "input":
                    self.inputs.update(names)
                elif keyword == "output":
                    self.outputs.update(names)
                elif keyword == "inout":
                    raise SystemExit(f"cones: inout port {name} is not handled")
            return
        if keyword == "assign":
            raise SystemExit("cones: assign statements are not handled")
        master, name = keyword, clean(tokens[1])
        if master not in self.cells:
            raise SystemExit(f"cones: no Liberty cell {master} for {name}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            position += 3
            expression = []
            while not (tokens[position] == ")" and depth == 0):
                if tokens[position] in ("{", "("):
                    depth += 1
                elif tokens[position] in ("}", ")"):
                    depth -= 1
                expression.append(tokens[position])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            bits = self.bits(expression)
            if len(bits) == 1 and pin in self.cells[master]["pins"]:
                pins[pin] = bits[0]
            elif not bits:
                pins[pin] = None
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (master, pins)

    def bits(self, expression):
        items = [token for token in expression if token not in ("{", "}", ",")]
        bits = []
        position = 0
        while position < len(items):
            token = items[position]
            if re.match(r"\d+'", token):
                raise SystemExit(f"cones: constant {token} is not handled")
            name = clean(token)
            if position + 3 < len(items) + 1 and position + 1 < len(items) and items[position + 1] == "[":
                if items[position + 3] == "]":
                    bits.append(f"{name}[{items[position + 2]}]")
                    position += 4
                    continue
                raise SystemExit(f"cones: part select of {name} is not handled")
            bits.append(name)
            position += 1
        return bits

    def is_boundary(self, instance):
        master = self.instances[instance][0]
        return self.cells[master]["sequential"]


def register_key(name):
    return name.split("$", 1)[0]


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        if self.netlist.is_boundary(instance):
            return f"pin:{register_key(instance)}:{pin}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            instance, output = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            unary = self.netlist.cells[master].get("unary")
            if unary:
                value = next(value for pin, value in pins.items()
                             if self.netlist.cells[master]["pins"].get(pin) == "input")
                if value not in self.memo:
                    stack.append(value)
                    continue
                inner = self.memo[value]
                if unary == "buffer":
                    self.memo[current] = inner
                else:
                    self.memo[current] = inner[1:] if inner.startswith("~") else "~" + inner
                stack.pop()
                continue
            inputs = sorted((pin, value) for pin, value in pins.items()
                            if self.netlist.cells[master]["pins"].get(pin) != "output" and value is not None)
            waiting = [value for _, value in inputs if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + ":" + output + "(" + ",".join(f"{pin}={self.memo[value]}" for pin, value in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def source(self, net):
        """The net before any buffers, which the layout's own buffering replaces."""
        while self.leaf(net) is None:
            instance, _ = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            if self.netlist.cells[master].get("unary") != "buffer":
                break
            net = next(value for pin, value in pins.items()
                       if self.netlist.cells[master]["pins"].get(pin) == "input")
        return net

    def gates(self, nets):
        """Every gate between the given nets and their leaves, buffers aside."""
        found = []
        seen = set()
        stack = [self.source(net) for net in nets]
        while stack:
            net = self.source(stack.pop())
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)
            instance, _ = self.netlist.drivers[net]
            if instance not in found:
                found.append(instance)
            master, pins = self.netlist.instances[instance]
            for pin, value in pins.items():
                if self.netlist.cells[master]["pins"].get(pin) != "output" and value is not None:
                    stack.append(value)
        return found


class Simulation:
    """Functions of nets, from given functions of the leaves."""

    def __init__(self, netlist, cones, leaves, mask):
        self.netlist = netlist
        self.cones = cones
        self.leaves = leaves
        self.mask = mask
        self.zero = 0 if isinstance(mask, int) else mask.manager.false
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaves(leaf)
                stack.pop()
                continue
            instance, output = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            inputs = {pin: value for pin, value in pins.items()
                      if cell["pins"].get(pin) == "input" and value is not None}
            waiting = [value for value in inputs.values() if value not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if "compiled" not in cell:
                cell["compiled"] = {pin: compile_function(text) for pin, text in cell.get("functions", {}).items()}
            bits = {pin: self.values[value] for pin, value in inputs.items()}
            self.values[current] = eval(cell["compiled"][output], {"v": bits, "MASK": self.mask, "ZERO": self.zero})
            stack.pop()
        return self.values[net]


class Diagram:
    """Reduced ordered binary decision diagrams, enough to compare two cones."""

    def __init__(self, limit):
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.false = Function(self, 0)
        self.true = Function(self, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) > self.limit:
                raise OverflowError
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, level):
        return Function(self, self.node(level, 0, 1))

    def apply(self, operator, first, second):
        if operator == "and":
            if first == 0 or second == 0:
                return 0
            if first == 1:
                return second
            if second == 1 or first == second:
                return first
        elif operator == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0:
                return second
            if second == 0 or first == second:
                return first
        else:
            if first == 0:
                return second
            if second == 0:
                return first
            if first == second:
                return 0
            if first == 1 and second == 1:
                return 0
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        if key in self.cache:
            return self.cache[key]
        level = min(self.level(first), self.level(second))
        first_low, first_high = self.split(first, level)
        second_low, second_high = self.split(second, level)
        result = self.node(level, self.apply(operator, first_low, second_low),
                           self.apply(operator, first_high, second_high))
        self.cache[key] = result
        return result

    def level(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def split(self, node, level):
        if node > 1 and self.nodes[node][0] == level:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node


class Function:
    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def __and__(self, other):
        return Function(self.manager, self.manager.apply("and", self.node, other.node))

    def __or__(self, other):
        return Function(self.manager, self.manager.apply("or", self.node, other.node))

    def __xor__(self, other):
        return Function(self.manager, self.manager.apply("xor", self.node, other.node))

    def __invert__(self):
        return Function(self.manager, self.manager.apply("xor", self.node, 1))

    def __eq__(self, other):
        return self.node == other.node

    def __hash__(self):
        return self.node


def reach(cones, net):
    """For each leaf of the cone, how many of the cone's nets it reaches."""
    counts = {}
    below = {}
    for current in order(cones, [net]):
        instance, _ = cones.netlist.drivers[current]
        master, pins = cones.netlist.instances[instance]
        leaves = set()
        for pin, value in pins.items():
            if cones.netlist.cells[master]["pins"].get(pin) != "input" or value is None:
                continue
            leaf = cones.leaf(value)
            if leaf is not None:
                leaves.add(leaf)
            else:
                leaves |= below.get(value, set())
        below[current] = leaves
        for leaf in leaves:
            counts[leaf] = counts.get(leaf, 0) + 1
    return counts


def same_diagram(old, old_cones, old_net, new, new_cones, new_net, limit):
    """True if both cones give the same function of their leaves, None if the diagram outgrows its limit."""
    counts = reach(old_cones, old_net)
    for leaf, count in reach(new_cones, new_net).items():
        counts[leaf] = counts.get(leaf, 0) + count
    for leaf in support(old_cones, old_net) | support(new_cones, new_net):
        counts.setdefault(leaf, 0)
    ranked = sorted(counts, key=lambda leaf: (-counts[leaf], leaf))
    manager = Diagram(limit)
    variables = {leaf: manager.variable(level) for level, leaf in enumerate(ranked)}
    try:
        first = Simulation(old, old_cones, variables.__getitem__, manager.true).value(old_net)
        second = Simulation(new, new_cones, variables.__getitem__, manager.true).value(new_net)
    except OverflowError:
        return None
    return first == second


def support(cones, net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = cones.leaf(current)
        if leaf is not None:
            found.add(leaf)
            continue
        instance, _ = cones.netlist.drivers[current]
        master, pins = cones.netlist.instances[instance]
        for pin, value in pins.items():
            if cones.netlist.cells[master]["pins"].get(pin) == "input" and value is not None:
                stack.append(value)
    return found


def order(cones, nets):
    """Gates of the given nets' cones, inputs before outputs, as their output nets."""
    result = []
    seen = set()
    for net in nets:
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                result.append(current)
                continue
            if current in seen or cones.leaf(current) is not None:
                continue
            seen.add(current)
            stack.append((current, True))
            instance, _ = cones.netlist.drivers[current]
            master, pins = cones.netlist.instances[instance]
            for pin, value in pins.items():
                if cones.netlist.cells[master]["pins"].get(pin) == "input" and value is not None:
                    stack.append((value, False))
    return result


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_boundary(name):
            continue
        for pin, net in pins.items():
            if netlist.cells[master]["pins"].get(pin) != "output" and net is not None:
                points[(register_key(name), pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nodes", type=int, default=200000, help="decision diagram nodes for one comparison")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_cones = Cones(old)
    new_cones = Cones(new)
    old_points = endpoints(old)
    new_points = endpoints(new)

    old_names = {register_key(name): name for name in old.instances if old.is_boundary(name)}
    new_names = {register_key(name): name for name in new.instances if new.is_boundary(name)}
    added = sorted(set(new_names) - set(old_names))
    removed = sorted(set(old_names) - set(new_names))

    # Every input pin of a register, a clock gate or a macro is an endpoint.
    # Registers are matched by name, without the suffix that synthesis gives
    # their type; gates and nets are not. An endpoint whose cone has other
    # gates is compared by function, with the leaves that reach the most gates
    # ordered first, and is copied if the comparison outgrows its limit.
    changed = []
    unproved = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
            continue
        if new_cones.signature(net) == old_cones.signature(old_points[key]):
            continue
        same = same_diagram(old, old_cones, old_points[key], new, new_cones, net, args.nodes)
        if same is None:
            unproved.append(key)
        if not same:
            changed.append(key)

    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"cones: the cone of output port {key[1]} changed, which is not handled")

    def layout_name(key):
        return old_names.get(key, new_names.get(key))

    gates = new_cones.gates([new_points[key] for key in changed])
    nets = set()
    lines = []
    for key in added:
        name = new_names[key]
        lines.append(f"register {name} {new.instances[name][0]}")
    for key in removed:
        lines.append(f"removed {old_names[key]}")
    for gate in gates:
        lines.append(f"cell {gate} {new.instances[gate][0]}")
    for gate in gates:
        master, pins = new.instances[gate]
        for pin, net in sorted(pins.items()):
            if net is not None:
                if cells[master]["pins"].get(pin) == "input":
                    net = new_cones.source(net)
                lines.append(f"pin {gate} {pin} {net}")
                nets.add(net)
    for key in added:
        name = new_names[key]
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if net is not None and cells[master]["pins"].get(pin) == "output":
                lines.append(f"pin {name} {pin} {net}")
                nets.add(net)
    for key in changed:
        net = new_cones.source(new_points[key])
        lines.append(f"endpoint {layout_name(key[0])} {key[1]} {net}")
        nets.add(net)
    for net in sorted(nets):
        leaf = new_cones.leaf(net)
        if leaf is None:
            continue
        kind, _, rest = leaf.partition(":")
        if kind == "port":
            lines.append(f"leaf {net} port {rest}")
        elif kind == "pin":
            register, pin = rest.rsplit(":", 1)
            lines.append(f"leaf {net} pin {layout_name(register)} {pin}")
        else:
            raise SystemExit(f"cones: net {net} has no driver")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for key in unproved:
        print(f"cones: copied without a comparison, {len(support(new_cones, new_points[key]))} leaves: {layout_name(key[0])}/{key[1]}")
    print(f"cones: {len(changed)} endpoints changed, {len(added)} registers added, "
          f"{len(removed)} removed, {len(gates)} gates in their cones")
    for key in changed:
        print(f"cones: changed {layout_name(key[0])}/{key[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
