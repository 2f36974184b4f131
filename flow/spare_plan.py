#!/usr/bin/env python3
import argparse
import heapq
import json
import math
import sys

KINDS = [
    ("tie0", "sg13g2_tielo"),
    ("inv_1", "sg13g2_inv_1"),
    ("inv_4", "sg13g2_inv_4"),
    ("buf_1", "sg13g2_buf_1"),
    ("buf_4", "sg13g2_buf_4"),
    ("nand2", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("tie1", "sg13g2_tielo"),
    ("and2", "sg13g2_and2_1"),
    ("or2", "sg13g2_or2_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("tie2", "sg13g2_tielo"),
    ("mux2", "sg13g2_mux2_1"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("o21ai", "sg13g2_o21ai_1"),
    ("tiehi", "sg13g2_tiehi"),
    ("tielo", "sg13g2_tielo"),
    ("tie3", "sg13g2_tielo"),
    ("flop", "sg13g2_sdfrbpq_1"),
]

# inputs of each kind and the tie net that holds them, at most eight loads a net
INPUTS = {
    "inv_1": ("lo0", ["A"]),
    "inv_4": ("lo0", ["A"]),
    "buf_1": ("lo0", ["A"]),
    "buf_4": ("lo0", ["A"]),
    "nand2": ("lo0", ["A", "B"]),
    "nor2": ("lo0", ["A", "B"]),
    "and2": ("lo1", ["A", "B"]),
    "or2": ("lo1", ["A", "B"]),
    "xor2": ("lo1", ["A", "B"]),
    "mux2": ("lo2", ["A0", "A1", "S"]),
    "a21oi": ("lo2", ["A1", "A2", "B1"]),
    "o21ai": ("lo3", ["A1", "A2", "B1"]),
    "flop": ("lo3", ["D", "SCD", "SCE", "CLK", "RESET_B"]),
}


class Plan:
    def __init__(self, data):
        self.data = data
        self.widths = data["widths"]
        self.rows = sorted(data["rows"], key=lambda row: row["y"])
        self.taken = {index: [] for index in range(len(self.rows))}
        for box in data["obstacles"]:
            self.block(box)

    def block(self, box):
        x_low, y_low, x_high, y_high = box
        for index, row in enumerate(self.rows):
            if y_low < row["y"] + row["height"] and y_high > row["y"]:
                self.taken[index].append((x_low, x_high))

    def free(self, index, x, width):
        return all(x + width <= low or x >= high for low, high in self.taken[index])

    def spans(self, index, width, step):
        row = self.rows[index]
        site = row["site"]
        step = max(1, round(step / site)) * site
        x = row["x_low"]
        while x + width <= row["x_high"]:
            clash = [high for low, high in self.taken[index] if x + width > low and x < high]
            if clash:
                x = row["x_low"] + math.ceil((max(clash) - row["x_low"]) / site) * site
                continue
            yield x
            x += step

    def nearest_free(self, x, y, width):
        best = None
        for index, row in enumerate(self.rows):
            dy = abs(row["y"] + row["height"] / 2 - y)
            if best and dy > best[0]:
                continue
            site = row["site"]
            start = row["x_low"] + round((x - width / 2 - row["x_low"]) / site) * site
            for shift in range(0, 4000):
                for candidate in (start + shift * site, start - shift * site):
                    if candidate < row["x_low"] or candidate + width > row["x_high"]:
                        continue
                    if self.free(index, candidate, width):
                        distance = math.hypot(candidate + width / 2 - x, dy)
                        if best is None or distance < best[0]:
                            best = (distance, index, candidate)
                        break
                else:
                    continue
                break
        if best is None:
            raise SystemExit(f"spare_plan: no free place for {width} um near ({x:.1f}, {y:.1f})")
        return best[1], best[2]


def cluster_width(plan, with_flop):
    return sum(plan.widths[master] for kind, master in KINDS if with_flop or kind != "flop")


def choose(plan, cells, area, reach, step, row_step, forced):
    width = cluster_width(plan, True)

    # cells in buckets of 10 um
    bucket = 10.0
    weights = {}
    for x, y in cells:
        key = (int(x // bucket), int(y // bucket))
        weights[key] = weights.get(key, 0) + 1
    # the free rows too, where repair and the clock tree will add cells
    for index in range(0, len(plan.rows), row_step):
        row = plan.rows[index]
        if not area[0] <= row["y"] < area[1]:
            continue
        for x in plan.spans(index, bucket, bucket):
            key = (int((x + bucket / 2) // bucket), int((row["y"] + row["height"] / 2) // bucket))
            weights.setdefault(key, 0)
    centres = {key: ((key[0] + 0.5) * bucket, (key[1] + 0.5) * bucket) for key in weights}

    # candidate places on every row_step-th row
    candidates = []
    for index in range(0, len(plan.rows), row_step):
        row = plan.rows[index]
        for x in plan.spans(index, width, step):
            candidates.append((x + width / 2, row["y"] + row["height"] / 2, index, x))

    reach_buckets = int(math.ceil(reach / bucket)) + 1

    def covered(candidate):
        cx, cy = candidate[0], candidate[1]
        bx, by = int(cx // bucket), int(cy // bucket)
        keys = []
        for i in range(bx - reach_buckets, bx + reach_buckets + 1):
            for j in range(by - reach_buckets, by + reach_buckets + 1):
                key = (i, j)
                if key in weights:
                    px, py = centres[key]
                    if (px - cx) ** 2 + (py - cy) ** 2 <= reach * reach:
                        keys.append(key)
        return keys

    # cells that no place can reach, such as those that global placement left over a blockage, are left to
    # legalizing and reported
    reachable = set()
    for candidate in candidates:
        reachable.update(covered(candidate))
    for key in sorted(set(weights) - reachable):
        print(f"spare_plan: {weights[key]} cells at ({centres[key][0]:.0f}, {centres[key][1]:.0f}) lie beyond "
              f"{reach} um of every free place")

    chosen = []
    uncovered = set(weights) & reachable

    def take(candidate):
        index, x = candidate[2], candidate[3]
        if not plan.free(index, x, width):
            return False
        plan.taken[index].append((x, x + width))
        chosen.append(candidate)
        uncovered.difference_update(covered(candidate))
        return True

    # a cluster beside each forced place first
    for fx, fy in forced:
        best = min(candidates, key=lambda c: (c[0] - fx) ** 2 + (c[1] - fy) ** 2)
        take(best)

    # greedy cover with lazy gains
    heap = []
    for number, candidate in enumerate(candidates):
        gain = sum(weights[key] + 1 for key in covered(candidate) if key in uncovered)
        if gain:
            heap.append((-gain, number))
    heapq.heapify(heap)
    while uncovered and heap:
        gain, number = heapq.heappop(heap)
        candidate = candidates[number]
        if not plan.free(candidate[2], candidate[3], width):
            continue
        fresh = sum(weights[key] + 1 for key in covered(candidate) if key in uncovered)
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, number))
            continue
        take(candidate)
    # buckets whose best places were taken by clusters nearby
    for key in sorted(uncovered):
        if key not in uncovered:
            continue
        for candidate in candidates:
            if key in covered(candidate) and take(candidate):
                break
        else:
            print(f"spare_plan: cells at ({centres[key][0]:.0f}, {centres[key][1]:.0f}) lie beyond {reach} um "
                  f"of every place left")
    return chosen


def serpentine(chosen, band):
    def key(candidate):
        level = int(candidate[1] // band)
        return (level, candidate[0] if level % 2 == 0 else -candidate[0])
    return sorted(chosen, key=key)


def main():
    parser = argparse.ArgumentParser(description="places spare clusters and the revision field")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.input) as stream:
        data = json.load(stream)
    plan = Plan(data)
    lines = []

    # revision field beside its loads
    forced = []
    revision = []
    for tie in data.get("revision", []):
        index, x = plan.nearest_free(tie["load_x"], tie["load_y"], plan.widths[tie["master"]])
        plan.taken[index].append((x, x + plan.widths[tie["master"]]))
        row = plan.rows[index]
        lines.append(f"move {tie['name']} {x:.3f} {row['y']:.3f} {row['orient']}")
        revision.append((x, row["y"]))
    if revision:
        forced.append((sum(x for x, y in revision) / len(revision), sum(y for x, y in revision) / len(revision)))

    chosen = choose(plan, data["cells"], data["area"], data["reach"], data["step"], data["row_step"], forced)
    for number, candidate in enumerate(serpentine(chosen, data["band"])):
        index, x = candidate[2], candidate[3]
        row = plan.rows[index]
        prefix = f"spare_c{number}"
        for net in ("lo0", "lo1", "lo2", "lo3"):
            lines.append(f"net {prefix}_{net}")
        for kind, master in KINDS:
            if kind == "flop" and number % 2:
                continue
            lines.append(f"cell {prefix}_{kind} {master} {x:.3f} {row['y']:.3f} {row['orient']}")
            if kind.startswith("tie") and kind[3:].isdigit():
                lines.append(f"drive {prefix}_{kind} L_LO {prefix}_lo{kind[3:]}")
            if kind in INPUTS:
                net, pins = INPUTS[kind]
                for pin in pins:
                    lines.append(f"tie {prefix}_{kind} {pin} {prefix}_{net}")
            x += plan.widths[master]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"spare_plan: {len(chosen)} clusters, {len(revision)} revision cells placed")


if __name__ == "__main__":
    sys.exit(main())
