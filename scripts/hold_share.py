#!/usr/bin/env python3
import argparse
import os
import re
import sys

USAGE = "hold_share.py --def LAYOUT.def [--lef LEF ...] [--pattern REGEX] [--limit 2.0]"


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
    arguments = parser.parse_args()

    try:
        macros = read_macros(arguments.lef or default_lefs())
        components = read_components(arguments.layout)
        if not components:
            raise Failure("the DEF holds no component")
        pattern = re.compile(arguments.pattern)
        delay = re.compile(arguments.delay_cells)
        total = named_area = delay_area = hold_area = 0.0
        named = delays = hold = cells = 0
        missing = sorted({master for _, master in components if master not in macros or macros[master]["area"] is None})
        if missing:
            raise Failure(f"masters missing from the LEF: {', '.join(missing[:10])}")
        for name, master in components:
            macro = macros[master]
            if not standard_cell(macro, master):
                continue
            cells += 1
            area = macro["area"]
            total += area
            by_name = bool(pattern.search(name))
            by_master = bool(delay.search(master))
            if by_name:
                named += 1
                named_area += area
            if by_master:
                delays += 1
                delay_area += area
            if by_name or by_master:
                hold += 1
                hold_area += area
        if total <= 0:
            raise Failure("no standard-cell area found")
    except (Failure, OSError, ValueError) as error:
        print(f"ERROR {error}")
        print("FAIL hold_share: could not count")
        return 1

    share = 100.0 * hold_area / total
    prefix = f"{arguments.level}_" if arguments.level else ""
    print(f"FIGURE {prefix}standard_cells {cells}")
    print(f"FIGURE {prefix}standard_cell_area_um2 {total:.1f}")
    print(f"FIGURE {prefix}hold_repair_cells {named}")
    print(f"FIGURE {prefix}hold_repair_area_um2 {named_area:.1f}")
    print(f"FIGURE {prefix}delay_cells {delays}")
    print(f"FIGURE {prefix}delay_cell_area_um2 {delay_area:.1f}")
    print(f"FIGURE {prefix}hold_cells {hold}")
    print(f"FIGURE {prefix}hold_cell_area_um2 {hold_area:.1f}")
    print(f"FIGURE {prefix}hold_share_pct {share:.3f}")
    verdict = "PASS" if share < arguments.limit else "FAIL"
    print(f"{verdict} hold_share: {share:.3f}% of standard-cell area, under {arguments.limit}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
