#!/usr/bin/env python3
import csv
import json
import sys


# Only the main figures go in, those that sign-off's record check compares: with any other figure recorded, that
# check fails on the figures that it does not measure.
def main():
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    for path in sys.argv[1:]:
        with open(path) as handle:
            report = json.load(handle)
        if "figures" not in report or "name" not in report:
            sys.exit(f"error: {path} has no name or figures")
        record = report.get("checks", {}).get("record")
        if not record or not record.get("items"):
            sys.exit(f"error: {path} has no record check, so its main figures are not known")
        names = [item["name"] for item in record["items"] if item["name"] not in ("listed", "measured")]
        if not names:
            sys.exit(f"error: {path} compares no figure in its record check")
        for figure in sorted(names):
            if figure not in report["figures"]:
                sys.exit(f"error: {path} compares {figure}, which it does not report")
            value = report["figures"][figure]
            writer.writerow([report["name"], figure, f"{value:.6g}" if isinstance(value, float) else value])


if __name__ == "__main__":
    main()
