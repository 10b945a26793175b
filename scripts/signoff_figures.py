#!/usr/bin/env python3
import csv
import json
import sys


def main():
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    for path in sys.argv[1:]:
        with open(path) as handle:
            report = json.load(handle)
        if "figures" not in report or "name" not in report:
            sys.exit(f"error: {path} has no name or figures")
        for figure, value in report["figures"].items():
            writer.writerow([report["name"], figure, f"{value:.6g}" if isinstance(value, float) else value])


if __name__ == "__main__":
    main()
