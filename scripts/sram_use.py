#!/usr/bin/env python3
"""Use of each SRAM port of the four tiles over one testbench run.

Runs the top-level testbench (by default the workload, +test=workload +seed=1,
as the Makefile's sim target runs it) with tests/power/sram_use_probe.sv bound
into every ebs_tile, checks the bench's verdict and prints, for each SRAM port,
the cycles with its chip enable asserted, the cycles that carried an access
whose data is used, and the difference.

The file list, plusargs, seed and the simulate command come from the Makefile
and its tools include (SIM_FILES, SIM_PLUSARGS, SIM_SEED, SIMULATOR_EXE,
simulate), so SIM_PLUSARGS and SIMULATOR_EXE in the environment act as they do
on make sim.

Definitions (the probe samples every signal at the falling edge of clk, where
it holds the value that the next rising edge takes):

  cycles   falling edges of clk, after the first reset, at which the tile's
           rst_n is high: the run after each reset is released, without the
           cycles held in reset, the time with clk stopped or the edges before
           the first reset.
  enabled  counted cycles with the port's chip enable asserted, the wrapper's
           write_select (A_MEN) or read_select (B_MEN), which are write_enable
           and read_enable gated by scan_en.
  used     an enabled cycle whose access is used, per port:
    u_middleN.u_data_ram A  a write whose word crossed the spread crossbar as
                            valid in the cycle before (u_middleN.arrive_valid),
                            which is the word that data_write_data_q holds.
                            Pad words of a partial last cell count, being
                            words of a real cell.
    u_middleN.u_tag_ram A   a write that follows word 1 or word 3 of a valid
                            cell (u_middleN.arrive_word1 or arrive_last_word),
                            which carry the cell's two tag halves.
    u_reorderN.u_window A   a write whose word came in on the deliver crossbar
                            as valid in the cycle before
                            (u_reorderN.arrive_valid).
    u_middleN.u_data_ram B  a read whose data data_capture_q loads at the next
                            edge (data_valid_q, the enable of
                            u_data_capture_gate) and which leaves the middle
                            stage as a valid word on xd_out two edges later.
    u_middleN.u_tag_ram B   a read whose data half0_q or half1_q loads at the
                            next edge (tag0_valid_q or tag1_valid_q) and whose
                            cell word leaves as valid on xd_out two edges
                            later.
    u_reorderN.u_window B   a read whose data read_data_q loads at the next
                            edge (issued_q, the enable of u_data_gate) and
                            which the framer accepts one edge later
                            (u_framerN.accept, word_valid and not word_pad), so
                            the read of a pad word is not used.
  unused   enabled minus used.
  reset    of the unused reads, those that a reset (also one with clk
           stopped) cut short between the read and the word leaving.

The check fails on a missing simulator or source file, a simulator exit other
than 0, a time-out, a bench whose last BENCH line is not BENCH PASS or that
printed BENCH FAIL, a missing, repeated or unreadable SRAM_USE line, and a
port with a cycle of unknown value.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILES = ["tile0", "tile1", "tile2", "tile3"]
INSTANCES = ["u_middle0.u_data_ram", "u_middle0.u_tag_ram", "u_reorder0.u_window",
             "u_middle1.u_data_ram", "u_middle1.u_tag_ram", "u_reorder1.u_window"]
SIDES = ["A", "B"]
PROBE_LINE = re.compile(r"^SRAM_USE (\S+) (\S+) ([AB]) enabled=(\d+) used=(\d+) cut=(\d+) cycles=(\d+) unknown=(\d+)$")

# a rule that prints the Makefile's simulation settings, one item a line
SETTINGS_RULE = "\n".join([
    "sram-use-settings:",
    "\t@printf 'simulator %s\\n' '$(SIMULATOR_EXE)'",
    "\t@printf 'file %s\\n' $(SIM_FILES)",
    "\t@printf 'plusarg %s\\n' $(SIM_PLUSARGS)",
    "\t@printf 'command %s\\n' '$(call simulate,$(SRAM_USE_FILELIST),ebs_tb,$(SIM_SEED))'",
])


class Failure(Exception):
    pass


def settings(filelist):
    command = ["make", "-s", "--no-print-directory", "-C", ROOT, "-f", "Makefile",
               "--eval", SETTINGS_RULE, "sram-use-settings", f"SRAM_USE_FILELIST={filelist}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"make could not give the simulation settings: {result.stderr.strip()}")
    found = {"simulator": [], "file": [], "plusarg": [], "command": []}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        if key not in found:
            raise Failure(f"unreadable settings line: {line}")
        if value:
            found[key].append(value)
    if not found["simulator"]:
        raise Failure("the simulator is not installed (SIMULATOR_EXE from tools/tools.mk is empty)")
    simulator = found["simulator"][0]
    if not shutil.which(simulator):
        raise Failure(f"the simulator {simulator} is not an executable")
    if not found["file"] or len(found["command"]) != 1:
        raise Failure("the Makefile gave no file list or no simulate command")
    return found["file"], found["plusarg"], found["command"][0]


def run(out, probe, timeout):
    os.makedirs(out, exist_ok=True)
    filelist = os.path.join(out, "files.f")
    log = os.path.join(out, "sim.log")
    files, plusargs, command = settings(filelist)
    for path in files + [probe]:
        if not os.path.isfile(path):
            raise Failure(f"missing source {path}")
    with open(filelist, "w") as stream:
        stream.write("+define+FUNCTIONAL\n")
        stream.write(f"+incdir+{ROOT}/tb\n")
        for path in files + [probe]:
            stream.write(path + "\n")
        for plusarg in plusargs:
            stream.write(plusarg + "\n")
    print(f"sram_use: running {' '.join(plusargs)} (log: {log})", flush=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["bash", "-c", command], cwd=out, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {timeout} s (log: {log})")
    with open(log) as stream:
        lines = stream.read().splitlines()
    if result.returncode != 0:
        for line in lines[-10:]:
            print(f"  {line}")
        raise Failure(f"the simulator exited with {result.returncode} (log: {log})")
    return lines


def bench_verdict(lines):
    bench = [line.strip() for line in lines if line.startswith("BENCH ")]
    if any("BENCH FAIL" in line for line in lines):
        raise Failure("the bench printed BENCH FAIL")
    if not bench:
        raise Failure("the bench printed no BENCH line")
    if bench[-1] != "BENCH PASS":
        raise Failure(f"the last bench line is '{bench[-1]}', not BENCH PASS")
    for line in lines:
        if line.startswith("test ") or line.startswith("FIGURE throughput"):
            print(f"bench: {line}")


def read_probe(lines):
    ports = {}
    for line in lines:
        if "SRAM_USE" not in line:
            continue
        match = PROBE_LINE.match(line.strip())
        if not match:
            raise Failure(f"unparsed probe line: {line}")
        tile, instance, side = match.group(1), match.group(2), match.group(3)
        enabled, used, cut, cycles, unknown = (int(match.group(k)) for k in range(4, 9))
        key = (tile, instance, side)
        if tile not in TILES or instance not in INSTANCES:
            raise Failure(f"probe line for an unknown port: {line}")
        if key in ports:
            raise Failure(f"repeated probe line: {line}")
        if unknown:
            raise Failure(f"{' '.join(key)}: {unknown} cycles of unknown value")
        if used + cut > enabled or enabled > cycles or cycles == 0 or (side == "A" and cut):
            raise Failure(f"inconsistent counts: {line}")
        ports[key] = {"cycles": cycles, "enabled": enabled, "used": used, "cut": cut}
    missing = [" ".join(key) for key in expected_ports() if key not in ports]
    if missing:
        raise Failure(f"{len(missing)} probe lines missing, first {missing[0]}")
    for tile in TILES:
        if len({ports[key]["cycles"] for key in ports if key[0] == tile}) != 1:
            raise Failure(f"{tile}: ports count different cycles")
    return ports


def expected_ports():
    return [(tile, instance, side) for tile in TILES for instance in INSTANCES for side in SIDES]


def share(part, whole):
    return f"{100.0 * part / whole:.2f}"


def row_text(tile, instance, side, row):
    return f"{tile:<6} {instance:<21} {side:<4} {row['cycles']:>8} {row['enabled']:>8} " \
           f"{share(row['enabled'], row['cycles']):>7} {row['used']:>8} {share(row['used'], row['cycles']):>7} " \
           f"{row['enabled'] - row['used']:>7} {row['cut']:>6}"


def table(ports):
    header = f"{'tile':<6} {'instance':<21} {'port':<4} {'cycles':>8} {'enabled':>8} {'en %':>7} " \
             f"{'used':>8} {'used %':>7} {'unused':>7} {'reset':>6}"
    print(header)
    print("-" * len(header))
    for key in expected_ports():
        print(row_text(*key, ports[key]))
    print()
    print("sum over the four tiles")
    print(header)
    print("-" * len(header))
    names = ["cycles", "enabled", "used", "cut"]
    total = {name: 0 for name in names}
    for instance in INSTANCES:
        for side in SIDES:
            summed = {name: sum(ports[(tile, instance, side)][name] for tile in TILES) for name in names}
            for name in names:
                total[name] += summed[name]
            print(row_text("all", instance, side, summed))
    print(row_text("all", "every port", "", total))


def main():
    parser = argparse.ArgumentParser(description="use of each SRAM port over one testbench run")
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")), "sram_use"),
                        help="folder of the run (default $BUILD/sram_use)")
    parser.add_argument("--probe", default=os.path.join(ROOT, "tests", "power", "sram_use_probe.sv"),
                        help="the probe's source")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()
    try:
        lines = run(os.path.abspath(args.out), os.path.abspath(args.probe), args.timeout)
        bench_verdict(lines)
        ports = read_probe(lines)
    except Failure as failure:
        print(f"FAIL sram_use: {failure}")
        return 1
    table(ports)
    print("PASS sram_use: 48 ports of 4 tiles read, bench passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
