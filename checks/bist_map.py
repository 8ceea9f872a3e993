#!/usr/bin/env python3
"""Writes doc/bist_map.csv: each memory's path, type, fail flag and AXI register bit."""

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "make bist-map (checks/bist_map.py)"


def fail(message):
    sys.exit(f"bist_map: {message}")


def read(relative):
    path = ROOT / relative
    if not path.is_file():
        fail(f"{relative} not found")
    return path.read_text()


def instances(text, module):
    """Instance names of a module, with the text of their port lists."""
    pattern = re.compile(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", re.S | re.M)
    return {match.group(1): match.group(2) for match in pattern.finditer(text)}


def numbering(interface):
    """Flags per tile, the memory names in flag order, and the flag registers."""
    text = " ".join(interface.split())
    match = re.search(r"Fail flag ``(\d+)t \+ m`` belongs to tile ``t`` \(``u_tile_t``\) and its "
                      r"memory ``m``: ``m`` = 0 to (\d+) are the covariance memories ``(\w+?)0`` to "
                      r"``\3\2``, and (\d+) is the x buffer ``(\w+)``", text)
    if not match:
        fail("the fail flag numbering in doc/interface.rst was not found")
    per_tile = int(match.group(1))
    last_cmem = int(match.group(2))
    memories = [f"{match.group(3)}{m}" for m in range(last_cmem + 1)]
    if int(match.group(4)) != len(memories):
        fail("the x buffer's flag does not follow the covariance memories")
    memories.append(match.group(5))
    if len(memories) != per_tile:
        fail(f"{len(memories)} memories named, {per_tile} flags per tile")

    # Register rows: address, name, access, reset, fields
    registers = []
    rows = re.findall(r"\* - (0x[0-9A-Fa-f]+)\s+- ``(MBIST_FAIL\d)``\s+- \S+\s+- \S+\s+- (.*?)(?=\* -|$)",
                      text)
    for address, name, fields in rows:
        fields_match = re.match(r"(?:\[(\d+):(\d+)\] )?[Ff]ail flags (\d+) to (\d+)\.", fields.strip())
        if not fields_match:
            fail(f"fields of {name} not understood: {fields.strip()}")
        high, low, first, last = fields_match.groups()
        low = int(low) if low else 0
        first, last = int(first), int(last)
        if high is not None and int(high) - low != last - first:
            fail(f"{name}: bits [{high}:{low}] do not hold flags {first} to {last}")
        registers.append((name, address, first, last, low))
    if not registers:
        fail("no MBIST_FAIL registers in doc/interface.rst")
    return per_tile, memories, registers


# Placement in the layouts
# Each orientation is a pair of mirror flags (about the y axis, about the x axis), so
# placing a macro inside a placed tile adds the flags modulo 2. Rotated ones do not occur.
MIRRORS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
ORIENTATIONS = {flags: name for name, flags in MIRRORS.items()}


def read_def(path, names):
    """Units, die size and the placement of the named components of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or no DIEAREA from the origin")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        if match.group(1) in names:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    missing = sorted(set(names) - set(places))
    if missing:
        fail(f"{path} does not place {', '.join(missing[:3])}")
    for name, (_, _, _, orientation) in places.items():
        if orientation not in MIRRORS:
            fail(f"{path}: {name} is placed {orientation}, which the map does not turn")
    return int(units.group(1)), (int(die.group(1)), int(die.group(2))), places


def macro_size(lef, master):
    match = re.search(rf"^MACRO {master}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", Path(lef).read_text(), re.M | re.S)
    if not match:
        fail(f"{lef} has no SIZE of {master}")
    return float(match.group(1)), float(match.group(2))


def place_in_tile(macro, size, tile, tile_size, units):
    """Lower left corner in um and orientation of a tile's macro in the top."""
    _, x, y, orientation = macro
    _, tile_x, tile_y, tile_orientation = tile
    width, height = size[0] * units, size[1] * units
    flip_x, flip_y = MIRRORS[tile_orientation]
    xs = [tile_x + (tile_size[0] - u if flip_x else u) for u in (x, x + width)]
    ys = [tile_y + (tile_size[1] - v if flip_y else v) for v in (y, y + height)]
    flags = tuple(a ^ b for a, b in zip(MIRRORS[orientation], MIRRORS[tile_orientation]))
    return f"{min(xs) / units:.3f}", f"{min(ys) / units:.3f}", ORIENTATIONS[flags]


def check_netlists(tile_netlist, top_netlist, tile_names, instances):
    """Every tile instance in the top's netlist and every macro in the tile's."""
    top_text = Path(top_netlist).read_text()
    for name in tile_names:
        if not re.search(rf"^\s*cvu_tile\s+{name}\s*\(", top_text, re.M):
            fail(f"{top_netlist} has no cvu_tile instance {name}")
    tile_text = Path(tile_netlist).read_text()
    for name, master in instances.items():
        if not re.search(rf"^\s*{master}\s+\\?{re.escape(name)}\s*\(", tile_text, re.M):
            fail(f"{tile_netlist} has no {master} instance {name}")


def main():
    global ROOT
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout to read (default: this one)")
    parser.add_argument("--output", type=Path, help="map to write (default: doc/bist_map.csv)")
    parser.add_argument("--tile-netlist", help="tile netlist that must hold every macro")
    parser.add_argument("--top-netlist", help="top netlist that must hold every tile")
    parser.add_argument("--tile-def", help="tile layout, for the macros' placement")
    parser.add_argument("--top-def", help="top layout, for the tiles' placement")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    arguments = parser.parse_args()
    netlists = [arguments.tile_netlist, arguments.top_netlist]
    layouts = [arguments.tile_def, arguments.top_def]
    if any(netlists) and not all(netlists) or any(layouts) and not all(layouts):
        fail("give both netlists and both layouts, or neither")
    ROOT = arguments.root.resolve()
    output = arguments.output or ROOT / "doc" / "bist_map.csv"

    interface = read("doc/interface.rst")
    top = read("rtl/top/cvu_top.sv")
    tile = read("rtl/tile/cvu_tile.sv")
    per_tile, memories, registers = numbering(interface)

    # Tiles and their tile_id tie-offs
    tiles = instances(top, "cvu_tile")
    if not tiles:
        fail("no cvu_tile instance in rtl/top/cvu_top.sv")
    tile_numbers = {}
    for name, ports in tiles.items():
        name_match = re.fullmatch(r"u_tile_(\d+)", name)
        id_match = re.search(r"\.tile_id\s*\(\s*\d*'d(\d+)\s*\)", ports)
        if not name_match or not id_match:
            fail(f"tile instance {name} has no number in its name or no constant tile_id")
        if name_match.group(1) != id_match.group(1):
            fail(f"{name} is tied to tile_id {id_match.group(1)}")
        tile_numbers[int(name_match.group(1))] = name
    if sorted(tile_numbers) != list(range(len(tile_numbers))):
        fail(f"tile numbers {sorted(tile_numbers)} are not 0 to {len(tile_numbers) - 1}")

    # Memory wrappers in the tile and the macro inside each
    wrappers = {}
    for module in ("cvu_ram_128x64", "cvu_ram_64x64"):
        for name, ports in instances(tile, module).items():
            wrappers[name] = (module, ports)
    for index, name in enumerate(memories):
        if name not in wrappers:
            fail(f"memory {name} of the flag numbering is not instantiated in rtl/tile/cvu_tile.sv")
        module, ports = wrappers[name]
        indices = set(re.findall(r"\(\s*cmem_\w+\[(\d+)\]\s*\)", ports))
        if name.startswith("u_cmem") and indices != {str(index)}:
            fail(f"{name} is wired to memory signals {sorted(indices)}, not [{index}]")
    if len(wrappers) != len(memories):
        fail(f"rtl/tile/cvu_tile.sv has memories outside the flag numbering: {sorted(set(wrappers) - set(memories))}")
    macros = {}
    for module in {module for module, _ in wrappers.values()}:
        found = re.findall(r"^\s*(fakeregfile_\w+)\s+(\w+)\s*\(", read(f"rtl/common/{module}.sv"), re.M)
        if len(found) != 1:
            fail(f"rtl/common/{module}.sv holds {len(found)} macros, not one")
        macros[module] = found[0]

    # The release layout, where given
    hierarchy_names = {f"{memory}.{macros[wrappers[memory][0]][1]}": macros[wrappers[memory][0]][0]
                       for memory in memories}
    if all(netlists):
        check_netlists(*netlists, tile_numbers.values(), hierarchy_names)
    if all(layouts):
        units, _, macro_places = read_def(arguments.tile_def, hierarchy_names)
        top_units, _, tile_places = read_def(arguments.top_def, set(tile_numbers.values()))
        _, tile_size, _ = read_def(arguments.tile_def, set())
        if top_units != units:
            fail("the tile and top layouts have different units")
        sizes = {}
        for master in set(hierarchy_names.values()):
            found = [lef for lef in arguments.lef if re.search(rf"^MACRO {master}\b", Path(lef).read_text(), re.M)]
            if len(found) != 1:
                fail(f"{len(found)} of the LEF files define {master}")
            sizes[master] = macro_size(found[0], master)

    # One row a memory
    rows = []
    for t, tile_name in sorted(tile_numbers.items()):
        for m, memory in enumerate(memories):
            module = wrappers[memory][0]
            master, macro = macros[module]
            flag = per_tile * t + m
            register = [entry for entry in registers if entry[2] <= flag <= entry[3]]
            if len(register) != 1:
                fail(f"flag {flag} is in {len(register)} MBIST_FAIL registers")
            name, address, first, _, low = register[0]
            row = [t, tile_name, f"{tile_name}/{memory}/{macro}", master, flag, name, address, flag - first + low]
            if all(layouts):
                row += place_in_tile(macro_places[f"{memory}.{macro}"], sizes[master], tile_places[tile_name],
                                     tile_size, units)
            rows.append(row)
    flagged = sum(entry[3] - entry[2] + 1 for entry in registers)
    if flagged != len(rows):
        fail(f"the registers hold {flagged} flags, the RTL has {len(rows)} memories")

    with output.open("w", newline="") as handle:
        sources = ["rtl/top/cvu_top.sv", "rtl/tile/cvu_tile.sv", "doc/interface.rst"]
        sources += [path for path in netlists + layouts if path]
        handle.write(f"# Generated by {COMMAND} from {', '.join(sources[:-1])} and {sources[-1]}. Do not edit.\n")
        if all(layouts):
            handle.write("# x_um and y_um give the lower left corner of the memory in cvu_top, "
                         "and orientation its orientation there.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["tile", "tile_instance", "memory_path", "memory_type", "flag", "register",
                         "address", "bit"] + (["x_um", "y_um", "orientation"] if all(layouts) else []))
        writer.writerows(rows)
    print(f"bist_map: {len(rows)} memories in {len(tile_numbers)} tiles, flags 0 to {len(rows) - 1} "
          f"in {', '.join(entry[0] for entry in registers)}, written to {output}")


if __name__ == "__main__":
    main()
