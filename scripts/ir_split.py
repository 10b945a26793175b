#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
TOP = "tmem"
PARTITIONS = ["tmem_quadrant", "tmem_issue"]
RAILS = ["VDD", "VSS"]


def drops(report_path):
    """Per-rail drop in percent of the supply, or the reason it is missing."""
    if not report_path.is_file():
        return None, f"no {report_path}"
    report = json.loads(report_path.read_text())
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        return None, f"{report_path} has no figure ir_drop_pct"
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        value = re.match(r"([-+0-9.eE]+) %", item["text"]) if item else None
        if not value or item["status"] == "error":
            return None, f"{report_path} has no drop for {rail}"
        found[rail] = float(value.group(1))
    # The figure is the worst rail, so a rail that disagrees with it was read wrongly.
    if abs(max(found.values()) - figure) > 1e-3 * max(figure, 1.0):
        return None, f"{report_path}: worst rail {max(found.values())} % is not the figure {figure} %"
    return found, ""


root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff")
levels = {}
failed = []
for level in [TOP] + PARTITIONS:
    levels[level], reason = drops(root / level / "report.json")
    if levels[level] is None:
        failed.append(reason)

print(f"Static IR drop in % of the supply, from {root}/LEVEL/report.json")
print(f"{'rail':6}" + "".join(f"{level:>15}" for level in [TOP] + PARTITIONS) + f"{'top + worst':>14}{'limit':>8}")
for rail in RAILS:
    cells = [f"{levels[level][rail]:15.3f}" if levels[level] else f"{'missing':>15}" for level in [TOP] + PARTITIONS]
    if all(levels.values()):
        total = levels[TOP][rail] + max(levels[level][rail] for level in PARTITIONS)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{rail}: {total:.3f} % over {LIMIT_PCT} %")
        print(f"{rail:6}" + "".join(cells) + f"{total:14.3f}{LIMIT_PCT:8.1f}  {verdict}")
    else:
        print(f"{rail:6}" + "".join(cells) + f"{'-':>14}{LIMIT_PCT:8.1f}  FAIL")

for reason in failed:
    print(f"FAIL {reason}")
if failed:
    sys.exit(1)
print("PASS ir split")
