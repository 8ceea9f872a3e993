#!/usr/bin/env python3
"""Static IR drop of a level's sign-off runs, as a hand-off table of estimates."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^(?P<pct>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<mv>[\d.]+) mV at (?P<where>\S+) "
                  r"\((?P<x>[-\d.]+), (?P<y>[-\d.]+)\)$")


def fail(message):
    sys.exit(f"handoff_ir: FAIL: {message}")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, action="append",
                        help="GDS that the hand-off holds, as the reports name it (once for each)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("reports", nargs="+", type=Path, help="report.json of each sign-off run")
    arguments = parser.parse_args()

    # Each run must have signed off the layouts that are handed over
    digests = {layout: digest(layout) for layout in arguments.layout}
    rows = []
    notes = []
    for path in arguments.reports:
        if not path.is_file():
            fail(f"{path} not found")
        report = json.loads(path.read_text())
        name = report["name"]
        for layout, layout_digest in digests.items():
            if report["inputs"].get(layout) != layout_digest:
                fail(f"{name} was not run on this {layout}")
        if "ir" in report.get("not_run", []) or "ir" not in report["checks"]:
            fail(f"{name} has no IR drop result")
        check = report["checks"]["ir"]
        power = report["checks"]["power"]
        for item in check["items"]:
            match = DROP.match(item["text"])
            if not item["name"].startswith("drop/") or not match:
                fail(f"{name}: IR item {item['name']} not understood: {item['text']}")
            rows.append([name, f"{report['figures']['period_clk_ns']:g}", report["verdict"], item["name"][5:],
                         match["pct"], match["limit"], match["mv"], match["where"], match["x"], match["y"],
                         f"{power['figures']['power_mw']['value']:.2f}", item["status"]])
        notes += [f"{name}: {note}" for note in check["notes"] + power["notes"]]

    with arguments.out.open("w", newline="") as handle:
        handle.write("# Estimates on the abstract memory models: static IR drop at the typical corner "
                     "on the sign-off workload, from the sign-off reports of "
                     f"{', '.join(str(path) for path in arguments.reports)}.\n")
        for note in notes:
            handle.write(f"# {note}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["configuration", "clk_period_ns", "verdict", "rail", "drop_pct", "limit_pct", "drop_mv",
                         "worst_at", "x_um", "y_um", "power_mw", "status"])
        writer.writerows(rows)
    print(f"handoff_ir: {len(rows)} rails of {len(arguments.reports)} runs written to {arguments.out}")


if __name__ == "__main__":
    main()
