#!/usr/bin/env python3
"""Table of the grade's failing endpoints by class, from every timing session."""

import argparse
import re
import sys
from pathlib import Path

GRADE = re.compile(r"^grade (\w+) (\w+) (\w+) (\w+) (setup|hold): worst (-?[\d.]+) ps, TNS (-?[\d.]+) ps, "
                   r"(\d+) failing endpoints$")
CLASS = re.compile(r"^class (\w+) (\w+) (\w+) (\w+) (setup|hold) (\w+): (\d+) endpoints, worst (-?[\d.]+) ps, "
                   r"TNS (-?[\d.]+) ps, from (\S+) to (\S+)$")
CLOCK = re.compile(r"^clock (\w+) (\w+) (\w+) (\w+): \d+ register clock pins, late arrival")


def read_session(path, run):
    """Return (checks, classes, faults) of one session's summary."""
    faults = []
    checks = {}
    classes = []
    level, stage, mode, corner = run.split("_")
    if not path.exists():
        return checks, classes, [f"{run}: no summary (session failed or did not run)"]
    for line in path.read_text().splitlines():
        if match := GRADE.match(line):
            checks[match.group(5)] = (float(match.group(6)), float(match.group(7)), int(match.group(8)))
        elif match := CLASS.match(line):
            classes.append((match.group(5), match.group(6), int(match.group(7)), float(match.group(8)),
                            float(match.group(9)), match.group(10), match.group(11)))
        elif CLOCK.match(line):
            pass
        else:
            faults.append(f"{run}: unparsed line: {line}")
    for check in ("setup", "hold"):
        if check not in checks:
            faults.append(f"{run}: no {check} figures")
            continue
        counted = sum(entry[2] for entry in classes if entry[0] == check)
        if counted != checks[check][2]:
            faults.append(f"{run}: {check} classes hold {counted} of {checks[check][2]} failing endpoints")
    for entry in classes:
        if entry[1] == "unclassified":
            faults.append(f"{run}: {entry[2]} failing {entry[0]} endpoints in no class, worst {entry[3]} ps")
    report = path.with_suffix(".rpt")
    if classes and (not report.exists() or report.read_text().count("slack (VIOLATED)") < len(classes)):
        faults.append(f"{run}: {report} lacks a path for each class")
    return checks, classes, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    lines = [f"{'session':28} {'check':5} {'class':20} {'count':>6} {'WNS':>8} {'TNS':>10}"]
    faults = []
    for run in arguments.runs.split():
        checks, classes, session_faults = read_session(arguments.sessions / f"{run}.summary", run)
        faults += session_faults
        for check, (worst, total, count) in sorted(checks.items(), reverse=True):
            lines.append(f"{run:28} {check:5} {'all':20} {count:6d} {worst:8.1f} {total:10.1f}")
            for entry in sorted((e for e in classes if e[0] == check), key=lambda e: e[3]):
                lines.append(f"{'':28} {'':5} {entry[1]:20} {entry[2]:6d} {entry[3]:8.1f} {entry[4]:10.1f}"
                             f"  {entry[5]} -> {entry[6]}")
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    sys.stdout.write(text)
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"grade paths: {len(arguments.runs.split())} sessions, {len(faults)} faults; table in {arguments.out}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
