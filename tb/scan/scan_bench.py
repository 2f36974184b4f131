#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from xbar_latency import Failure, Netlist, default_liberty, read_liberty, read_verilog  # noqa: E402

USAGE = "scan_bench.py --top MODULE --out DIR NETLIST [NETLIST ...]"
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_path(name):
    parts = []
    for part in name.split("/"):
        parts.append(part if IDENTIFIER.fullmatch(part) else "\\" + part + " ")
    return ".".join(parts)


def trace_chain(netlist, start, inputs, limit=1000000):
    """Scan flops from an output port bit back to a scan input, with the parity of inversions on the way."""
    net = netlist.port_nets[start]
    flops = 0
    inverted = 0
    for _ in range(limit):
        if net in inputs:
            return inputs[net], flops, inverted
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            where = "no driver" if not drivers else f"{len(drivers)} drivers"
            raise Failure(f"chain to {start} breaks after {flops} flops: net {net} has {where}")
        number, pin = drivers[0]
        name, cell, _ = netlist.leaves[number]
        info = netlist.cells.get(cell, {"test": set(), "sequential": False, "clock": set(), "async": set()})
        inputs_of = dict(netlist.inputs_of(number))
        if "SCD" in info["test"] and "SCD" in inputs_of:
            flops += 1
            if pin == "Q_N":
                inverted ^= 1
            net = inputs_of["SCD"]
            continue
        data = [pin_name for pin_name in inputs_of if pin_name not in info["clock"] | info["async"]]
        if cell == "$buffer" or (len(data) == 1 and not info["sequential"] and cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))):
            if cell.startswith("sg13g2_inv"):
                inverted ^= 1
            net = inputs_of[data[0]] if cell != "$buffer" else inputs_of["A"]
            continue
        if info["sequential"] and cell.startswith("sg13g2_dl") and "D" in inputs_of:
            # a lockup latch passes the bit on in the same cycle
            net = inputs_of["D"]
            continue
        raise Failure(f"chain to {start} breaks after {flops} flops at {name} ({cell}, pin {pin})")
    raise Failure(f"chain to {start} runs past {limit} cells")


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--resets", default="rst_n,presetn")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond each chain's length")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty or default_liberty():
            read_liberty(path, cells)
        modules = {}
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise Failure(f"missing netlist {path}")
            read_verilog(path, modules)
        netlist = Netlist(modules, arguments.top, cells, {})
        if netlist.unknown:
            raise Failure(f"cells without a Liberty view: {', '.join(sorted(netlist.unknown))}")
        top = netlist.top
        outputs = [bit for port in top.ports if top.direction[port] == "output" and port.startswith("scan_out")
                   for bit in top.bits(port)]
        inputs = {netlist.port_nets[bit]: bit for port in top.ports
                  if top.direction[port] == "input" and port.startswith("scan_in") for bit in top.bits(port)}
        if not outputs or not inputs:
            raise Failure(f"{arguments.top} has no scan_in or scan_out port")
        chains = []
        for bit in outputs:
            source, length, inverted = trace_chain(netlist, bit, inputs)
            if length == 0:
                raise Failure(f"{bit} comes from {source} through no flop")
            chains.append((bit, source, length, inverted))
        srams = [netlist.leaves[number][0] for number in range(len(netlist.leaves))
                 if netlist.leaves[number][1].startswith("RM_IHPSG13_")]
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("FAIL scan_shift: no bench")
        return 1

    clocks = [name for name in arguments.clocks.split(",") if name in top.direction]
    resets = [name for name in arguments.resets.split(",") if name in top.direction]
    if not clocks:
        print(f"ERROR {arguments.top} has none of the clocks {arguments.clocks}")
        print("FAIL scan_shift: no bench")
        return 1
    longest = max(length for _, _, length, _ in chains)
    cycles = longest + arguments.extra

    lines = ["`timescale 1ns/10ps", "module scan_tb;", "  reg clock = 1'b1;", "  integer errors = 0;",
             "  integer cycle = 0;"]
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        span = top.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            if port in clocks:
                connections.append(f".{port}(clock)")
                continue
            value = "1'b1" if port in resets or port in ("scan_en", "test_mode") else "'0"
            lines.append(f"  reg {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {arguments.top} dut ({', '.join(connections)});")
    lines.append("  always #20 clock = ~clock;")
    lines.append("")

    # one pseudo-random pattern a chain
    for index, (out_bit, in_bit, length, inverted) in enumerate(chains):
        lines.append(f"  reg [{cycles - 1}:0] pattern_{index};")
    lines.append("  initial begin")
    for index, _ in enumerate(chains):
        seed = 0x5EED1 + 7919 * index
        lines.append(f"    pattern_{index} = '0;")
        lines.append(f"    for (integer bit_index = 0; bit_index < {cycles}; bit_index++) "
                     f"pattern_{index}[bit_index] = ((bit_index * {seed % 997 + 3} + {seed % 89}) * 2654435761) >> 13;")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(negedge clock) begin")
    for index, (_, in_bit, _, _) in enumerate(chains):
        lines.append(f"    if (cycle < {cycles}) {in_bit} <= pattern_{index}[cycle];")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clock) begin")
    lines.append("    #1;")
    for index, (out_bit, in_bit, length, inverted) in enumerate(chains):
        expect = f"{'~' if inverted else ''}pattern_{index}[cycle - {length - 1}]"
        lines.append(f"    if (cycle >= {length - 1} && cycle < {cycles} && {out_bit} !== {expect}) begin")
        lines.append(f"      errors = errors + 1;")
        lines.append(f"      if (errors <= 20) $display(\"ERROR chain {out_bit}: cycle %0d gave %b, expected %b\", cycle, {out_bit}, {expect});")
        lines.append("    end")
    lines.append("    cycle = cycle + 1;")
    lines.append(f"    if (cycle == {cycles + 1}) begin")
    for index, (out_bit, in_bit, length, inverted) in enumerate(chains):
        lines.append(f"      $display(\"CHAIN {out_bit} from {in_bit} length {length}{' inverted' if inverted else ''}\");")
    lines.append("      if (errors == 0) $display(\"SHIFT PASS\"); else $display(\"SHIFT FAIL %0d errors\", errors);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # the SRAM wrappers' guards, seen at the macro pins
    for name in srams:
        path = "dut." + verilog_path(name)
        lines.append(f"  always @(posedge clock) if ({path}.A_MEN !== 1'b0 || {path}.B_MEN !== 1'b0) begin")
        lines.append(f"    errors = errors + 1;")
        lines.append(f"    if (errors <= 20) $display(\"ERROR {name}: memory enabled while scan_en is 1 (A_MEN %b, B_MEN %b)\", "
                     f"{path}.A_MEN, {path}.B_MEN);")
        lines.append("  end")
        lines.append(f"  always @(posedge clock) if ({path}.A_MEN === 1'b1 && {path}.B_MEN === 1'b1 && {path}.A_ADDR === {path}.B_ADDR) begin")
        lines.append(f"    errors = errors + 1;")
        lines.append(f"    $display(\"ERROR {name}: read and write of one address in a cycle\");")
        lines.append("  end")
    lines.append("endmodule")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_tb.v"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for out_bit, in_bit, length, inverted in chains:
        print(f"FIGURE chain_length {out_bit} {length}")
    print(f"FIGURE chains {len(chains)}")
    print(f"FIGURE sram_guards {len(srams)}")
    print(f"FIGURE shift_cycles {cycles}")
    return 0


if __name__ == "__main__":
    # a crash exits 2, apart from a miss
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        sys.exit(2)
