#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

USAGE = "em_check.py --def LAYOUT.def --current ir/NET.current.csv [--current ...] [--lef TECH.lef] [--cell-lef LEF ...]"


class Failure(Exception):
    pass


def default_lef():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


def default_cell_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, f"{macro}.lef") for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")]


def read_supply_pins(paths):
    """Size and supply pin shapes of each cell and macro, by pin name and layer."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        master = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = {"size": None, "pins": collections.defaultdict(list)}
                    pin = layer = None
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin, layer, supply = words[1], None, False
                elif pin and words[0] == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and supply and layer and words[0] == "RECT":
                    values = [float(value) for value in words[1:5]]
                    master["pins"][pin].append((layer, values))
                elif pin and words[:2] == ["END", pin]:
                    pin = layer = None
    return masters


def oriented(box, size, orient, origin):
    """A box of a master's frame in the die, for the placement orientations that rows use."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "S":
        xs, ys = (width - x1, width - x2), (height - y1, height - y2)
    elif orient == "FN":
        xs, ys = (width - x1, width - x2), (y1, y2)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y1, height - y2)
    else:
        raise Failure(f"turned placement {orient} of a supplied component is not handled")
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


def read_technology(path):
    """Layers in stack order with their DC limits, and the cut count of each fixed via."""
    if not os.path.isfile(path):
        raise Failure(f"missing technology LEF {path}")
    layers, vias = [], {}
    layer = via = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = {"name": words[1], "type": None, "limit": None}
                layers.append(layer)
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and re.fullmatch(r"[\d.eE+-]+", words[2]):
                layer["limit"] = float(words[2])
            elif layer and words[:2] == ["END", layer["name"]]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = {"name": words[1], "layers": [], "cuts": 0}
                vias[words[1]] = via
            elif via and words[0] == "LAYER":
                via["layers"].append(words[1])
            elif via and words[0] == "RECT":
                via.setdefault("rects", collections.Counter())[via["layers"][-1]] += 1
                via.setdefault("boxes", []).append([float(value) for value in words[1:5]])
            elif via and words[:2] == ["END", via["name"]]:
                via = None
    cut_types = {entry["name"]: entry["type"] for entry in layers}
    for entry in vias.values():
        cuts = [name for name in entry["layers"] if cut_types.get(name) == "CUT"]
        entry["cut"] = cuts[0] if cuts else None
        entry["cuts"] = entry.get("rects", {}).get(entry["cut"], 0)
    return layers, vias


def bounding(boxes):
    if not boxes:
        return (0.0, 0.0, 0.0, 0.0)
    return (min(min(box[0], box[2]) for box in boxes), min(min(box[1], box[3]) for box in boxes),
            max(max(box[0], box[2]) for box in boxes), max(max(box[1], box[3]) for box in boxes))


class Grid:
    """Boxes bucketed on a coarse grid, so that a point finds its neighbours quickly."""

    def __init__(self, pitch=20.0):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // self.pitch), int(box[2] // self.pitch) + 1):
            for j in range(int(box[1] // self.pitch), int(box[3] // self.pitch) + 1):
                self.buckets[(i, j)].append((box, item))

    def near(self, point, reach=0.0):
        found = []
        for i in range(int((point[0] - reach) // self.pitch), int((point[0] + reach) // self.pitch) + 1):
            for j in range(int((point[1] - reach) // self.pitch), int((point[1] + reach) // self.pitch) + 1):
                found.extend(self.buckets.get((i, j), []))
        return found


def read_layout(path, technology_vias, masters):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Failure(f"{path} has no UNITS line")
    scale = float(units.group(1))

    vias = {name: {"cut": entry["cut"], "cuts": entry["cuts"], "box": bounding(entry.get("boxes", []))}
            for name, entry in technology_vias.items()}
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
        if layers:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = [float(value) / scale for value in re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry)
            spacing = [float(value) / scale for value in spacing.groups()] if spacing else [0.0, 0.0]
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
            enclosure = [float(value) / scale for value in enclosure.groups()] if enclosure else [0.0] * 4
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
            vias[name] = {"cut": layers.group(2), "cuts": rows * columns, "box": (-half_x, -half_y, half_x, half_y)}
        else:
            cuts = collections.Counter(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry))
            boxes = [[float(value) / scale for value in found] for found in
                     re.findall(r"\+\s*RECT\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            vias[name] = {"cut": None, "rects": cuts, "box": bounding(boxes)}

    # placed components, for the supply pins of cells and macros
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    components = []
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if place:
            components.append((words[1], words[2], (float(place.group(1)) / scale, float(place.group(2)) / scale), place.group(3)))

    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no SPECIALNETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        wires, placed, pins = collections.defaultdict(Grid), Grid(), collections.defaultdict(Grid)
        nets[words[1]] = (wires, placed, pins)

        # supply pins that the net's connections name, such as ( * VDD ) or ( u_ram VDD! )
        head = re.split(r"\+", entry, maxsplit=1)[0]
        every, named = set(), set()
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "*":
                every.add(pin)
            elif instance != "PIN":
                named.add((instance, pin))
        for name, master_name, origin, orient in components:
            master = masters.get(master_name)
            if not master or not master["pins"]:
                continue
            for pin, shapes in master["pins"].items():
                if pin not in every and (name, pin) not in named:
                    continue
                if master["size"] is None:
                    raise Failure(f"LEF gives no size for {master_name}")
                for layer, box in shapes:
                    box = oriented(box, master["size"], orient, origin)
                    pins[layer].add(box, (box, name))
        routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\sNEW\s", entry)[1:]
        for chunk in routing:
            tokens = re.findall(r"\(|\)|[^\s()]+", chunk)
            if not tokens:
                continue
            layer = tokens[0]
            if layer == "+":
                continue
            width = float(tokens[1]) / scale if len(tokens) > 1 and re.fullmatch(r"\d+", tokens[1]) else 0.0
            points = []
            position = 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
                    y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
                    points.append((x, y))
                    position = close + 1
                    continue
                if token == "+":
                    position += 2
                    continue
                if token in vias and points:
                    x, y = points[-1]
                    box = vias[token]["box"]
                    placed.add((x + box[0], y + box[1], x + box[2], y + box[3]), (token, points[-1]))
                position += 1
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                wires[layer].add(box, box)
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            values = [float(value) / scale for value in rect.groups()[1:]]
            box = bounding([values])
            wires[rect.group(1)].add(box, box)
    return vias, nets


def outside(point, box):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0.0)


def inside(point, box, slack=1e-3):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def across_shapes(grids, ends, step=0.02):
    """Narrowest side of the shapes that a segment crosses, or None where a point of it lies on no shape."""
    length = max(abs(ends[1][0] - ends[0][0]), abs(ends[1][1] - ends[0][1]))
    count = max(1, int(length / step))
    nearby = [box for grid in grids for end in ends for box, _ in grid.near(end, length)]
    crossed = set()
    for index in range(count + 1):
        point = (ends[0][0] + (ends[1][0] - ends[0][0]) * index / count, ends[0][1] + (ends[1][1] - ends[0][1]) * index / count)
        holding = [box for box in nearby if inside(point, box)]
        if not holding:
            return None
        crossed.update(holding)
    return min(min(box[2] - box[0], box[3] - box[1]) for box in crossed)


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="DC electromigration of the supply grid against the LEF's limits.")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the ir check read")
    parser.add_argument("--current", action="append", required=True, help="ir/NET.current.csv, in amperes")
    parser.add_argument("--lef", default=default_lef(), help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", action="append", help="cell and macro LEF for supply pins (default: the kit's cells and SRAMs)")
    parser.add_argument("--via-reach", type=float, default=2.0, help="farthest a via node may lie from its via, in um")
    arguments = parser.parse_args()

    try:
        layers, technology_vias = read_technology(arguments.lef)
        names = [layer["name"] for layer in layers]
        limits = {layer["name"]: layer["limit"] for layer in layers}
        kinds = {layer["name"]: layer["type"] for layer in layers}
        masters = read_supply_pins(arguments.cell_lef or default_cell_lefs())
        vias, nets = read_layout(arguments.layout, technology_vias, masters)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("FAIL em_check: could not judge")
        return 1

    problems = []
    worst = {}
    rows = violations = on_pins = 0
    for path in arguments.current:
        net = re.sub(r"\.current\.csv$", "", os.path.basename(path))
        if not os.path.isfile(path):
            problems.append(f"missing current file {path}")
            continue
        if net not in nets:
            problems.append(f"{path}: net {net} has no special wiring in the DEF")
            continue
        wires, placed, pins = nets[net]
        unmatched = []
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                problems.append(f"{path}: unexpected header {header}")
                continue
            for line, row in enumerate(reader, start=2):
                try:
                    first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except (ValueError, IndexError):
                    problems.append(f"{path}:{line}: unreadable row {row}")
                    continue
                rows += 1
                milliamperes = amperes * 1e3
                if first[0] == second[0]:
                    layer = first[0]
                    ends = (first[1:], second[1:])
                    covering = [box for box, _ in wires[layer].near(ends[0]) if inside(ends[0], box) and inside(ends[1], box)]
                    on_pin = not covering
                    if on_pin:
                        covering = [box for box, _ in pins[layer].near(ends[0]) if inside(ends[0], box) and inside(ends[1], box)]
                    across = 1 if abs(first[1] - second[1]) >= abs(first[2] - second[2]) else 0
                    if covering and ends[0] == ends[1]:
                        width = max(min(box[2] - box[0], box[3] - box[1]) for box in covering)
                    elif covering:
                        width = max(box[across + 2] - box[across] for box in covering)
                    else:
                        # The solver joins nodes across touching shapes, such as a pin's finger, the rail and the
                        # next cell's finger, so such a segment is judged by the narrowest shape that it crosses.
                        width = across_shapes((wires[layer], pins[layer]), ends)
                        if width is None:
                            unmatched.append(f"{layer} ({first[1]}, {first[2]}) to ({second[1]}, {second[2]})")
                            continue
                    if on_pin:
                        on_pins += 1
                    subject, capacity = layer, width
                else:
                    if first[0] not in names or second[0] not in names:
                        unmatched.append(f"unknown layers {first[0]}, {second[0]}")
                        continue
                    low, high = sorted((names.index(first[0]), names.index(second[0])))
                    between = [name for name in names[low + 1:high] if kinds[name] == "CUT"]
                    if len(between) != 1:
                        unmatched.append(f"via {first} to {second}")
                        continue
                    subject = between[0]
                    # The solver's via nodes sit on each layer's own node grid, and a coarse upper grid can put the
                    # upper node several um from the via, so take the via on that cut nearest to either node.
                    candidates = collections.defaultdict(int)
                    nearby = {(box, item) for box, item in placed.near(first[1:], arguments.via_reach) + placed.near(second[1:], arguments.via_reach)}
                    for box, (name, spot) in nearby:
                        via = vias[name]
                        cuts = via["cuts"] if via.get("cut") == subject else via.get("rects", {}).get(subject, 0)
                        distance = min(outside(first[1:], box), outside(second[1:], box))
                        if cuts and distance <= arguments.via_reach:
                            candidates[(round(distance, 3), spot)] += cuts
                    closest = min((key[0] for key in candidates), default=None)
                    capacity = min((cuts for key, cuts in candidates.items() if key[0] == closest), default=0)
                    if capacity == 0:
                        unmatched.append(f"{subject} at ({first[1]}, {first[2]})")
                        continue
                limit = limits.get(subject)
                if limit is None:
                    problems.append(f"layer {subject} has no DCCURRENTDENSITY in the LEF")
                    continue
                # routing layers are limited per um of width, cut layers per cut
                density = milliamperes / capacity
                ratio = density / limit
                if ratio > worst.get(subject, (0,))[0]:
                    worst[subject] = (ratio, density, f"{net} {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
                if ratio > 1:
                    violations += 1
        if unmatched:
            problems.append(f"{path}: {len(unmatched)} segments match no wire or via of the DEF, such as {unmatched[0]}")

    if rows == 0:
        problems.append("no current was read")
    for layer in names:
        if layer in worst:
            ratio, density, where = worst[layer]
            unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
            print(f"FIGURE em_{layer}_density {density:.4g} {unit} (limit {limits[layer]:g}, {100 * ratio:.1f}%) at {where}")
    overall = max((entry[0] for entry in worst.values()), default=0.0)
    print(f"FIGURE em_segments {rows}")
    print(f"FIGURE em_segments_on_pins {on_pins}")
    print(f"FIGURE em_worst_pct {100 * overall:.1f}")
    print(f"FIGURE em_violations {violations}")
    if violations:
        problems.append(f"{violations} segments exceed the LEF's DC current density")
    for problem in problems:
        print(f"ERROR {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"{verdict} em_check: DC current density within the technology LEF's limits (worst {100 * overall:.1f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
