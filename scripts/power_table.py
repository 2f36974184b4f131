#!/usr/bin/env python3
"""Power breakdown of one level from sign-off's power and activity results.

Reads the per-instance power table that sign-off's power check writes
(power/instances.tsv), the pin activity that its workload gave
(activity/activity.tcl) and the final netlist of the level, and writes:

  - power by unit and by kind (clock tree buffers, clock gates, flop clock
    pins, register internal, logic and wires, SRAM macros, leakage),
  - each clock-gate group: gates, flops behind them, share of cycles enabled,
  - each SRAM port: share of cycles with the memory enable high.

Units come from the hierarchical instance names that synthesis keeps on
registers, gates and macros.  A cell without one (buffers and logic that
synthesis or the layout flow named) goes to the unit of the first named cell
it drives, searched breadth first through the netlist, else to the unit of
the first named cell that drives it.  A flop's clock-pin power is its clock
pin's toggle rate times one energy per clock toggle, fitted as the median of
(internal power / clock toggle rate) over the flops whose output never
toggled on the workload; the rest of a flop's internal power is register
internal.

Anything that cannot be read or attributed is an error (exit 1), never a
silent zero.
"""
import argparse
import collections
import csv
import re
import statistics
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "LO", "HI"}

TILE_UNITS = [
    (r"^u_ingress\d", "ingress"),
    (r"^u_middle\d", "middle"),
    (r"^u_reorder\d", "reorder"),
    (r"^u_framer\d", "framer"),
    (r"^u_assign_table", "assignment table"),
    (r"^spare_", "spares"),
]
TOP_UNITS = [
    (r"^u_tile\d", "tile pins"),
    (r"^u_spread|^u_deliver", "crossbars"),
    (r"^u_return", "return networks"),
    (r"^u_slot", "slot counter"),
    (r"^u_assign\b|^u_assign\.", "assignment"),
    (r"^u_counters", "counters"),
    (r"^u_apb_regs", "register file"),
    (r"^u_reset\.|^u_\w+_reset\.|^gen_\w+_reset\[", "reset"),
    (r"^spare_", "spares"),
    (r"^htree", "H-tree and clock tree"),
    (r"^(rx|tx|trig|apb|scan|test|pclk|presetn|rst)\w*_buffer(_\d+)?$", "ports"),
]
# names that the tool flows give to cells that belong to nobody in particular
ANON = re.compile(r"^(_\d+_|rebuffer\d+|load_slew\d+|fanout\d+|hold\d+|input\d+|output\d+|"
                  r"max_cap\d+|split\d+|wire\d+|input_antenna_\d+|ANTENNA_.*|antenna_.*|"
                  r"place\d+|clone\d+|.*_buffer$|.*_delay\d+_buf$)")
PHYSICAL = re.compile(r"fill|decap|tap|antennanp", re.I)
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clkinv|sram_clock|htree)")


def fail(msg):
    print(f"power_table: error: {msg}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {head}")
        for n, line in enumerate(f, 2):
            p = line.rstrip("\n").split("\t")
            if len(p) != 6:
                fail(f"{path}:{n}: {len(p)} fields")
            try:
                rows[p[0]] = (p[1], float(p[2]), float(p[3]), float(p[4]))
            except ValueError:
                fail(f"{path}:{n}: not a number")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for n, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach "):
                break  # the annotation code that follows the table
            m = pat.match(line)
            if not m:
                fail(f"{path}:{n}: unparsed line")
            act[unescape(m.group(1))] = (float(m.group(2)), float(m.group(3)))
    if "clk" not in act:
        fail(f"{path}: no activity for clk")
    return act


def read_netlist(path):
    """instance -> (cell, {pin: net}); nets by driver and loads."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    insts = {}
    stmt = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    pins = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    skip = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}
    for m in stmt.finditer(text):
        cell, name, body = m.group(1), m.group(2), m.group(3)
        if cell in skip:
            continue
        conn = {}
        for pm in pins.finditer(body):
            value = pm.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                # a bus pin: one entry a bit, named PIN[index] from the top bit down
                bits = [b.strip() for b in value.strip("{}").split(",")]
                for i, bit in enumerate(bits):
                    conn[f"{pm.group(1)}[{len(bits) - 1 - i}]"] = unescape(bit)
            else:
                conn[pm.group(1)] = unescape(value)
        insts[unescape(name.strip())] = (cell, conn)
    if not insts:
        fail(f"{path}: no instances")
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, conn) in insts.items():
        for pin, net in conn.items():
            if pin in OUTPUT_PINS or "DOUT" in pin:
                driver[net] = name
            else:
                loads[net].append(name)
    return insts, driver, loads


def is_flop(cell):
    return bool(re.search(r"sg13g2_(sdf|df|dlhq|dlhr|dllq|dllr)", cell))


def is_gate(cell):
    return "slgcp" in cell or "lgcp" in cell


def is_macro(cell):
    return cell.startswith("RM_")


def is_tile(cell):
    return cell == "ebs_tile"


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--level", choices=["tile", "top"], required=True)
    ap.add_argument("--instances", required=True)
    ap.add_argument("--activity", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--run", required=True, help="name of the run that made the inputs")
    ap.add_argument("--csv", help="write the unit-by-kind table here")
    ap.add_argument("--tile-mw", type=float,
                    help="top: power of one hardened tile from its own sign-off run, which sign-off adds for each")
    args = ap.parse_args()

    units = TILE_UNITS if args.level == "tile" else TOP_UNITS
    power = read_instances(args.instances)
    act = read_activity(args.activity)
    insts, driver, loads = read_netlist(args.netlist)
    clk_rate = act["clk"][0]

    def named_unit(name):
        for pat, unit in units:
            if re.search(pat, name):
                return unit
        if "." in name:
            fail(f"no unit for hierarchical name {name}")
        if ANON.match(name) or CLOCK_BUFFER.match(name):
            return None
        return "port registers" if is_flop(insts.get(name, ("",))[0]) else None

    # unit of every named cell, then of anonymous cells by their fan-out, then fan-in
    unit = {}
    for name in insts:
        u = named_unit(name)
        if u:
            unit[name] = u

    def search(start, forward):
        seen, queue = {start}, collections.deque([start])
        while queue:
            cur = queue.popleft()
            cell, conn = insts[cur]
            for pin, net in conn.items():
                out = pin in OUTPUT_PINS or "DOUT" in pin
                if out != forward:
                    continue
                nxt = loads.get(net, []) if forward else [driver[net]] if net in driver else []
                for n in nxt:
                    if n in seen:
                        continue
                    if n in unit:
                        return unit[n]
                    seen.add(n)
                    queue.append(n)
        return None

    for name, (cell, conn) in insts.items():
        if name in unit or PHYSICAL.search(cell):
            continue
        if CLOCK_BUFFER.match(name) or any(p in ("CLK",) for p in ()):
            unit[name] = "clock tree" if args.level == "tile" else "H-tree and clock tree"
            continue
        u = search(name, True) or search(name, False)
        if u is None:
            u = "ports" if name.startswith(("input", "output")) else None
        if u is None:
            fail(f"no unit for {name} ({cell})")
        unit[name] = u

    # energy per clock toggle of a flop, fitted on flops whose output never toggled
    ratios = []
    for name, (cell, conn) in insts.items():
        if not is_flop(cell) or name not in power:
            continue
        q = conn.get("Q")
        c = act.get(name + ".CLK")
        if c and c[0] > 0 and q and act.get(q, act.get(name + ".Q", (None,)))[0] == 0:
            ratios.append(power[name][1] / c[0])
    if len(ratios) < 20:
        fail(f"only {len(ratios)} flops with a quiet output to fit the clock-pin energy")
    e_clk = statistics.median(ratios)

    kinds = ["clock tree buffers", "clock gates", "flop clock pins", "register internal",
             "logic and wires", "SRAM macros", "leakage"]
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = [n for n in power if n not in insts and not PHYSICAL.search(power[n][0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")
    for name, (cell, internal, switching, leakage) in power.items():
        if PHYSICAL.search(cell):
            if internal + switching > 0:
                table["physical cells"]["logic and wires"] += internal + switching
            table["physical cells"]["leakage"] += leakage
            continue
        u = unit[name]
        table[u]["leakage"] += leakage
        if is_macro(cell):
            table[u]["SRAM macros"] += internal + switching
        elif is_tile(cell):
            if args.tile_mw is None:
                fail("the top holds hardened tiles: give --tile-mw")
            table["tiles"]["hardened tiles"] += args.tile_mw * 1e-3
        elif is_gate(cell):
            table[u]["clock gates"] += internal + switching
        elif CLOCK_BUFFER.match(name):
            table[u]["clock tree buffers"] += internal + switching
        elif is_flop(cell):
            c = act.get(name + ".CLK")
            if c is None:
                fail(f"no clock activity for flop {name}")
            clock_pin = min(internal, e_clk * c[0])
            table[u]["flop clock pins"] += clock_pin
            table[u]["register internal"] += internal - clock_pin
            table[u]["logic and wires"] += switching
        else:
            table[u]["logic and wires"] += internal + switching
    if args.level == "top":
        kinds.insert(0, "hardened tiles")

    total = sum(sum(v.values()) for v in table.values())
    print(f"Power of {args.level} by unit and kind, mW (run {args.run})")
    print(f"fitted flop energy per clock toggle: {e_clk * 1e15:.2f} fJ over {len(ratios)} flops")
    head = ["unit"] + kinds + ["total"]
    rows = []
    for u in sorted(table, key=lambda x: -sum(table[x].values())):
        rows.append([u] + [table[u][k] * 1e3 for k in kinds] + [sum(table[u].values()) * 1e3])
    rows.append(["total"] + [sum(table[u][k] for u in table) * 1e3 for k in kinds] + [total * 1e3])
    w = [max(len(h), 8) for h in head]
    w[0] = max(len(r[0]) for r in rows + [head])
    print("  ".join(h.rjust(w[i]) if i else h.ljust(w[0]) for i, h in enumerate(head)))
    for r in rows:
        print("  ".join((f"{x:.3f}".rjust(w[i]) if i else x.ljust(w[0])) for i, x in enumerate(r)))
    if args.csv:
        with open(args.csv, "w", newline="") as f:
            cw = csv.writer(f)
            cw.writerow(head)
            for r in rows:
                cw.writerow([r[0]] + [f"{x:.4f}" for x in r[1:]])

    # clock-gate groups: the flops behind each gate, through clock buffers
    def flops_behind(gate):
        net = insts[gate][1].get("GCLK")
        count, queue, seen = 0, collections.deque([net]), set()
        while queue:
            n = queue.popleft()
            for l in loads.get(n, []):
                if l in seen:
                    continue
                seen.add(l)
                cell, conn = insts[l]
                if is_flop(cell):
                    count += 1
                elif CLOCK_BUFFER.match(l) or not is_macro(cell):
                    for p, out in conn.items():
                        if p in OUTPUT_PINS:
                            queue.append(out)
        return count
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, conn) in insts.items():
        if not is_gate(cell):
            continue
        g = re.sub(r"\[\d+\]", "[*]", name.replace(".u_cell", ""))
        gclk = conn.get("GCLK")
        a = act.get(name + ".GCLK") or act.get(gclk)
        if a is None:
            fail(f"no activity on the gated clock of {name}")
        grp = groups[g]
        grp[0] += 1
        grp[1] += flops_behind(name)
        grp[2] += a[0] / clk_rate
        grp[3] += sum(power.get(name, ("", 0, 0, 0))[1:3])
    print()
    print("Clock-gate groups: gates, flops behind them, mean share of cycles enabled")
    for g, (n, fl, share, p) in sorted(groups.items(), key=lambda x: -x[1][1] * x[1][2] / x[1][0]):
        print(f"  {g:55s} {n:4d} {fl:6d} {share / n * 100:6.1f}%")
    free = [n for n, (cell, conn) in insts.items() if is_flop(cell)
            and act.get(n + ".CLK", (0,))[0] > 0.95 * clk_rate]
    print(f"  flops on the free-running clock: {len(free)}")

    print()
    print("SRAM ports: share of cycles with the memory enable high (duty on the workload)")
    for name, (cell, conn) in sorted(insts.items()):
        if not is_macro(cell):
            continue
        for port in ("A", "B"):
            a = act.get(f"{name}.{port}_MEN")
            if a is None:
                fail(f"no activity on {name}.{port}_MEN")
            print(f"  {name}.{port}: {a[1] * 100:5.1f}%")


if __name__ == "__main__":
    main()
