#!/usr/bin/env python3
"""The 1.1 GHz grade's constraints, written from release 1.0's."""

import argparse
import math
import re
import sys
from pathlib import Path

SOURCE_CORE = 1000
SOURCE_AXI = 2 * SOURCE_CORE
SHIFT = 10000

LEVELS = ("tile", "top")
MODES = ("func", "mbist", "shift")

NUMBER = re.compile(r"(?<![\w.$\\])-?\d+(?:\.\d+)?(?![\w.\\])")


class UnknownFigure(Exception):
    pass


def ps(value):
    text = f"{value:.1f}"
    if abs(float(text) - value) > 1e-6:
        raise UnknownFigure(f"{value:g} ps does not fit the constraints' 0.1 ps without rounding")
    return text[:-2] if text.endswith(".0") else text


# The shift period rarely holds a whole number of cycles (11.001 of clk and 5.5 of
# axi_clk at 909 ps). The count is rounded down, so that scan_en is never given
# more time than the 10 ns between its changes. This is the only rounding.
def whole_cycles(period):
    return math.floor(SHIFT / period + 1e-9)


def figures(core):
    axi = 2 * core
    result = {
        "core": core,
        "axi": axi,
        "cycles": {"clk": whole_cycles(core), "axi_clk": whole_cycles(axi)},
    }
    for name in ("core", "axi"):
        ps(result[name])
    return result


class Rule:
    """A pattern whose group 'value' holds a figure, and what becomes of it."""

    def __init__(self, name, pattern, convert):
        self.name = name
        self.pattern = re.compile(pattern)
        self.convert = convert


def kept(*values):
    allowed = {float(v) for v in values}

    def convert(value, match, old, new):
        if float(value) not in allowed:
            raise UnknownFigure(f"{value} is not one of the known figures {sorted(allowed)}")
        return value
    return convert


def mapped(table):
    def convert(value, match, old, new):
        key = float(value)
        for source, target in table.items():
            if key == float(source):
                return target(old, new) if callable(target) else value
        raise UnknownFigure(f"{value} is not one of the known figures {sorted(table)}")
    return convert


def multicycle(value, match, old, new):
    clock = match.group("clock") or "clk"
    setup_old = old["cycles"][clock]
    setup_new = new["cycles"][clock]
    if match.group("kind") == "setup":
        expected, result = setup_old, setup_new
    else:
        expected, result = setup_old - 1, setup_new - 1
    if int(value) != expected:
        raise UnknownFigure(f"{value} cycles, where a {SHIFT} ps shift period gives {expected} of {clock}")
    return str(result)


def reset_bound(value, match, old, new):
    period = "core" if match.group("port") == "rst_n" else "axi"
    if float(value) == old[period]:
        return ps(new[period])
    if float(value) == SHIFT:
        return value
    raise UnknownFigure(f"{value} ps is neither one period of {match.group('port')}'s clock nor the shift period")


# Command lines
# Every number on a command line must belong to one of these rules, as a figure
# that is kept or one that follows from the period. A new or changed constraint
# then stops the script instead of passing into the grade unseen.
COMMAND_RULES = [
    Rule("clock period", r"create_clock -name (clk|axi_clk) -period (?P<value>\S+) ",
         mapped({SOURCE_CORE: lambda old, new: ps(new["core"]), SHIFT: None})),
    Rule("divider", r"-divide_by (?P<value>\d+) ", kept(2)),
    Rule("uncertainty", r"set_clock_uncertainty -(setup|hold) (?P<value>\S+) ", kept(8, 30, 60, 88, 110, 140)),
    Rule("derate", r"set_timing_derate -(early|late) -(cell|net)_delay (?P<value>\S+)", kept(0.90, 0.95, 1.05, 1.10)),
    Rule("case analysis", r"set_case_analysis (?P<value>[01]) ", kept(0, 1)),
    Rule("load", r"set_load (?P<value>\S+) ", kept(4)),
    # Port budgets are kept. The tile's are the top's measured wire and logic
    # delays with a margin, and the scan figures in shift count on the 10 ns shift
    # period. The top's chain ends in the functional modes keep their 200 ps too,
    # the least that the grade's limits allow outside the block.
    Rule("port budget", r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (?P<value>-?\S+) ",
         kept(0, 200, 450, 500, 900, 600, 740, 750, 710, 720, -40, -10, 2000, 4000, 4170,
              640, 650, 700, -20, -30, -50)),
    Rule("scan enable cycles",
         r"set_multicycle_path -(?P<kind>setup|hold)(?: -end)? (?P<value>\d+) -from \[get_ports scan_en\]"
         r"(?: -to \[get_clocks (?P<clock>\w+)\])?", multicycle),
    Rule("reset bound", r"set_max_delay -ignore_clock_latency (?P<value>\S+) -from \[get_ports (?P<port>\w+)\]",
         reset_bound),
    Rule("chain loop", r"for \{set chain (?P<value>0)\}", kept(0)),
    Rule("chain loop", r"\$chain_count - (?P<value>2)\}", kept(2)),
]

# Comments that quote a derived figure
COMMENT_RULES = [
    Rule("scan enable cycles", r"period of (?P<value>10) cycles",
         lambda value, match, old, new: str(new["cycles"]["clk"])),
    Rule("scan enable cycles", r"capturing clock, (?P<value>10) of$",
         lambda value, match, old, new: str(new["cycles"]["clk"])),
]


def convert_line(line, rules, old, new, checked):
    """Return the converted line. With checked, every number must belong to a rule."""
    covered = set()
    replacements = []
    for rule in rules:
        for match in rule.pattern.finditer(line):
            if match.groupdict().get("value") is None:
                continue
            start, end = match.span("value")
            try:
                result = rule.convert(match.group("value"), match, old, new)
            except UnknownFigure as fault:
                raise UnknownFigure(f"{rule.name}: {fault}") from None
            covered.add(start)
            replacements.append((start, end, result))
    if checked:
        for number in NUMBER.finditer(line):
            if number.start() not in covered:
                raise UnknownFigure(f"number {number.group()} belongs to no known figure")
    for start, end, result in sorted(replacements, reverse=True):
        line = line[:start] + result + line[end:]
    return line


def convert(text, source_name, old, new):
    lines = text.split("\n")
    output = []
    changes = []
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        try:
            if line.lstrip().startswith("#"):
                result = convert_line(line, COMMENT_RULES, old, new, checked=False)
            else:
                result = convert_line(code, COMMAND_RULES, old, new, checked=True) + line[len(code):]
        except UnknownFigure as fault:
            raise SystemExit(f"grade_sdc: {source_name}:{number}: {fault}\n  {line.strip()}")
        if result != line:
            changes.append((number, line, result))
        output.append(result)
    header = (f"# Written by scripts/grade_sdc.py from {source_name} with clk at "
              f"{ps(new['core'])} ps; not to be edited")
    return "\n".join([header] + output), changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="core clock period in ps")
    parser.add_argument("--out", type=Path, required=True, help="folder for LEVEL/MODE.sdc")
    parser.add_argument("--changes", type=Path, help="file for the list of changed lines")
    parser.add_argument("--root", type=Path, default=Path("."))
    arguments = parser.parse_args()

    try:
        old = figures(SOURCE_CORE)
        new = figures(arguments.period)
    except UnknownFigure as fault:
        raise SystemExit(f"grade_sdc: period {arguments.period:g} ps: {fault}")
    listing = []
    for level in LEVELS:
        for mode in MODES:
            source = Path("constraints") / level / f"{mode}.sdc"
            text = (arguments.root / source).read_text()
            result, changes = convert(text, str(source), old, new)
            target = arguments.out / level / f"{mode}.sdc"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(result)
            listing.append(f"{source}: {len(changes)} lines changed")
            for number, before, after in changes:
                listing.append(f"  {number:4d} - {before.strip()}")
                listing.append(f"       + {after.strip()}")
    report = "\n".join(listing) + "\n"
    if arguments.changes:
        arguments.changes.parent.mkdir(parents=True, exist_ok=True)
        arguments.changes.write_text(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
