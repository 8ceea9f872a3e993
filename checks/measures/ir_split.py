#!/usr/bin/env python3
"""Static IR drop of each level against its share of the 3% per rail."""

import json
import sys
from pathlib import Path

# The tile takes 0.5% and the top 2.5%, since their drops add
SHARES = {"cvu_tile": 0.5, "cvu_top": 2.5}
TOTAL = 3.0


def level_drop(runs, name):
    report = runs / name / "report.json"
    if not report.is_file():
        return None, f"no sign-off run of {name} ({report} is missing)"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        return None, f"{report} unreadable: {error}"
    if "ir_drop_pct" not in figures:
        return None, f"{report} has no ir_drop_pct (the ir check did not run)"
    return float(figures["ir_drop_pct"]), str(report)


def main():
    runs = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff")
    # The speed grade's configurations carry a suffix, such as _1g1
    suffix = sys.argv[2] if len(sys.argv) > 2 else ""
    failed = False
    drops = {}
    for level, share in SHARES.items():
        name = level + suffix
        drop, source = level_drop(runs, name)
        if drop is None:
            print(f"FAIL  IR drop {name}: {source}")
            failed = True
            continue
        drops[name] = drop
        verdict = "pass" if drop <= share else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  IR drop {name}: {drop:.3f}% of the supply (limit {share}%), from {source}")
    if len(drops) == len(SHARES):
        total = sum(drops.values())
        verdict = "pass" if total <= TOTAL else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  IR drop in total: {total:.3f}% (limit {TOTAL}%)")
    else:
        print("FAIL  IR drop in total: not every level has a figure")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
