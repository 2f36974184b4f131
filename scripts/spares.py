#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

USAGE = ("spares.py --def FINAL.def [--lef LEF ...] [--radius 150] [--share 1.0] [--revision] "
         "[--revision-pattern REGEX] [--used] [--list OUT.csv] [--level NAME]")

# spare kinds and their masters
KINDS = {
    "inv_1": "sg13g2_inv_1",
    "inv_4": "sg13g2_inv_4",
    "buf_1": "sg13g2_buf_1",
    "buf_4": "sg13g2_buf_4",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "tiehi": "sg13g2_tiehi",
    "tielo": "sg13g2_tielo",
    "flop": "sg13g2_sdfrbpq_1",
}
TIE = re.compile(r"tie(\d)")
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
REVISION_MASTERS = {"sg13g2_tiehi": ("high", 1), "sg13g2_tielo": ("low", 0)}
REVISION_PATTERN = r"u_apb_regs\.gen_revision\\?\[(\d)\\?\]\.gen_(high|low)\.u_tie"

SPARE_NAME = re.compile(r"spare_c(\d+)_(.*)")
PHYSICAL = re.compile(r"sg13g2_(fill_.*|decap_.*|antennanp)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTIONS = re.compile(r"((?:\s*(?:MUSTJOIN\s*)?\(\s*[^\s()]+\s+[^\s()]+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)\s*(.*)", re.S)
PAIR = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")

Component = collections.namedtuple("Component", "name master status x y orientation")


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
        pin = None
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    pin = None
                    macros[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif pin is not None:
                    if words[:2] == ["END", pin]:
                        pin = None
                    elif words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                        macros[name]["pins"][pin][words[0].lower()] = words[1].rstrip(";")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure(f"unreadable SIZE in {path} line {number}")
                    macros[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[:2] == ["END", name]:
                    name = None
    return macros


def read_components(text, declared, units):
    components = {}
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"unreadable component: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        if name in components:
            raise Failure(f"component {name} appears twice")
        placement = PLACEMENT.search(entry)
        status = x = y = orientation = None
        if placement:
            status, x, y, orientation = placement.groups()
            if orientation not in ORIENTATIONS:
                raise Failure(f"unreadable orientation of {name}: {orientation}")
            x, y = int(x) / units, int(y) / units
        components[name] = Component(name, words[2], status, x, y, orientation)
    if len(components) != declared:
        raise Failure(f"COMPONENTS says {declared} but {len(components)} were read")
    return components


def read_def(path, wanted):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    units = None
    components = None
    nets = {}
    declared = {}
    section = None
    component_lines = []
    read_nets = 0
    state = None
    net = None
    pieces = []
    interesting = set()
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):

            # nets, most of the file
            if section == "nets":
                if state == "wiring":
                    if line.rstrip().endswith(";"):
                        state = None
                    continue
                text = line.strip()
                if not text:
                    continue
                if state is None:
                    if text.startswith("END NETS"):
                        section = "after"
                        continue
                    words = text.split(None, 2)
                    if words[0] != "-" or len(words) < 2:
                        raise Failure(f"unreadable line {number} in NETS: {text[:80]}")
                    net = words[1].replace("\\", "")
                    pieces = []
                    read_nets += 1
                    state = "connections"
                    text = words[2] if len(words) > 2 else ""
                match = CONNECTIONS.match(text)
                pieces.append(match.group(1))
                rest = match.group(2).strip()
                if rest and rest[0] not in "+;":
                    raise Failure(f"unreadable line {number} in NETS: {text[:80]}")
                if rest:
                    pins = [(instance.replace("\\", ""), pin) for instance, pin in PAIR.findall(" ".join(pieces))]
                    if net.startswith("spare_c") or any(instance in interesting for instance, _ in pins):
                        nets[net] = pins
                    state = None if rest.endswith(";") else "wiring"
                continue

            if section == "components":
                if line.split()[:2] == ["END", "COMPONENTS"]:
                    components = read_components("".join(component_lines), declared["components"], units)
                    interesting = {name for name in components if wanted(name)}
                    component_lines = []
                    section = None
                else:
                    component_lines.append(line)
                continue

            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "COMPONENTS" and len(words) >= 2:
                if units is None:
                    raise Failure(f"{path} has no UNITS DISTANCE MICRONS line before COMPONENTS")
                declared["components"] = int(words[1])
                section = "components"
            elif words[0] == "NETS" and len(words) >= 2:
                if components is None:
                    raise Failure(f"{path} has no COMPONENTS section before NETS")
                declared["nets"] = int(words[1])
                section = "nets"

    if components is None:
        raise Failure(f"{path} has no complete COMPONENTS section")
    if "nets" not in declared:
        raise Failure(f"{path} has no NETS section")
    if section == "nets":
        raise Failure(f"{path} ends inside NETS")
    if read_nets != declared["nets"]:
        raise Failure(f"NETS says {declared['nets']} but {read_nets} were read")
    return units, components, nets, read_nets


def box(component, macros):
    width, height = macros[component.master]["size"]
    if component.orientation in ROTATED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def centre(component, macros):
    left, bottom, right, top = box(component, macros)
    return (left + right) / 2, (bottom + top) / 2


def nearest(point, centres):
    x, y = point
    best = None
    for number, (cx, cy) in centres.items():
        distance = (x - cx) ** 2 + (y - cy) ** 2
        if best is None or distance < best[0]:
            best = (distance, number)
    return math.sqrt(best[0]), best[1]


def listed(items, limit=5):
    shown = "; ".join(items[:limit])
    return shown + (f"; and {len(items) - limit} more" if len(items) > limit else "")


def counted(problems):
    return f"{len(problems)} problem" + ("s" if len(problems) != 1 else "")


def signal_pins(component, macros, direction):
    return [pin for pin, facts in macros[component.master]["pins"].items()
            if facts["direction"].startswith(direction) and facts["use"] not in ("POWER", "GROUND")]


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Spare-cell clusters of one level, measured on its DEF.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of one level")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's technology, cells and SRAMs)")
    parser.add_argument("--radius", type=float, default=150.0, help="largest distance of a cell to a cluster, um")
    parser.add_argument("--share", type=float, default=1.0, help="least share of spares among the cells, percent")
    parser.add_argument("--revision", action="store_true", help="require and check the revision field")
    parser.add_argument("--revision-pattern", default=REVISION_PATTERN, help="names of the revision cells")
    parser.add_argument("--used", action="store_true",
                        help="spares whose output drives logic are in use, as after a change of the metal layers")
    parser.add_argument("--list", dest="listing", help="CSV list of the spares to write")
    parser.add_argument("--level", default="", help="name printed with the figures")
    arguments = parser.parse_args()
    label = f"{arguments.level} " if arguments.level else ""

    try:
        macros = read_macros(arguments.lef or default_lefs())
        revision = re.compile(arguments.revision_pattern)
        if revision.groups < 2:
            raise Failure("the revision pattern needs two groups, the bit and high or low")

        def wanted(name):
            return name.startswith("spare_c") or (arguments.revision and bool(revision.search(name)))

        _, components, nets, net_count = read_def(arguments.layout, wanted)
        missing = sorted({component.master for component in components.values()
                          if component.master not in macros or macros[component.master]["size"] is None})
        if missing:
            raise Failure(f"masters missing from the LEF: {', '.join(missing[:10])}")

        # clusters
        clusters = {}
        strays = []
        for component in components.values():
            match = SPARE_NAME.fullmatch(component.name)
            if not match:
                continue
            number, kind = match.groups()
            if (kind not in KINDS and not TIE.fullmatch(kind)) or number != str(int(number)):
                strays.append(component.name)
                continue
            clusters.setdefault(int(number), {}).setdefault(kind, []).append(component)
        spares = [component for found in clusters.values() for kind, group in found.items() if not TIE.fullmatch(kind)
                  for component in group]
        if not spares:
            raise Failure(f"no spare cells (spare_c<k>_<kind>) in {arguments.layout}: "
                          f"{len(components)} components, {net_count} nets read")
        members = {component.name for found in clusters.values() for group in found.values() for component in group}
        cells = [component for component in components.values()
                 if macros[component.master]["class"] == "CORE" and not PHYSICAL.fullmatch(component.master)]
        pin_net = {}
        for net, pins in nets.items():
            for pin in pins:
                pin_net[pin] = net
        in_use = {}
        if arguments.used:
            for component in spares:
                for pin in signal_pins(component, macros, "OUTPUT"):
                    on = pin_net.get((component.name, pin))
                    if on and len(nets[on]) > 1:
                        in_use[component.name] = on
        if arguments.listing:
            write_list(arguments.listing, arguments.layout, clusters, in_use)
    except (Failure, OSError, ValueError, re.error) as error:
        print(f"FAIL input: {error}")
        print("FAIL spares")
        return 1

    verdicts = []

    # share
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    passed = bool(cells) and share >= arguments.share
    verdicts.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} share: {label}{len(spares)} spares of {len(cells)} cells, "
          f"{share:.2f}% (at least {arguments.share}%)")

    # content
    problems = [f"{name} is no spare kind" for name in sorted(strays)]
    totals = dict.fromkeys(list(KINDS) + ["tie"], 0)
    for number, found in sorted(clusters.items()):
        ties = sorted(kind for kind in found if TIE.fullmatch(kind))
        totals["tie"] += sum(len(found[kind]) for kind in ties)
        if not ties or ties != [f"tie{index}" for index in range(len(ties))]:
            problems.append(f"c{number} holds ties {', '.join(ties) or 'none'}, not tie0 upwards")
        for kind in list(KINDS) + ties:
            group = found.get(kind, [])
            if kind in KINDS:
                totals[kind] += len(group)
            allowed = (0, 1) if kind == "flop" and number % 2 else (1,)
            if len(group) not in allowed:
                problems.append(f"c{number} holds {len(group)} {kind}")
            master = TIE_MASTER if TIE.fullmatch(kind) else KINDS[kind]
            problems += [f"{component.name} is {component.master}, not {master}"
                         for component in group if component.master != master]
    numbers = sorted(clusters)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    counts = ", ".join(f"{kind} {count}" for kind, count in totals.items())
    gap_note = f" (numbers {', '.join(map(str, gaps))} unused)" if gaps else ""
    verdicts.append(not problems)
    if problems:
        print(f"FAIL content: {label}{counted(problems)} in {len(clusters)} clusters: {listed(problems)}; {counts}")
    else:
        print(f"PASS content: {label}{len(clusters)} clusters c{numbers[0]}-c{numbers[-1]}{gap_note}, each with one "
              f"of each kind and a flop in every even one; {counts}")

    # placement
    loose = [f"{component.name} {component.status or 'UNPLACED'}" for found in clusters.values()
             for group in found.values() for component in group if component.status != "FIXED"]
    verdicts.append(not loose)
    if loose:
        print(f"FAIL placement: {label}{len(loose)} of {len(members)} spares and ties not FIXED: {listed(loose)}")
    else:
        print(f"PASS placement: {label}all {len(members)} spares and ties FIXED")

    # ties
    problems = []
    inputs = outputs = 0
    for number, found in sorted(clusters.items()):
        names = {component.name for group in found.values() for component in group}
        cluster_nets = set()
        for kind in sorted(kind for kind in found if TIE.fullmatch(kind)):
            net = f"spare_c{number}_lo{kind[3:]}"
            tie = f"spare_c{number}_{kind}"
            cluster_nets.add(net)
            if net not in nets:
                problems.append(f"no net {net}")
                continue
            if (tie, TIE_PIN) not in nets[net]:
                problems.append(f"{net} is not driven by {tie} {TIE_PIN}")
            problems += [f"{net} reaches {instance} {pin}" for instance, pin in nets[net] if instance not in names]
        for kind, group in sorted(found.items()):
            if TIE.fullmatch(kind):
                continue
            for component in group:
                if component.name in in_use:
                    problems += [f"{component.name} {pin} is open" for pin in signal_pins(component, macros, "INPUT")
                                 if (component.name, pin) not in pin_net]
                    continue
                for pin in signal_pins(component, macros, "INPUT"):
                    inputs += 1
                    on = pin_net.get((component.name, pin))
                    if on not in cluster_nets:
                        problems.append(f"{component.name} {pin} on {on or 'no net'}, not a spare_c{number}_lo net")
                for pin in signal_pins(component, macros, "OUTPUT"):
                    outputs += 1
                    on = pin_net.get((component.name, pin))
                    if on and len(nets[on]) > 1:
                        problems.append(f"{component.name} {pin} drives {on}")
    verdicts.append(not problems)
    used_note = ""
    if arguments.used:
        uses = [f"{name} drives {net}" for name, net in sorted(in_use.items())]
        used_note = f"; {len(in_use)} in use" + (f": {listed(uses, 10)}" if uses else "")
    if problems:
        print(f"FAIL ties: {label}{counted(problems)}: {listed(problems)}{used_note}")
    else:
        print(f"PASS ties: {label}{inputs} spare inputs on their cluster's spare_c<k>_lo<j> nets, each driven by its "
              f"spare_c<k>_tie<j> and reaching nothing else; {outputs} spare outputs open{used_note}")

    # spread
    centres = {}
    for number, found in clusters.items():
        boxes = [box(component, macros) for group in found.values() for component in group if component.status]
        if boxes:
            centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    logic = [component for component in cells if component.name not in members]
    placed = [component for component in logic if component.status]
    unplaced = len(logic) - len(placed)
    unplaced_note = f", {unplaced} unplaced not measured" if unplaced else ""
    if not centres or not placed:
        verdicts.append(False)
        print(f"FAIL spread: {label}{len(centres)} placed clusters and {len(placed)} placed logic cells to measure")
    else:
        worst = (-1.0, None, None)
        outside = 0
        for component in placed:
            distance, number = nearest(centre(component, macros), centres)
            outside += distance > arguments.radius
            if distance > worst[0]:
                worst = (distance, number, component)
        distance, number, component = worst
        where = f"worst {component.name} {distance:.1f} um from c{number} at ({centres[number][0]:.1f}, {centres[number][1]:.1f})"
        verdicts.append(not outside)
        if outside:
            print(f"FAIL spread: {label}{outside} of {len(placed)} logic cells beyond {arguments.radius} um of every "
                  f"cluster centre; {where}{unplaced_note}")
        else:
            print(f"PASS spread: {label}{len(placed)} logic cells within {arguments.radius} um of a cluster centre "
                  f"({len(centres)} clusters); {where}{unplaced_note}")

    # revision field
    if arguments.revision:
        verdicts.append(check_revision(arguments, label, components, macros, nets, pin_net, centres))

    passed = all(verdicts)
    print("PASS spares" if passed else "FAIL spares")
    return 0 if passed else 1


def check_revision(arguments, label, components, macros, nets, pin_net, centres):
    problems = []
    bits = {}
    pattern = re.compile(arguments.revision_pattern)
    for component in components.values():
        match = pattern.search(component.name)
        if match:
            bits.setdefault(int(match.group(1)), []).append((component, match.group(2)))
    found = sum(len(group) for group in bits.values())
    if not found:
        problems.append(f"no cell matches {arguments.revision_pattern}")
    elif found != 8 or sorted(bits) != list(range(8)):
        problems.append(f"{found} cells for bits {','.join(map(str, sorted(bits)))}, not one for each of 0..7")
    value = 0
    farthest = (-1.0, None, None)
    for bit, group in sorted(bits.items()):
        if len(group) > 1:
            problems.append(f"bit {bit} has {len(group)} cells")
        for component, level in group:
            if component.master not in REVISION_MASTERS:
                problems.append(f"{component.name} is {component.master}, no tie cell")
                continue
            given, one = REVISION_MASTERS[component.master]
            if given != level:
                problems.append(f"{component.name} is {component.master} under gen_{level}")
            value |= one << bit
            for pin in signal_pins(component, macros, "OUTPUT"):
                on = pin_net.get((component.name, pin))
                loads = [instance for instance, _ in nets.get(on, []) if instance not in (component.name, "PIN", "*")]
                if not loads:
                    problems.append(f"{component.name} {pin} reaches no instance")
            if not component.status:
                problems.append(f"{component.name} is not placed")
            elif centres:
                distance, number = nearest(centre(component, macros), centres)
                if distance > farthest[0]:
                    farthest = (distance, number, component)
    distance, number, component = farthest
    if component is None:
        problems.append("no placed revision cell to measure against a cluster")
    elif distance > arguments.radius:
        problems.append(f"{component.name} {distance:.1f} um from its nearest cluster c{number}, "
                        f"over {arguments.radius} um")
    if problems:
        print(f"FAIL revision: {label}{counted(problems)}: {listed(problems)}; value 0x{value:02x}")
        return False
    print(f"PASS revision: {label}8 tie cells give 0x{value:02x}, each driving logic; farthest {component.name} "
          f"{distance:.1f} um from c{number} (at most {arguments.radius} um)")
    return True


def write_list(path, layout, clusters, in_use):
    rows = []
    for number, found in sorted(clusters.items()):
        for component in sorted((component for group in found.values() for component in group), key=lambda c: c.name):
            placed = component.status is not None
            rows.append([component.name, component.master, number_text(component.x) if placed else "",
                         number_text(component.y) if placed else "", component.orientation or "", number,
                         in_use.get(component.name, "")])
    if os.path.dirname(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write(f"# generated by scripts/spares.py from {os.path.basename(layout)}; do not edit\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "master", "x_um", "y_um", "orientation", "cluster", "drives"])
        writer.writerows(rows)


def number_text(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
