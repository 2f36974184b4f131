#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def main():
    parser = argparse.ArgumentParser(description="Copy of a SPEF with every capacitance scaled, resistances kept.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    nets = 0
    values = 0
    section = ""
    try:
        with open(arguments.source) as source, open(arguments.target, "w") as target:
            for number, line in enumerate(source, 1):
                words = line.split()
                if words and words[0].startswith("*"):
                    keyword = words[0]
                    if keyword == "*D_NET":
                        if len(words) != 3 or not NUMBER.match(words[2]):
                            raise ValueError(f"line {number}: unreadable net header")
                        words[2] = f"{float(words[2]) * arguments.factor:.6g}"
                        line = " ".join(words) + "\n"
                        nets += 1
                    section = keyword
                elif section == "*CAP" and words:
                    # ground capacitance has three fields, coupling four
                    if len(words) not in (3, 4) or not NUMBER.match(words[-1]):
                        raise ValueError(f"line {number}: unreadable capacitance")
                    words[-1] = f"{float(words[-1]) * arguments.factor:.6g}"
                    line = " ".join(words) + "\n"
                    values += 1
                target.write(line)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    if nets == 0 or values == 0:
        print(f"ERROR {arguments.source} holds no net with capacitance")
        return 1
    print(f"spef_scale: {nets} nets and {values} capacitances times {arguments.factor} in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
