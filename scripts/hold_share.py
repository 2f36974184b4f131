#!/usr/bin/env python3
import argparse
import os
import re
import sys

USAGE = "hold_share.py --def LAYOUT.def [--tile-def TILE.def [--tiles 4]] [--lef LEF ...] [--pattern REGEX] [--limit 2.0]"


class Failure(Exception):
    pass


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, f"{macro}.lef") for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")]


def read_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": "", "area": None}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_components(path):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"unreadable component: {' '.join(words[:6])}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise Failure(f"COMPONENTS says {section.group(1)} but {len(components)} were read")
    return components


def standard_cell(macro, name):
    kind = macro["class"]
    if not kind.startswith("CORE"):
        return False
    if kind in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP") or re.search(r"(fill|decap)", name):
        return False
    return True


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Share of cell area that hold repair inserted.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, cells and SRAMs)")
    parser.add_argument("--pattern", default=r"(^|/)hold\d+$", help="instance names that hold repair gives")
    parser.add_argument("--delay-cells", default=r"^sg13g2_dlygate", help="masters counted as hold cells")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share in percent (exclusive)")
    parser.add_argument("--level", default="", help="name printed with the figures")
    parser.add_argument("--tile-def", help="DEF of the hardened tile, counted as well for the whole block")
    parser.add_argument("--tiles", type=int, default=4, help="copies of the tile in the block")
    arguments = parser.parse_args()

    try:
        macros = read_macros(arguments.lef or default_lefs())
        pattern = re.compile(arguments.pattern)
        delay = re.compile(arguments.delay_cells)
        level = count(arguments.layout, macros, pattern, delay)
        block = None
        if arguments.tile_def:
            tile = count(arguments.tile_def, macros, pattern, delay)
            block = {key: level[key] + arguments.tiles * tile[key] for key in level}
    except (Failure, OSError, ValueError) as error:
        print(f"ERROR {error}")
        print("FAIL hold_share: could not count")
        return 1

    prefix = f"{arguments.level}_" if arguments.level else ""
    verdict = report(prefix, level, arguments.limit)
    if block:
        verdict = report(f"block_{arguments.tiles}_tiles_", block, arguments.limit) and verdict
    return 0 if verdict else 1


def count(path, macros, pattern, delay):
    components = read_components(path)
    if not components:
        raise Failure(f"{path} holds no component")
    missing = sorted({master for _, master in components if master not in macros or macros[master]["area"] is None})
    if missing:
        raise Failure(f"masters missing from the LEF: {', '.join(missing[:10])}")
    figures = dict.fromkeys(("cells", "area", "named", "named_area", "delays", "delay_area", "hold", "hold_area"), 0)
    for name, master in components:
        macro = macros[master]
        if not standard_cell(macro, master):
            continue
        area = macro["area"]
        figures["cells"] += 1
        figures["area"] += area
        by_name = bool(pattern.search(name))
        by_master = bool(delay.search(master))
        if by_name:
            figures["named"] += 1
            figures["named_area"] += area
        if by_master:
            figures["delays"] += 1
            figures["delay_area"] += area
        if by_name or by_master:
            figures["hold"] += 1
            figures["hold_area"] += area
    if figures["area"] <= 0:
        raise Failure(f"no standard-cell area found in {path}")
    return figures


def report(prefix, figures, limit):
    share = 100.0 * figures["hold_area"] / figures["area"]
    print(f"FIGURE {prefix}standard_cells {figures['cells']}")
    print(f"FIGURE {prefix}standard_cell_area_um2 {figures['area']:.1f}")
    print(f"FIGURE {prefix}hold_repair_cells {figures['named']}")
    print(f"FIGURE {prefix}hold_repair_area_um2 {figures['named_area']:.1f}")
    print(f"FIGURE {prefix}delay_cells {figures['delays']}")
    print(f"FIGURE {prefix}delay_cell_area_um2 {figures['delay_area']:.1f}")
    print(f"FIGURE {prefix}hold_cells {figures['hold']}")
    print(f"FIGURE {prefix}hold_cell_area_um2 {figures['hold_area']:.1f}")
    print(f"FIGURE {prefix}hold_share_pct {share:.3f}")
    passed = share < limit
    print(f"{'PASS' if passed else 'FAIL'} hold_share: {prefix.rstrip('_') or 'level'} {share:.3f}% of standard-cell area, under {limit}%")
    return passed


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
