#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

USAGE = "xbar_latency.py --top TOP.v --tile TILE.v [--liberty LIB ...] [--limit 4]"

GROUPS = {"xs": "spread", "xd": "deliver", "cr": "credits", "vq": "status"}
CROSSBAR_PIN = re.compile(r"^(xs|xd|cr|vq)_(out|in)([01])(\[\d+\])?$")


class Failure(Exception):
    pass


def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    names = [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"):
        names.append(os.path.join(sram, f"{macro}_slow_1p08V_125C.lib"))
    return names


# liberty: pin directions and the data pins of sequential cells

LIBERTY_ITEM = re.compile(r"(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")


def read_liberty(path, cells):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, key, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = {"dir": {}, "clock": set(), "async": set(), "test": set(), "sequential": False}
            elif cell is not None and group in ("ff", "latch", "memory", "statetable"):
                if not any(kind == "test_cell" for kind, _ in stack):
                    cell["sequential"] = True
            continue
        if match.group(0) == "}":
            if stack:
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        kinds = [kind for kind, _ in stack]
        inside_test = "test_cell" in kinds
        owner = stack[-1]
        base = re.sub(r"\[.*$", "", owner[1])
        if owner[0] in ("pin", "bus") and not inside_test:
            if key == "direction":
                cell["dir"].setdefault(base, value)
            elif key == "clock" and value == "true":
                cell["clock"].add(base)
        elif owner[0] in ("pin", "bus") and inside_test and key == "signal_type":
            if value in ("test_scan_in", "test_scan_enable", "test_scan_in_inverted", "test_scan_clock"):
                cell["test"].add(base)
        elif owner[0] in ("ff", "latch") and key in ("clear", "preset") and not inside_test:
            cell["async"].update(re.findall(r"[A-Za-z_]\w*", value))
    return cells


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        bits = "".join(digit * width[base] if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width[base])
                       for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["$const" + bit.replace("z", "x").replace("?", "x") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inner = tokens[position + 1:close]
        if ":" not in inner:
            raise Failure(f"cannot read range {' '.join(inner)}")
        split = inner.index(":")
        return (int("".join(inner[:split])), int("".join(inner[split + 1:]))), close + 1
    return None, position


def parse_expression(module, tokens, position):
    """Bits of the expression at position, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
            count = int(tokens[position])
            inner, position = parse_expression(module, tokens, position + 1)
            if tokens[position] != "}":
                raise Failure(f"{module.name}: unreadable replication")
            return inner * count, position + 1
        while True:
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] == "}":
                return bits, position + 1
            raise Failure(f"{module.name}: unreadable concatenation near {tokens[position]}")
    if "'" in token:
        return constant_bits(token), position + 1
    if re.fullmatch(r"\d+", token):
        return ["$const" + bit for bit in bin(int(token))[2:]], position + 1
    if token in ("(", ")", "{", "}", ",", ";", ".", "=", ":", "[", "]", "#"):
        raise Failure(f"{module.name}: unexpected {token!r} in a connection")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inner = tokens[position + 1:close]
        position = close + 1
        if ":" in inner:
            split = inner.index(":")
            high, low = int("".join(inner[:split])), int("".join(inner[split + 1:]))
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position
        return [f"{token}[{''.join(inner)}]"], position
    return module.bits(token), position


def parse_declaration(module, statement):
    kind = statement[0]
    position = 1
    while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed", "tri"):
        position += 1
    span, position = parse_range(statement, position)
    names = [token for token in statement[position:] if token != ","]
    for name in names:
        if span:
            module.ranges[name] = span
        if kind in ("input", "output", "inout"):
            module.direction[name] = kind
            if name not in module.ports:
                module.ports.append(name)


def parse_instance(module, statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = statement[position]
    if statement[position + 1] != "(":
        raise Failure(f"{module.name}: cannot read the statement '{' '.join(statement[:8])} ...'")
    position += 2
    connections = []
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise Failure(f"{module.name}: instance {name} uses positional connections")
        pin = statement[position + 1]
        if statement[position + 2] != "(":
            raise Failure(f"{module.name}: instance {name} pin {pin} is unreadable")
        position += 3
        if statement[position] == ")":
            bits = []
        else:
            bits, position = parse_expression(module, statement, position)
        if statement[position] != ")":
            raise Failure(f"{module.name}: instance {name} pin {pin} is unreadable")
        position += 1
        connections.append((pin, bits))
    module.instances.append((cell, name, connections))


def read_verilog(path, modules):
    tokens = tokenize(path)
    module = None
    statement = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            if len(statement) > 2 and statement[2] == "(":
                header = statement[3:-1]
                if any(word in ("input", "output", "inout") for word in header):
                    for part in " ".join(header).replace(" , input", " ;input").replace(" , output", " ;output") \
                                                .replace(" , inout", " ;inout").split(";"):
                        words = part.split()
                        if words:
                            parse_declaration(module, words)
                else:
                    module.ports = [word for word in header if word != ","]
        elif module is None:
            raise Failure(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in ("input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1"):
            parse_declaration(module, statement)
        elif head == "assign":
            body = statement[1:]
            start = 0
            while start < len(body):
                equal = body.index("=", start)
                left, after = parse_expression(module, body, start)
                right, after = parse_expression(module, body, equal + 1)
                if len(left) != len(right):
                    right = (["$const0"] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
                start = after + 1 if after < len(body) and body[after] == "," else len(body)
        elif head in ("parameter", "localparam", "timescale", "specify", "endspecify", "defparam"):
            continue
        else:
            parse_instance(module, statement)
        statement = []
    if module is not None:
        raise Failure(f"{path}: module {module.name} has no endmodule")
    return modules


# flat netlist graph

class Netlist:
    """One flattened module: leaf instances, their pins and the nets between them."""

    def __init__(self, modules, top, cells, boxes):
        if top not in modules:
            raise Failure(f"module {top} is not in the netlist")
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.cells = cells
        self.boxes = boxes
        self.unknown = set()
        self.expand(modules, self.top, "", {})
        self.index()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("$const"):
            first, second = second, first
        self.parent[first] = second

    def expand(self, modules, module, prefix, binding):
        def net(bit):
            if bit.startswith("$const"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.leaves.append((prefix + "assign:" + left, "$buffer", [("A", "input", net(right)), ("X", "output", net(left))]))
        for cell, name, connections in module.instances:
            if cell in modules and cell not in self.boxes:
                child = modules[cell]
                inner = {}
                for pin, bits in connections:
                    for port_bit, bit in zip(child.bits(pin), bits):
                        inner[port_bit] = net(bit)
                self.expand(modules, child, prefix + name + "/", inner)
                continue
            if cell in self.boxes:
                direction = self.boxes[cell]
            elif cell in self.cells:
                direction = self.cells[cell]["dir"]
            else:
                if connections:
                    self.unknown.add(cell)
                continue
            pins = []
            for pin, bits in connections:
                kind = direction.get(pin)
                if kind is None:
                    raise Failure(f"cell {cell} has no pin {pin} (instance {prefix}{name})")
                for offset, bit in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else pin
                    pins.append((pin_bit, kind, net(bit)))
            self.leaves.append((prefix + name, cell, pins))

    def index(self):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for number, (name, cell, pins) in enumerate(self.leaves):
            for pin, kind, net in pins:
                net = self.find(net)
                if kind == "output" or kind == "inout":
                    self.drivers[net].append((number, pin))
                if kind == "input" or kind == "inout":
                    self.loads[net].append((number, pin))
        self.port_nets = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_nets[bit] = self.find(bit)

    def info(self, number):
        cell = self.leaves[number][1]
        return self.cells.get(cell)

    def is_register(self, number):
        info = self.info(number)
        return bool(info and (info["sequential"] or info["clock"]))

    def data_pin(self, number, pin):
        info = self.info(number)
        base = re.sub(r"\[.*$", "", pin)
        return base not in info["clock"] | info["async"] | info["test"]

    def inputs_of(self, number):
        return [(pin, self.find(net)) for pin, kind, net in self.leaves[number][2] if kind == "input"]

    def outputs_of(self, number):
        return [(pin, self.find(net)) for pin, kind, net in self.leaves[number][2] if kind in ("output", "inout")]


def backward_cone(netlist, net):
    """Registers, input ports and constants that reach net through logic alone."""
    registers, ports, constants = set(), set(), False
    inputs = {netlist.port_nets[bit]: bit for bit in netlist.port_nets
              if netlist.top.direction.get(re.sub(r"\[.*$", "", bit)) == "input"}
    seen = set()
    work = [net]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("$const"):
            constants = True
        if net in inputs:
            ports.add(inputs[net])
        for number, _ in netlist.drivers.get(net, []):
            if netlist.is_register(number):
                registers.add(number)
            elif netlist.leaves[number][1] in netlist.boxes:
                ports.add(netlist.leaves[number][0])
            else:
                inputs_of = netlist.inputs_of(number)
                if not inputs_of:
                    constants = True
                work.extend(other for _, other in inputs_of)
    return registers, ports, constants


def forward_cone(netlist, net, stop):
    """Registers whose data pins net reaches through logic alone, and the stop pins (box inputs, output ports) on the way."""
    registers, ends = set(), set()
    outputs = {netlist.port_nets[bit]: bit for bit in netlist.port_nets
               if netlist.top.direction.get(re.sub(r"\[.*$", "", bit)) == "output"}
    seen = set()
    work = [net]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            ends.add(("port", outputs[net]))
        for number, pin in netlist.loads.get(net, []):
            cell = netlist.leaves[number][1]
            if cell in netlist.boxes:
                if stop(cell, pin):
                    ends.add((netlist.leaves[number][0], pin))
            elif netlist.is_register(number):
                if netlist.data_pin(number, pin):
                    registers.add(number)
            else:
                work.extend(other for _, other in netlist.outputs_of(number))
    return registers, ends


# the tile: port registers behind each crossbar pin

def tile_ports(tile_netlist):
    result = {}
    for bit, net in tile_netlist.port_nets.items():
        match = CROSSBAR_PIN.match(bit)
        if not match:
            continue
        if match.group(2) == "out":
            registers, ports, constant = backward_cone(tile_netlist, net)
            result[bit] = {"registers": len(registers), "through": sorted(ports), "constant": constant and not registers}
        else:
            registers, ends = forward_cone(tile_netlist, net, lambda cell, pin: False)
            result[bit] = {"registers": len(registers), "through": sorted(end[1] for end in ends if end[0] == "port"),
                           "constant": False}
    return result


# the spine: register depth from each tile output pin to each tile input pin

def spine_paths(top_netlist, tile_cell, limit):
    def crossbar_input(cell, pin):
        match = CROSSBAR_PIN.match(pin)
        return cell == tile_cell and bool(match) and match.group(2) == "in"

    starts = {}
    for number, (name, cell, pins) in enumerate(top_netlist.leaves):
        if cell != tile_cell:
            continue
        for pin, kind, net in pins:
            match = CROSSBAR_PIN.match(pin)
            if match and match.group(2) == "out":
                starts[(name, pin)] = top_netlist.find(net)

    cones = {}

    def cone_of_register(number):
        if number not in cones:
            registers, ends = set(), set()
            for _, net in top_netlist.outputs_of(number):
                more, reached = forward_cone(top_netlist, net, crossbar_input)
                registers |= more
                ends |= reached
            registers.discard(number)
            cones[number] = (registers, {end for end in ends if end[0] != "port"})
        return cones[number]

    paths = {}
    loops = []
    for start, net in sorted(starts.items()):
        registers, ends = forward_cone(top_netlist, net, crossbar_input)
        depth = {end: [0, 0] for end in ends if end[0] != "port"}
        # longest and shortest register count by depth-first search along simple paths
        stack = [(register, 1, (register,)) for register in registers]
        while stack:
            register, count, trail = stack.pop()
            if count > limit:
                loops.append((start, [top_netlist.leaves[number][0] for number in trail]))
                continue
            following, reached = cone_of_register(register)
            for end in reached:
                low, high = depth.get(end, [count, count])
                depth[end] = [min(low, count), max(high, count)]
            for other in following:
                if other in trail:
                    loops.append((start, [top_netlist.leaves[number][0] for number in trail + (other,)]))
                    continue
                stack.append((other, count + 1, trail + (other,)))
        paths[start] = depth
    return starts, paths, loops


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Counts the registers on every crossbar path.")
    parser.add_argument("--top", required=True, help="final netlist of the top, with the tile as a macro")
    parser.add_argument("--tile", required=True, help="final netlist of the tile")
    parser.add_argument("--liberty", action="append", help="Liberty files of the cells (default: the kit's slow corner)")
    parser.add_argument("--top-module", default="ebs_top")
    parser.add_argument("--tile-module", default="ebs_tile")
    parser.add_argument("--limit", type=int, default=4, help="most registers a path may hold")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty or default_liberty():
            if not os.path.isfile(path):
                raise Failure(f"missing Liberty file {path}")
            read_liberty(path, cells)
        for path in (arguments.top, arguments.tile):
            if not os.path.isfile(path):
                raise Failure(f"missing netlist {path}")

        tile_modules = read_verilog(arguments.tile, {})
        tile_netlist = Netlist(tile_modules, arguments.tile_module, cells, {})
        if tile_netlist.unknown:
            raise Failure(f"tile netlist: cells without a Liberty view: {', '.join(sorted(tile_netlist.unknown))}")
        tile = tile_netlist.top
        box = {}
        for port in tile.ports:
            box[port] = tile.direction[port]

        top_modules = read_verilog(arguments.top, {})
        top_modules.pop(arguments.tile_module, None)
        top_netlist = Netlist(top_modules, arguments.top_module, cells, {arguments.tile_module: box})
        if top_netlist.unknown:
            raise Failure(f"top netlist: cells without a Liberty view: {', '.join(sorted(top_netlist.unknown))}")

        ports = tile_ports(tile_netlist)
        starts, paths, loops = spine_paths(top_netlist, arguments.tile_module, arguments.limit + 2)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("FAIL xbar_latency: could not count")
        return 1

    problems = []
    counts = collections.defaultdict(list)
    constant_outputs = unread_inputs = dangling = 0
    for (instance, pin), reached in sorted(paths.items()):
        group = GROUPS[pin[:2]]
        source = ports.get(pin)
        if source is None:
            problems.append(f"{instance}/{pin} is no port of the tile netlist")
            continue
        if source["constant"]:
            constant_outputs += 1
            continue
        if source["through"]:
            problems.append(f"{instance}/{pin} is driven from tile input {source['through'][0]} through logic alone")
        if source["registers"] == 0:
            problems.append(f"{instance}/{pin} is driven by no register in the tile")
            continue
        if not reached:
            dangling += 1
            continue
        for (target, target_pin), (low, high) in sorted(reached.items()):
            sink = ports.get(target_pin)
            if sink is None:
                problems.append(f"{target}/{target_pin} is no port of the tile netlist")
                continue
            if sink["registers"] == 0:
                unread_inputs += 1
                continue
            if sink["through"]:
                problems.append(f"{target}/{target_pin} reaches tile output {sink['through'][0]} through logic alone")
            total = 1 + high + 1
            counts[group].append((total, 1 + low + 1, f"{instance}/{pin} -> {target}/{target_pin}"))
    for start, trail in loops[:5]:
        problems.append(f"{start[0]}/{start[1]}: register loop or chain longer than the limit: {' -> '.join(trail[:8])}")
    if loops:
        problems.append(f"{len(loops)} register loops or over-long chains on crossbar paths")

    print(f"FIGURE xbar_start_pins {len(starts)}")
    print(f"FIGURE xbar_constant_outputs {constant_outputs}")
    print(f"FIGURE xbar_outputs_reaching_no_tile {dangling}")
    print(f"FIGURE xbar_paths_into_unread_inputs {unread_inputs}")
    worst = 0
    for group in GROUPS.values():
        found = counts.get(group, [])
        if not found:
            problems.append(f"no {group} path found")
            print(f"FIGURE {group}_paths 0")
            continue
        high = max(found)
        low = min(entry[1] for entry in found)
        worst = max(worst, high[0])
        print(f"FIGURE {group}_paths {len(found)}")
        print(f"FIGURE {group}_registers_max {high[0]}")
        print(f"FIGURE {group}_registers_min {low}")
        print(f"PATH {group} worst {high[2]} ({high[0]} registers)")
        for total, _, text in found:
            if total > arguments.limit:
                problems.append(f"{text}: {total} registers")
    print(f"FIGURE xbar_registers_max {worst}")
    for problem in problems[:40]:
        print(f"ERROR {problem}")
    if len(problems) > 40:
        print(f"ERROR ... and {len(problems) - 40} more")
    verdict = "PASS" if not problems else "FAIL"
    print(f"{verdict} xbar_latency: at most {arguments.limit} registers on every crossbar path (worst {worst})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
