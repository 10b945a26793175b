#!/usr/bin/env python3
import argparse
import collections
import os
import sys


def read_info(path):
    lines = collections.defaultdict(int)
    branches = collections.defaultdict(int)
    source = None
    with open(path) as info:
        for text in info:
            text = text.strip()
            if text.startswith("SF:"):
                source = os.path.realpath(text[3:])
            elif text.startswith("DA:"):
                line, count = text[3:].split(",")[:2]
                lines[(source, int(line))] += int(count)
            elif text.startswith("BRDA:"):
                line, block, branch, count = text[5:].split(",")
                hits = 0 if count == "-" else int(count)
                branches[(source, int(line), block, branch)] += hits
    return lines, branches


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--goal", type=float, default=90.0)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    lines, branches = read_info(args.info)
    wanted = {os.path.realpath(name) for name in args.files}
    line_total = line_hit = branch_total = branch_hit = 0
    missed = []

    for name in sorted(wanted):
        file_lines = {key: count for key, count in lines.items() if key[0] == name}
        file_branches = {key: count for key, count in branches.items() if key[0] == name}
        if not file_lines:
            print(f"COVERAGE FAIL: no coverage points in {name}")
            return 1
        hit = sum(1 for count in file_lines.values() if count)
        taken = sum(1 for count in file_branches.values() if count)
        print(f"{os.path.basename(name)}: lines {hit}/{len(file_lines)}, branches {taken}/{len(file_branches)}")
        line_total += len(file_lines)
        line_hit += hit
        branch_total += len(file_branches)
        branch_hit += taken
        missed += [f"{os.path.basename(key[0])}:{key[1]} line" for key, count in sorted(file_lines.items()) if not count]
        missed += [f"{os.path.basename(key[0])}:{key[1]} branch {key[3]}"
                   for key, count in sorted(file_branches.items()) if not count]

    for text in missed:
        print(f"not reached: {text}")
    line_percent = percent(line_hit, line_total)
    branch_percent = percent(branch_hit, branch_total)
    print(f"FIGURE eco_line_coverage {line_percent:.1f}")
    print(f"FIGURE eco_branch_coverage {branch_percent:.1f}")
    if line_percent < args.goal or branch_percent < args.goal:
        print(f"COVERAGE FAIL: lines {line_percent:.1f}%, branches {branch_percent:.1f}%, goal {args.goal:g}%")
        return 1
    print(f"COVERAGE PASS: lines {line_percent:.1f}%, branches {branch_percent:.1f}%, goal {args.goal:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
