#!/usr/bin/env python3
import argparse
import os
import re
import sys

USAGE = "channels.py --def LAYOUT.def [--lef LEF ...] [--max-channel 50] [--utilization 62 --tolerance 1]"

TURNED = ("E", "W", "FE", "FW", "R90", "R270", "MX90", "MY90")


class Failure(Exception):
    pass


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, f"{macro}.lef") for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")]


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        name = kind = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": None}
                    else:
                        sites[name] = None
                elif name and words[0] == "CLASS" and kind == "MACRO" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and words[:2] == ["END", name]:
                    name = kind = None
    return macros, sites


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M)
    if not units or not design:
        raise Failure(f"{path} has no UNITS or DESIGN line")
    scale = float(units.group(1))
    rows = [(words[2], float(words[3]) / scale, float(words[4]) / scale, int(words[7]), int(words[9]))
            for words in (line.split() for line in text.splitlines()) if words[:1] == ["ROW"] and len(words) >= 10]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        components.append({"name": words[1], "master": words[2],
                           "place": (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None})
    if len(components) != int(section.group(1)):
        raise Failure(f"COMPONENTS says {section.group(1)} but {len(components)} were read")
    blockages = []
    section = re.search(r"^\s*BLOCKAGES\s+(\d+)\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(2).split(";") if section else []):
        words = entry.split()
        if not words or words[:2] != ["-", "PLACEMENT"]:
            continue
        # soft and partial blockages still take cells
        if "+" in words and any(word in ("SOFT", "PARTIAL") for word in words):
            continue
        boxes = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not boxes:
            raise Failure(f"unreadable placement blockage: {' '.join(words[:8])}")
        for box in boxes:
            x1, y1, x2, y2 = (float(value) / scale for value in box)
            blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return design.group(1), rows, components, blockages


def box_of(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def covered(region, boxes):
    """Area of region under the union of boxes."""
    clipped = [(max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3])) for box in boxes]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def channels(blocks):
    found = []
    for first_name, first in blocks:
        for second_name, second in blocks:
            if first_name == second_name:
                continue
            # second lies east of first, or north of it
            for axis in (0, 1):
                other = 1 - axis
                gap = second[axis] - first[axis + 2]
                low, high = max(first[other], second[other]), min(first[other + 2], second[other + 2])
                if gap < 0 or high <= low:
                    continue
                region = [0.0] * 4
                region[axis], region[axis + 2] = first[axis + 2], second[axis]
                region[other], region[other + 2] = low, high
                blocked = any(overlap(region, box) > 0 for name, box in blocks if name not in (first_name, second_name))
                if not blocked:
                    found.append((first_name, second_name, "east" if axis == 0 else "north", gap, tuple(region)))
    return found


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Channel widths between macros, and utilization.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the tile or the top")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, cells and SRAMs)")
    parser.add_argument("--max-channel", type=float, default=50.0, help="widest plain channel in um")
    parser.add_argument("--plain-density", type=float, default=0.10,
                        help="a channel whose cells fill less than this share of it is plain")
    parser.add_argument("--utilization", type=float, default=62.0, help="tile utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from it in points")
    parser.add_argument("--tile", default="ebs_tile", help="the tile's design name")
    arguments = parser.parse_args()

    problems = []
    try:
        macros, sites = read_lefs(arguments.lef or default_lefs())
        design, rows, components, blockages = read_def(arguments.layout)
        unknown = sorted({part["master"] for part in components if part["master"] not in macros or not macros[part["master"]]["size"]})
        if unknown:
            raise Failure(f"masters missing from the LEF: {', '.join(unknown[:10])}")
        unplaced = [part["name"] for part in components if part["place"] is None]
        if unplaced:
            raise Failure(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        blocks = [(part["name"], box_of(part, macros)) for part in components if macros[part["master"]]["class"].startswith("BLOCK")]
        cells = [(box_of(part, macros), part["master"]) for part in components
                 if macros[part["master"]]["class"].startswith("CORE")
                 and macros[part["master"]]["class"] not in ("CORE SPACER", "CORE WELLTAP")
                 and not re.search(r"(fill|decap)", part["master"])]
        if len(blocks) < 2:
            raise Failure(f"{design} has {len(blocks)} macros, so no channel between them")
        missing_sites = sorted({row[0] for row in rows if not sites.get(row[0])})
        if missing_sites:
            raise Failure(f"sites missing from the LEF: {', '.join(missing_sites)}")
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("FAIL channels: could not measure")
        return 1

    kind = "tile" if design == arguments.tile else "top"
    plain_widths = []
    for first, second, side, gap, region in channels(blocks):
        area = (region[2] - region[0]) * (region[3] - region[1])
        filled = sum(overlap(region, box) for box, _ in cells)
        density = filled / area if area > 0 else 0.0
        plain = density < arguments.plain_density
        label = "plain" if plain else "logic"
        print(f"CHANNEL {label} {first} {side} {second} width {gap:.2f} um density {100 * density:.1f}%")
        if plain:
            plain_widths.append(gap)
            if gap > arguments.max_channel:
                problems.append(f"plain channel {first} to {second} is {gap:.2f} um wide")
    print(f"FIGURE {kind}_macros {len(blocks)}")
    print(f"FIGURE {kind}_plain_channels {len(plain_widths)}")
    print(f"FIGURE {kind}_plain_channel_max_um {max(plain_widths) if plain_widths else 0:.2f}")

    # rows under macros and hard placement blockages (the macros' keep-outs) are not placeable
    row_area = 0.0
    obstacles = [box for _, box in blocks] + blockages
    for site, x, y, count_x, count_y in rows:
        width, height = sites[site]
        row = (x, y, x + width * count_x, y + height * count_y)
        row_area += (row[2] - row[0]) * (row[3] - row[1]) - covered(row, obstacles)
    print(f"FIGURE {kind}_placement_blockages {len(blockages)}")
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box, _ in cells)
    if row_area <= 0:
        print("ERROR the DEF has no placeable row area")
        print("FAIL channels: could not measure")
        return 1
    utilization = 100.0 * cell_area / row_area
    print(f"FIGURE {kind}_cell_area_um2 {cell_area:.1f}")
    print(f"FIGURE {kind}_placeable_area_um2 {row_area:.1f}")
    print(f"FIGURE {kind}_utilization_pct {utilization:.2f}")
    if kind == "tile" and abs(utilization - arguments.utilization) > arguments.tolerance:
        problems.append(f"tile utilization {utilization:.2f}% is not within {arguments.tolerance} of {arguments.utilization}%")

    for problem in problems:
        print(f"ERROR {problem}")
    verdict = "PASS" if not problems else "FAIL"
    target = f"; utilization {arguments.utilization}% +- {arguments.tolerance}" if kind == "tile" else ""
    print(f"{verdict} channels: plain channels of {design} at most {arguments.max_channel} um{target}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
