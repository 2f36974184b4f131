#!/usr/bin/env python3
import argparse
import collections
import json
import multiprocessing
import random
import re
import sys
import time
import zlib
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "ebs_pkg.sv"
PACKAGE_NAMES = ("WINDOW", "PORTS", "MAX_WORDS", "LINK_LAG", "INGRESS_WORDS",
                 "TABLE_DEPTH", "QUEUE_CELLS", "AF_LEVEL", "BIT_SOF", "BIT_EOF", "BIT_ERR")


class ModelError(Exception):
    pass


def read_package(path=PACKAGE_PATH):
    if not path.is_file():
        raise ModelError(f"package not found: {path}")
    text = path.read_text()
    values = {}
    for name in PACKAGE_NAMES:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ModelError(f"{name} not found in {path}")
        values[name] = int(match.group(1))
    match = re.search(r"IDLE_LIMIT_RESET\s*=\s*8'd(\d+)\s*;", text)
    if not match:
        raise ModelError(f"IDLE_LIMIT_RESET not found in {path}")
    values["IDLE_LIMIT_RESET"] = int(match.group(1))
    for name in ("CRC_POLY", "CRC_INIT"):
        match = re.search(rf"{name}\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
        if not match:
            raise ModelError(f"{name} not found in {path}")
        values[name] = int(match.group(1).replace("_", ""), 16)
    return values


PACKAGE = read_package()
WINDOW = PACKAGE["WINDOW"]
PORTS = PACKAGE["PORTS"]
MAX_WORDS = PACKAGE["MAX_WORDS"]
LINK_LAG = PACKAGE["LINK_LAG"]
INGRESS_WORDS = PACKAGE["INGRESS_WORDS"]
TABLE_DEPTH = PACKAGE["TABLE_DEPTH"]
QUEUE_CELLS = PACKAGE["QUEUE_CELLS"]
AF_LEVEL = PACKAGE["AF_LEVEL"]
IDLE_LIMIT_RESET = PACKAGE["IDLE_LIMIT_RESET"]
CRC_POLY = PACKAGE["CRC_POLY"]
CRC_INIT = PACKAGE["CRC_INIT"]
SOF = 1 << PACKAGE["BIT_SOF"]
EOF = 1 << PACKAGE["BIT_EOF"]
ERR = 1 << PACKAGE["BIT_ERR"]
DATA_MASK = 0xFFFFFFFF
WORD_MASK = SOF | EOF | ERR | DATA_MASK

TRIG_LEAD_MIN = 16
CELL_WORDS = 4
COUNTER_NAMES = ("cells_in", "cells_out", "frag_errors", "crc_errors", "asg_misses")


# crc-32

def crc32_word(crc, data):
    for bit in range(32):
        crc = (crc >> 1) ^ (CRC_POLY if ((crc ^ (data >> bit)) & 1) else 0)
    return crc


def crc32_words(data_words):
    crc = CRC_INIT
    for data in data_words:
        crc = crc32_word(crc, data & DATA_MASK)
    return crc ^ 0xFFFFFFFF


def crc32_bytes(data):
    crc = CRC_INIT
    for byte in data:
        for bit in range(8):
            crc = (crc >> 1) ^ (CRC_POLY if ((crc ^ (byte >> bit)) & 1) else 0)
    return crc ^ 0xFFFFFFFF


def zlib_words(data_words):
    return zlib.crc32(b"".join((w & DATA_MASK).to_bytes(4, "little") for w in data_words))


# assignment

def assign_triggers(triggers, dest_enable):
    previous = None
    pairs = []
    last_cycle = None
    for cycle, event in triggers:
        if last_cycle is not None and cycle <= last_cycle:
            raise ModelError(f"triggers must have rising cycles (cycle {cycle})")
        last_cycle = cycle
        if dest_enable & 0xFF == 0:
            continue
        start = 0 if previous is None else (previous + 1) % PORTS
        for step in range(PORTS):
            dest = (start + step) % PORTS
            if dest_enable >> dest & 1:
                break
        previous = dest
        pairs.append((cycle, event & 0xFFFF, dest))
    return pairs


def lookup_outcomes(pairs_by_index, event, first_cycle):
    # a write whose trigger leads the first word by TRIG_LEAD_MIN or more is seen,
    # one that trails it by TRIG_LEAD_MIN or more is not, and the entry may hold
    # the state after any prefix of the writes in between
    writes = pairs_by_index.get(event % TABLE_DEPTH, [])
    state = None
    pending = []
    for cycle, stored_event, dest in writes:
        if cycle <= first_cycle - TRIG_LEAD_MIN:
            state = (stored_event, dest)
        elif cycle < first_cycle + TRIG_LEAD_MIN:
            pending.append((stored_event, dest))
    states = [state] + pending
    outcomes = []
    for entry in states:
        outcome = entry[1] if entry is not None and entry[0] == event else None
        if outcome not in outcomes:
            outcomes.append(outcome)
    return outcomes


# ingress parsing

def merge_intervals(intervals):
    merged = []
    for start, end in sorted((int(s), int(e)) for s, e in intervals):
        if end <= start:
            continue
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def longest_idle_run(throttle, first, last):
    # counted cycles are first..last inclusive without throttle; a throttled cycle holds the count
    if last < first:
        return 0
    counted = last + 1 - first
    for start, end in throttle:
        low = max(start, first)
        high = min(end, last + 1)
        if high > low:
            counted -= high - low
    return counted


def throttled_through(throttle, first, last):
    for start, end in throttle:
        if start <= first and end > last:
            return True
    return False


def parse_port(port, words, throttle, idle_limit, end_cycle):
    fragments = []
    rejected = 0
    strays = 0
    state = "idle"
    current = None
    last_cycle = None

    def close(kind):
        nonlocal current, state
        if kind != "normal":
            current["words"][-1] |= EOF | ERR
        current["end"] = kind
        fragments.append(current)
        current = None
        state = "idle"

    def timed_out(after, before):
        if idle_limit == 0:
            return False
        return longest_idle_run(throttle, after + 1, before - 1) >= idle_limit

    for cycle, word in words:
        if last_cycle is not None and cycle <= last_cycle:
            raise ModelError(f"port {port}: words must have rising cycles (cycle {cycle})")
        if word & ~WORD_MASK:
            raise ModelError(f"port {port}: word {word:#x} wider than 35 bits")
        if cycle >= LINK_LAG and throttled_through(throttle, cycle - LINK_LAG, cycle):
            raise ModelError(f"port {port}: the word at cycle {cycle} breaks LINK_LAG, "
                             "so overflow is possible and the outcome is not predicted")
        if state == "open" and timed_out(current["last_cycle"], cycle):
            close("timeout")
        last_cycle = cycle

        if word & SOF:
            if state == "open":
                close("sof")
            state = "idle"
            if word & EOF:
                rejected += 1
                continue
            current = {"source": port, "first_cycle": cycle, "last_cycle": cycle,
                       "event": word & 0xFFFF, "words": [word]}
            state = "open"
            continue
        if state == "idle":
            strays += 1
            continue
        if state == "discard":
            continue

        current["words"].append(word)
        current["last_cycle"] = cycle
        if word & EOF:
            close("normal")
        elif len(current["words"]) == MAX_WORDS:
            close("length")
            state = "discard"

    if state == "open":
        if end_cycle is not None:
            horizon = end_cycle + 1
        else:
            quiet = max([current["last_cycle"]] + [end for _, end in throttle])
            horizon = quiet + idle_limit + 1
        if timed_out(current["last_cycle"], horizon):
            close("timeout")
        else:
            current["end"] = "unfinished"
            fragments.append(current)
    return fragments, rejected, strays


def frame(words):
    crc = crc32_words(words[:-1])
    last = (words[-1] & ~DATA_MASK) | crc
    if any(word & ERR for word in words):
        last |= ERR
    return words[:-1] + [last]


# functional expectation

def expect(stimulus):
    config = stimulus.get("config", {})
    dest_enable = int(config.get("dest_enable", 0xFF))
    idle_limit = int(config.get("idle_limit", IDLE_LIMIT_RESET))
    end_cycle = stimulus.get("end_cycle")
    if not 0 <= idle_limit <= 255:
        raise ModelError("idle_limit must fit 8 bits")

    pairs = assign_triggers([tuple(map(int, t)) for t in stimulus.get("triggers", [])], dest_enable)
    pairs_by_index = collections.defaultdict(list)
    for cycle, event, dest in pairs:
        pairs_by_index[event % TABLE_DEPTH].append((cycle, event, dest))

    low = {port: dict.fromkeys(COUNTER_NAMES, 0) for port in range(PORTS)}
    high = {port: dict.fromkeys(COUNTER_NAMES, 0) for port in range(PORTS)}
    flows = {(source, dest): [] for source in range(PORTS) for dest in range(PORTS)}
    fragments = []
    ports = stimulus.get("ports", {})

    for port in range(PORTS):
        entry = ports.get(str(port), ports.get(port, {}))
        words = [(int(c), int(w)) for c, w in entry.get("words", [])]
        throttle = merge_intervals(entry.get("throttle", []))
        parsed, rejected, strays = parse_port(port, words, throttle, idle_limit, end_cycle)
        for counters in (low[port], high[port]):
            counters["frag_errors"] += rejected + strays

        for index, fragment in enumerate(parsed):
            fragment["index"] = index
            cells = -(-len(fragment["words"]) // CELL_WORDS)
            crc_error = (fragment["end"] == "normal"
                         and crc32_words(fragment["words"][:-1]) != fragment["words"][-1] & DATA_MASK)
            if crc_error:
                fragment["words"][-1] |= ERR
            fragment["crc_error"] = crc_error
            fragment["outcomes"] = lookup_outcomes(pairs_by_index, fragment["event"], fragment["first_cycle"])
            fragment["output"] = frame(fragment["words"])
            fragment["cells"] = cells
            fragments.append(fragment)

            if fragment["end"] == "unfinished":
                # cells of an unfinished fragment may or may not leave the ingress
                for dest in fragment["outcomes"]:
                    if dest is not None:
                        high[port]["cells_in"] += (len(fragment["words"]) - 1) // CELL_WORDS
                        high[dest]["cells_out"] += (len(fragment["words"]) - 1) // CELL_WORDS
                        flows[(port, dest)].append(fragment)
                continue

            contributions = []
            for dest in fragment["outcomes"]:
                if dest is None:
                    contributions.append({(port, "asg_misses"): 1})
                else:
                    contributions.append({(port, "cells_in"): cells, (dest, "cells_out"): cells,
                                          (port, "crc_errors"): int(crc_error),
                                          (port, "frag_errors"): int(fragment["end"] != "normal")})
            keys = set().union(*contributions)
            for key in keys:
                values = [c.get(key, 0) for c in contributions]
                low[key[0]][key[1]] += min(values)
                high[key[0]][key[1]] += max(values)
            for dest in fragment["outcomes"]:
                if dest is not None:
                    flows[(port, dest)].append(fragment)

    counters = {port: {name: (low[port][name], high[port][name]) for name in COUNTER_NAMES}
                for port in range(PORTS)}
    return {"fragments": fragments, "flows": flows, "counters": counters, "pairs": pairs}


def fragment_record(fragment, dest):
    return {"source": fragment["source"], "index": fragment["index"], "event": fragment["event"],
            "first_cycle": fragment["first_cycle"], "end": fragment["end"],
            "crc_error": fragment["crc_error"],
            "optional": fragment["outcomes"] != [dest] or fragment["end"] == "unfinished",
            "destinations": fragment["outcomes"],
            "words": [f"{w:09x}" for w in fragment["output"]]}


def expectation_json(result):
    flows = {}
    for (source, dest), fragments in result["flows"].items():
        if fragments:
            flows[f"{source}->{dest}"] = [fragment_record(f, dest) for f in fragments]
    counters = {str(port): {name: list(span) for name, span in values.items()}
                for port, values in result["counters"].items()}
    return {"flows": flows, "counters": counters,
            "assignments": [list(pair) for pair in result["pairs"]]}


def expectation_text(result):
    lines = []
    for (source, dest), fragments in result["flows"].items():
        if not fragments:
            continue
        lines.append(f"flow {source} {dest} {len(fragments)}")
        for fragment in fragments:
            record = fragment_record(fragment, dest)
            lines.append(f"frag {record['index']} {record['event']:04x} {int(record['optional'])} "
                         f"{len(record['words'])}")
            lines.extend(record["words"])
    for port, values in result["counters"].items():
        for name, (minimum, maximum) in values.items():
            lines.append(f"counter {port} {name} {minimum} {maximum}")
    return "\n".join(lines) + "\n"


# performance model

class Performance:
    # one spread and deliver decision a slot, the ingress word buffer and the
    # throttle cycle by cycle; lags are in slots and follow the register counts
    # of the crossbar, credit and status paths
    def __init__(self, window=WINDOW, fragment_cells=2, source_mode="delay", spread_lag=3,
                 deliver_lag=1, return_lag=3, input_pipe=3, dest_count=PORTS, start_cycles=None,
                 check=True):
        self.window = window
        self.fragment_cells = fragment_cells
        self.source_mode = source_mode
        self.spread_lag = spread_lag
        self.deliver_lag = deliver_lag
        self.return_lag = return_lag
        self.input_pipe = input_pipe
        self.dest_count = dest_count
        self.check = check
        self.start_cycles = start_cycles or [0] * PORTS

        self.words_in = [0] * PORTS
        self.ready = [collections.deque() for _ in range(PORTS)]
        self.cells_sent = [0] * PORTS
        self.held = [0] * PORTS
        self.leaving = [0] * PORTS
        self.throttle = [0] * PORTS
        self.throttle_history = [collections.deque([0] * (LINK_LAG + 1), maxlen=LINK_LAG + 1)
                                 for _ in range(PORTS)]
        self.throttle_run = [0] * PORTS
        self.credit = [[window] * PORTS for _ in range(PORTS)]
        self.position = [[0] * PORTS for _ in range(PORTS)]
        self.sending = [None] * PORTS
        self.arriving = [None] * PORTS
        self.returns = collections.defaultdict(list)

        self.queue = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.count = [[0] * PORTS for _ in range(PORTS)]
        self.status = collections.deque(maxlen=4)

        self.entries = [[[None] * window for _ in range(PORTS)] for _ in range(PORTS)]
        self.next_position = [[0] * PORTS for _ in range(PORTS)]
        self.current = [None] * PORTS
        self.last_picked = [PORTS - 1] * PORTS
        self.in_flight = collections.defaultdict(collections.deque)

        self.cells_out = 0
        self.idle_slots = 0
        self.deadlock = False
        self.loop_total = 0
        self.loop_count = 0
        self.max_queue = 0
        self.max_held = 0
        self.throttle_cycles = 0

    def cell_dest(self, cell):
        return (cell // self.fragment_cells) % self.dest_count

    def cell_last(self, cell):
        return cell % self.fragment_cells == self.fragment_cells - 1

    def source_stopped(self, port):
        if self.source_mode == "delay":
            return self.throttle_history[port][0] == 1
        return self.throttle_run[port] > LINK_LAG

    def ingress_cycle(self, port, cycle):
        pin = self.throttle[port]
        self.throttle_history[port].append(pin)
        self.throttle_run[port] = self.throttle_run[port] + 1 if pin else 0
        self.throttle_cycles += pin

        if cycle >= self.start_cycles[port] and not self.source_stopped(port):
            word = self.words_in[port]
            self.words_in[port] += 1
            self.held[port] += 1
            cell = word // CELL_WORDS
            # a non-last cell waits for the next word, which proves it was not the end
            if word % CELL_WORDS == CELL_WORDS - 1 and self.cell_last(cell):
                self.ready[port].append(cycle + self.input_pipe)
            elif word % CELL_WORDS == 0 and word > 0 and not self.cell_last(cell - 1):
                self.ready[port].append(cycle + self.input_pipe)

        if self.leaving[port]:
            self.leaving[port] -= 1
            self.held[port] -= 1

        if self.check and self.held[port] > INGRESS_WORDS + 2:
            raise ModelError(f"ingress {port} overflow at cycle {cycle}")
        self.max_held = max(self.max_held, self.held[port])
        self.throttle[port] = int(self.held[port] > INGRESS_WORDS - LINK_LAG - 1)

    def decide(self, slot, cycle):
        for source, dest in self.returns.pop(slot, ()):
            self.credit[source][dest] += 1
            if self.check and self.credit[source][dest] > self.window:
                raise ModelError(f"credit above window for flow {source}->{dest}")
        almost_full = self.status[-1] if self.status else None
        for port in range(PORTS):
            if not self.ready[port] or self.ready[port][0] > cycle:
                continue
            cell = self.cells_sent[port]
            dest = self.cell_dest(cell)
            middle = (port + slot) % PORTS
            if self.credit[port][dest] == 0:
                continue
            if almost_full is not None and almost_full[middle] >> dest & 1:
                continue
            self.ready[port].popleft()
            self.cells_sent[port] += 1
            self.credit[port][dest] -= 1
            position = self.position[port][dest]
            self.position[port][dest] = (position + 1) % self.window
            self.leaving[port] += CELL_WORDS
            self.sending[port] = (port, dest, position, self.cell_last(cell), cell, slot)
            if self.check:
                self.in_flight[(port, dest)].append(cell)

    def end_of_slot(self, slot):
        # cells decided during this slot go out in the next one
        for port in range(PORTS):
            cell = self.arriving[port]
            if cell is None:
                continue
            middle = (port + slot) % PORTS
            dest = cell[1]
            self.queue[middle][dest].append(cell)
            self.count[middle][dest] += 1
            if self.check and self.count[middle][dest] > QUEUE_CELLS:
                raise ModelError(f"middle {middle} queue {dest} overflow in slot {slot}")
            self.max_queue = max(self.max_queue, self.count[middle][dest])
        self.arriving = self.sending
        self.sending = [None] * PORTS

        for middle in range(PORTS):
            dest = (middle + slot) % PORTS
            queue = self.queue[middle][dest]
            if queue and queue[0][5] + self.spread_lag <= slot:
                source, _, position, last, cell, sent = queue.popleft()
                self.count[middle][dest] -= 1
                if self.check and self.entries[dest][source][position] is not None:
                    raise ModelError(f"egress {dest} entry {source}/{position} rewritten while valid")
                self.entries[dest][source][position] = (slot + self.deliver_lag, last, cell, sent)

        self.status.append([sum(1 << q for q in range(PORTS) if self.count[m][q] >= AF_LEVEL)
                            for m in range(PORTS)])

        released = 0
        for egress in range(PORTS):
            source = self.current[egress]
            if source is None:
                source = self.pick(egress, slot)
                if source is None:
                    continue
            position = self.next_position[egress][source]
            entry = self.entries[egress][source][position]
            if entry is None or entry[0] > slot:
                continue
            self.entries[egress][source][position] = None
            self.next_position[egress][source] = (position + 1) % self.window
            self.current[egress] = None if entry[1] else source
            self.returns[slot + self.return_lag].append((source, egress))
            self.loop_total += slot + self.return_lag - entry[3]
            self.loop_count += 1
            self.cells_out += 1
            released += 1
            if self.check:
                expected = self.in_flight[(source, egress)].popleft()
                if expected != entry[2]:
                    raise ModelError(f"egress {egress} released cell {entry[2]} of source {source}, "
                                     f"expected {expected}")
        self.idle_slots = 0 if released else self.idle_slots + 1

    def pick(self, egress, slot):
        window = self.window
        for step in range(1, PORTS + 1):
            source = (self.last_picked[egress] + step) % PORTS
            entries = self.entries[egress][source]
            position = self.next_position[egress][source]
            eligible = False
            for offset in range(window):
                entry = entries[(position + offset) % window]
                if entry is None or entry[0] > slot:
                    break
                if entry[1] or offset == window - 1:
                    eligible = True
                    break
            if eligible:
                self.last_picked[egress] = source
                self.current[egress] = source
                return source
        return None

    def run(self, slots, warmup):
        measured_from = None
        words_before = 0
        cells_before = 0
        for slot in range(slots):
            if slot == warmup:
                measured_from = slot
                words_before = sum(self.words_in)
                cells_before = self.cells_out
                self.loop_total = 0
                self.loop_count = 0
            for phase in range(4):
                cycle = slot * 4 + phase
                for port in range(PORTS):
                    self.ingress_cycle(port, cycle)
                if phase == 2:
                    self.decide(slot + 1, cycle)
            self.end_of_slot(slot)
            if self.idle_slots > 2000:
                self.deadlock = True
                break
        cycles = (slot + 1 - measured_from) * 4 if measured_from is not None else 1
        return {"window": self.window, "fragment_cells": self.fragment_cells,
                "words_per_cycle": (sum(self.words_in) - words_before) / cycles,
                "out_words_per_cycle": (self.cells_out - cells_before) * CELL_WORDS / cycles,
                "loop_slots": self.loop_total / self.loop_count if self.loop_count else None,
                "max_queue": self.max_queue, "max_held": self.max_held, "deadlock": self.deadlock}


def sweep_point(arguments):
    window, fragment_cells, source_mode, slots, warmup, extra_lag, seed = arguments
    start_cycles = None
    if seed:
        generator = random.Random(seed)
        start_cycles = [generator.randrange(200) for _ in range(PORTS)]
    model = Performance(window=window, fragment_cells=fragment_cells, source_mode=source_mode,
                        return_lag=3 + extra_lag, start_cycles=start_cycles)
    result = model.run(slots, warmup)
    result.update(extra_lag=extra_lag, seed=seed)
    return result


def sweep(cases, windows, lengths, source_mode, slots, warmup, workers):
    points = [(w, l, source_mode, slots, warmup, extra_lag, seed)
              for extra_lag, seeds in cases for seed in seeds for l in lengths for w in windows]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(sweep_point, points, chunksize=4)
    table = collections.defaultdict(list)
    for result in results:
        table[(result["extra_lag"], result["window"], result["fragment_cells"])].append(result)
    return table


def sweep_table(results, extra_lag, seeds, windows, lengths):
    lines = ["cells " + "".join(f"  W={w:<3d}" for w in windows)]
    loops = []
    for length in lengths:
        cells = []
        for window in windows:
            runs = [r for r in results[(extra_lag, window, length)] if r["seed"] in seeds]
            if any(r["deadlock"] for r in runs):
                cells.append("    dead")
                continue
            cells.append(f"{sum(r['words_per_cycle'] for r in runs) / len(runs):8.2f}")
            loops.extend(r["loop_slots"] for r in runs)
        lines.append(f"{length:5d} " + "".join(cells))
    return "\n".join(lines), loops


# self-test

def word(data, sof=False, eof=False, err=False):
    return (SOF if sof else 0) | (EOF if eof else 0) | (ERR if err else 0) | (data & DATA_MASK)


def good_fragment(event, payload):
    words = [event] + list(payload)
    crc = zlib_words(words)
    result = [word(event, sof=True)] + [word(d) for d in payload] + [word(crc, eof=True)]
    return result


def at(start, words, gap=1):
    return [[start + i * gap, w] for i, w in enumerate(words)]


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, actual, expected):
        self.checks += 1
        if actual != expected:
            self.failures += 1
            print(f"FAIL {name}: got {repr(actual)[:300]}, expected {repr(expected)[:300]}")

    def counter(self, result, port, name, expected):
        self.equal(f"counter {port} {name}", result["counters"][port][name], expected)

    def run(self):
        self.crc()
        self.delivery()
        self.errors()
        self.timeout()
        self.length_limit()
        self.assignment()
        self.performance()
        print(f"selftest: {self.checks} checks, {self.failures} failures")
        return self.failures == 0

    def crc(self):
        generator = random.Random(1)
        self.equal("crc check value", crc32_bytes(b"123456789"), 0xCBF43926)
        for trial in range(200):
            data = [generator.getrandbits(32) for _ in range(generator.randint(0, 70))]
            self.equal(f"crc words {trial}", crc32_words(data), zlib_words(data))
        self.equal("crc of no words", crc32_words([]), 0)

    def delivery(self):
        six = good_fragment(0x0105, [0x11111111, 0x22222222, 0x33333333, 0x44444444])
        two = good_fragment(0x0106, [])
        stimulus = {"triggers": [[0, 0x0105], [1, 0x0106]],
                    "ports": {"3": {"words": at(100, six) + at(200, two)}}}
        result = expect(stimulus)
        self.equal("six words to 0", [f["output"] for f in result["flows"][(3, 0)]], [six])
        self.equal("two words to 1", [f["output"] for f in result["flows"][(3, 1)]], [two])
        self.counter(result, 3, "cells_in", (3, 3))
        self.counter(result, 0, "cells_out", (2, 2))
        self.counter(result, 1, "cells_out", (1, 1))
        self.counter(result, 3, "frag_errors", (0, 0))

        fragments = [good_fragment(0x0200 + k, [k] * (4 * k + 3)) for k in range(4)]
        stimulus = {"triggers": [[k, 0x0200 + k] for k in range(4)],
                    "ports": {str(p): {"words": at(50 + 7 * p, fragments[p % 4]) + at(400, fragments[(p + 1) % 4])}
                              for p in range(PORTS)}}
        result = expect(stimulus)
        self.equal("flow 5 to 1 in order", [f["index"] for f in result["flows"][(5, 1)]], [0])
        self.equal("flow 5 to 2 in order", [f["index"] for f in result["flows"][(5, 2)]], [1])
        self.equal("flow 7 to 3 then 0", ([f["output"] for f in result["flows"][(7, 3)]],
                                          [f["output"] for f in result["flows"][(7, 0)]]),
                   ([fragments[3]], [fragments[0]]))
        self.counter(result, 2, "cells_out", (16, 16))

    def errors(self):
        bad = good_fragment(0x0042, [0xAAAA0000, 0xBBBB0000])
        bad[-1] ^= 1
        open_words = [word(0x0042, sof=True), word(0x12345678), word(0x9ABCDEF0, err=True)]
        after = good_fragment(0x0042, [0x5])
        stray = [word(0x7), word(0x8, eof=True)]
        single = [word(0x0042, sof=True, eof=True)]
        stimulus = {"triggers": [[0, 0x0042]],
                    "ports": {"6": {"words": at(100, bad) + at(120, stray) + at(130, single)
                                    + at(140, open_words) + at(143, after)}}}
        result = expect(stimulus)
        outputs = [f["output"] for f in result["flows"][(6, 0)]]
        crc_fixed = bad[:-1] + [word(zlib_words([0x0042, 0xAAAA0000, 0xBBBB0000]), eof=True, err=True)]
        closed = [word(0x0042, sof=True), word(0x12345678),
                  word(zlib_words([0x0042, 0x12345678]), eof=True, err=True)]
        self.equal("crc error, closed by sof, then good", outputs, [crc_fixed, closed, after])
        self.counter(result, 6, "crc_errors", (1, 1))
        self.counter(result, 6, "frag_errors", (4, 4))
        self.counter(result, 6, "cells_in", (3, 3))

        stimulus = {"triggers": [[0, 0x0042]],
                    "ports": {"6": {"words": at(100, [word(0x0042, sof=True)]) + at(101, after)}}}
        result = expect(stimulus)
        self.equal("one word closed by sof",
                   [f["output"] for f in result["flows"][(6, 0)]],
                   [[word(0, sof=True, eof=True, err=True)], after])
        self.counter(result, 6, "frag_errors", (1, 1))

    def timeout(self):
        head = [word(0x0010, sof=True), word(0xCAFE)]
        tail = [word(0xBEEF), word(zlib_words([0x0010, 0xCAFE, 0xBEEF]), eof=True)]
        closed = [word(0x0010, sof=True), word(zlib_words([0x0010]), eof=True, err=True)]
        for gap, throttle, timed_out in ((10, [], True), (9, [], False), (15, [[107, 108]], True), (19, [[105, 115]], False),
                                         (20, [[105, 115]], True), (21, [[101, 111]], True)):
            stimulus = {"config": {"idle_limit": 10}, "triggers": [[0, 0x0010]],
                        "ports": {"1": {"words": at(100, head) + at(102 + gap, tail),
                                        "throttle": throttle}}}
            result = expect(stimulus)
            outputs = [f["output"] for f in result["flows"][(1, 0)]]
            name = f"gap {gap} throttle {throttle}"
            self.equal(name, outputs, [closed] if timed_out else [head + tail])
            self.counter(result, 1, "frag_errors", (3, 3) if timed_out else (0, 0))
        stimulus = {"config": {"idle_limit": 0}, "triggers": [[0, 0x0010]],
                    "ports": {"1": {"words": at(100, head) + at(2000, tail)}}}
        result = expect(stimulus)
        self.equal("no timeout when off", [f["output"] for f in result["flows"][(1, 0)]], [head + tail])
        stimulus = {"config": {"idle_limit": 0}, "triggers": [[0, 0x0010]],
                    "ports": {"1": {"words": at(100, head)}}}
        result = expect(stimulus)
        self.equal("unfinished fragment is optional",
                   [fragment_record(f, 0)["optional"] for f in result["flows"][(1, 0)]], [True])
        stimulus = {"triggers": [[0, 0x0010]],
                    "ports": {"1": {"words": at(100, head), "throttle": [[50, 60]]}}}
        result = expect(stimulus)
        self.equal("open at the end times out", [f["output"] for f in result["flows"][(1, 0)]], [closed])
        stimulus = {"ports": {"1": {"words": at(100, head), "throttle": [[70, 200]]}}}
        try:
            expect(stimulus)
            self.equal("link lag break is refused", "accepted", "refused")
        except ModelError:
            self.equal("link lag break is refused", "refused", "refused")

    def length_limit(self):
        long_words = [word(0x0077, sof=True)] + [word(k) for k in range(1, 300)] + [word(0, eof=True)]
        stimulus = {"triggers": [[0, 0x0077]],
                    "ports": {"2": {"words": at(100, long_words) + at(500, [word(9)])}}}
        result = expect(stimulus)
        outputs = [f["output"] for f in result["flows"][(2, 0)]]
        truncated = long_words[:255] + [word(zlib_words([w & DATA_MASK for w in long_words[:255]]),
                                             eof=True, err=True)]
        self.equal("cut at 256 words", outputs, [truncated])
        self.counter(result, 2, "frag_errors", (1, 1))
        self.counter(result, 2, "cells_in", (64, 64))

        exact = good_fragment(0x0077, list(range(254)))
        stimulus = {"triggers": [[0, 0x0077]], "ports": {"2": {"words": at(100, exact)}}}
        result = expect(stimulus)
        self.equal("256 words pass", [f["output"] for f in result["flows"][(2, 0)]], [exact])
        self.counter(result, 2, "frag_errors", (0, 0))

    def assignment(self):
        self.equal("rotation over enabled", [p[2] for p in assign_triggers([[k, k] for k in range(6)], 0b10100100)],
                   [2, 5, 7, 2, 5, 7])
        self.equal("no destination enabled", assign_triggers([[0, 1], [1, 2]], 0), [])

        fragment = good_fragment(0x0105, [1, 2])
        alias = good_fragment(0x0145, [3, 4])
        stimulus = {"triggers": [[0, 0x0100], [10, 0x0105], [300, 0x0145]],
                    "ports": {"4": {"words": at(26, fragment) + at(100, fragment) + at(290, fragment)
                                    + at(310, fragment) + at(316, fragment) + at(330, alias)}}}
        result = expect(stimulus)
        records = [fragment_record(f, 1) for f in result["flows"][(4, 1)]]
        self.equal("alias flow 4 to 1", [(r["index"], r["optional"]) for r in records],
                   [(0, False), (1, False), (2, True), (3, True)])
        self.equal("alias flow 4 to 2", [f["index"] for f in result["flows"][(4, 2)]], [5])
        self.counter(result, 4, "asg_misses", (1, 3))
        self.counter(result, 1, "cells_out", (2, 4))

        stimulus = {"triggers": [[100, 0x0300]],
                    "ports": {"0": {"words": at(90, good_fragment(0x0300, [1]))
                                    + at(200, good_fragment(0x0301, [1]))}}}
        result = expect(stimulus)
        self.equal("trigger lead below 16", [fragment_record(f, 0)["optional"] for f in result["flows"][(0, 0)]],
                   [True])
        self.counter(result, 0, "asg_misses", (1, 2))
        self.counter(result, 0, "cells_in", (0, 1))

    def performance(self):
        model = Performance(window=4, fragment_cells=1, dest_count=1)
        model.ready[0].append(0)
        for slot in range(30):
            for phase in range(4):
                if phase == 2:
                    model.decide(slot + 1, slot * 4 + phase)
            model.end_of_slot(slot)
            if model.loop_count:
                break
        # sent in slot 1 to middle 1, which serves queue 0 in slot 7 (the first slot
        # with 1 + s = 0 mod 8 after the spread lag), released in 8, credit for 11
        self.equal("lone cell credit loop", model.loop_total, 10)

        for window, cells, source_mode in ((12, 2, "delay"), (8, 5, "eager"), (4, 9, "delay"), (16, 16, "eager")):
            model = Performance(window=window, fragment_cells=cells, source_mode=source_mode)
            try:
                result = model.run(1500, 500)
                in_flight = sum(self.cells_in_flight(model))
                self.equal(f"conservation W={window} L={cells}",
                           sum(model.cells_sent), model.cells_out + in_flight)
                self.equal(f"no deadlock W={window} L={cells}", result["deadlock"], False)
            except ModelError as error:
                self.equal(f"invariants W={window} L={cells}", str(error), "none broken")

    @staticmethod
    def cells_in_flight(model):
        yield sum(cell is not None for cell in model.arriving + model.sending)
        yield sum(len(q) for row in model.queue for q in row)
        yield sum(entry is not None for row in model.entries for source in row for entry in source)


def main():
    parser = argparse.ArgumentParser(prog="ebs_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest")
    sweep_parser = commands.add_parser("sweep")
    sweep_parser.add_argument("--windows", default="4-16")
    sweep_parser.add_argument("--lengths", default="1-16")
    sweep_parser.add_argument("--source", choices=("delay", "eager"), default="delay")
    sweep_parser.add_argument("--slots", type=int, default=6000)
    sweep_parser.add_argument("--warmup", type=int, default=2000)
    sweep_parser.add_argument("--workers", type=int, default=4)
    sweep_parser.add_argument("--seeds", default="1,2")
    sweep_parser.add_argument("--out")
    expect_parser = commands.add_parser("expect")
    expect_parser.add_argument("--in", dest="input", required=True)
    expect_parser.add_argument("--format", choices=("json", "text"), default="json")
    expect_parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        return 0 if SelfTest().run() else 1

    if arguments.command == "sweep":
        def span(text):
            first, _, last = text.partition("-")
            return list(range(int(first), int(last or first) + 1))
        windows = span(arguments.windows)
        lengths = span(arguments.lengths)
        seeds = [int(seed) for seed in arguments.seeds.split(",") if seed]
        cases = [(0, [0]), (3, [0])] + ([(0, seeds)] if seeds else [])
        titles = {0: "sources in step, credit loop from the register counts",
                  3: "sources in step, credit return 3 slots slower"}
        started = time.time()
        results = sweep([(lag, group) for lag, group in cases], windows, lengths, arguments.source,
                        arguments.slots, arguments.warmup, arguments.workers)
        lines = ["Accepted words per cycle, all eight ports, all-to-all event traffic of whole-cell",
                 "fragments (rows: fragment length in cells, columns: WINDOW).",
                 f"Source {arguments.source}, tx_ready always 1, {arguments.slots} slots a point, "
                 f"measured after slot {arguments.warmup}."]
        for lag, group in cases:
            if group == [0]:
                title = titles[lag]
            else:
                title = f"sources started up to 199 cycles apart, mean of seeds {arguments.seeds}"
            table, loops = sweep_table(results, lag, group, windows, lengths)
            lines += ["", title, "", table, "",
                      f"mean credit loop per point, send slot to the slot that may use the credit: "
                      f"{min(loops):.1f} to {max(loops):.1f} slots"]
        every = [r for runs in results.values() for r in runs]
        lines += ["", f"deepest middle queue {max(r['max_queue'] for r in every)} cells, "
                  f"fullest ingress {max(r['max_held'] for r in every)} words, "
                  f"run time {time.time() - started:.0f} s"]
        text = "\n".join(lines)
        print(text)
        if arguments.out:
            Path(arguments.out).write_text(text + "\n")
        return 0

    stimulus = json.loads(Path(arguments.input).read_text())
    result = expect(stimulus)
    output = (json.dumps(expectation_json(result), indent=1) if arguments.format == "json"
              else expectation_text(result))
    if arguments.out:
        Path(arguments.out).write_text(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ModelError as error:
        print(f"ebs_model: {error}", file=sys.stderr)
        sys.exit(2)
