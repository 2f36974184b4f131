#!/usr/bin/env python3
import argparse
import re
import sys

USAGE = "htree_leaves.py --def LAYOUT.def [--nets htree_leaf_nw,...] [--clock-layers Metal5,TopMetal1] [--pin-stub 2.0]"

# layers of the kit, lowest first
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Failure(Exception):
    pass


def net_routes(path, names):
    routes = {}
    current = None
    text = []
    with open(path) as stream:
        in_nets = False
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-" and len(words) > 1:
                current = words[1] if words[1] in names else None
                if current:
                    text = [line]
            elif current:
                text.append(line)
            if current and line.rstrip().endswith(";"):
                routes[current] = " ".join(text)
                current = None
    return routes


# The wire of a net as (layer, length in um) for every segment, and the vias by name.
def segments(route, units):
    wires = []
    vias = []
    body = route.split("+ ROUTED", 1)
    if len(body) < 2:
        raise Failure("no ROUTED wiring")
    for part in re.split(r"\bNEW\b", body[1]):
        part = part.strip().rstrip(";").strip()
        if not part:
            continue
        match = re.match(r"(\w+)\s+(.*)$", part)
        if not match or match.group(1) not in LAYERS:
            raise Failure(f"unparsed route part '{part}'")
        layer, rest = match.groups()
        if "RECT" in rest:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        tail = re.sub(r"\([^)]*\)", "", rest).split()
        if tail:
            vias.append((layer, tail[0]))
        coordinates = []
        for x_text, y_text in points:
            x = coordinates[-1][0] if x_text == "*" else int(x_text)
            y = coordinates[-1][1] if y_text == "*" else int(y_text)
            coordinates.append((x, y))
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            length = (abs(x1 - x0) + abs(y1 - y0)) / units
            if length > 0:
                wires.append((layer, length))
    return wires, vias


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", default="htree_leaf_nw,htree_leaf_ne,htree_leaf_sw,htree_leaf_se")
    parser.add_argument("--clock-layers", default="Metal5,TopMetal1")
    parser.add_argument("--pin-stub", type=float, default=2.0)
    arguments = parser.parse_args()
    names = arguments.nets.split(",")
    clock_layers = arguments.clock_layers.split(",")
    lowest = min(LAYERS.index(layer) for layer in clock_layers)
    failures = 0
    try:
        units = None
        with open(arguments.layout) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    break
        if not units:
            raise Failure("no UNITS line in the DEF")
        routes = net_routes(arguments.layout, set(names))
        for name in names:
            if name not in routes:
                raise Failure(f"net {name} is not in the DEF")
            wires, vias = segments(routes[name], units)
            by_layer = {}
            for layer, length in wires:
                by_layer[layer] = by_layer.get(layer, 0.0) + length
            low = sum(length for layer, length in wires if LAYERS.index(layer) < lowest)
            longest_low = max([length for layer, length in wires if LAYERS.index(layer) < lowest], default=0.0)
            total = sum(by_layer.values())
            layers = ", ".join(f"{layer} {by_layer[layer]:.2f}" for layer in LAYERS if layer in by_layer)
            verdict = "PASS" if low <= arguments.pin_stub and total > 0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name}: {total:.2f} um of wire ({layers} um), {low:.2f} um below "
                  f"{LAYERS[lowest]} (longest piece {longest_low:.2f} um), {len(vias)} vias")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL htree_leaves: {error}")
        return 1
    print(f"htree_leaves: {len(names) - failures} of {len(names)} leaf nets within {arguments.pin_stub} um "
          f"of wire below {LAYERS[lowest]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
