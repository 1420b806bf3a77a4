#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from vt_mix import DECLARATIONS, TOKEN, NetlistError, name_of  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")


# NETLIST
def read_instances(path):
    """Returns {instance: master} of the one module in a flat netlist written by OpenROAD."""
    if not path:
        raise NetlistError("missing file: no netlist given")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"missing file {path}: {error.strerror}")

    modules = []
    instances = {}
    statement = []
    state = "outside"
    line = 1
    counted = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("//", "/*", "(*", "`")):
            continue
        line += text.count("\n", counted, match.start())
        counted = match.start()
        if state == "outside":
            if token != "module":
                raise NetlistError(f"{path}:{line}: '{token}' outside a module")
            state = "name"
        elif state == "name":
            modules.append(name_of(token))
            state = "header"
        elif token == "endmodule":
            if statement:
                raise NetlistError(f"{path}:{statement[0][1]}: unfinished statement before endmodule")
            state = "outside"
        elif token != ";":
            statement.append((token, line))
        elif state == "header":
            statement = []
            state = "body"
        else:
            add_instance(instances, [token for token, _ in statement], path, statement[0][1] if statement else line)
            statement = []
    if state != "outside":
        raise NetlistError(f"{path}: module {modules[-1] if modules else ''} has no endmodule")
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    return instances


def add_instance(instances, statement, path, line):
    if not statement or statement[0] in DECLARATIONS:
        return
    # MASTER NAME ( connections )
    if (len(statement) < 4 or statement[2] != "(" or statement[-1] != ")"
            or not IDENTIFIER.match(statement[0]) or not IDENTIFIER.match(statement[1])
            or statement.count("(") != statement.count(")")):
        raise NetlistError(f"{path}:{line}: unparsed statement: {' '.join(statement[:8])}")
    name = name_of(statement[1])
    if name in instances:
        raise NetlistError(f"{path}:{line}: instance {name} appears twice")
    instances[name] = name_of(statement[0])


def standard_cells(instances):
    return {name: master for name, master in instances.items()
            if STANDARD_CELL.search(master) and not PHYSICAL.match(master)}


def read_banned(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise NetlistError(f"missing file {path}: {error.strerror}")
    banned = set()
    for number, line in enumerate(lines, 1):
        if not STANDARD_CELL.search(line.strip()):
            raise NetlistError(f"{path}:{number}: not a cell name: {line[:60]}")
        banned.add(line.strip())
    if not banned:
        raise NetlistError(f"{path}: no banned cell listed")
    return banned


def main():
    parser = argparse.ArgumentParser(description="Check an ECO netlist against its base for banned cells and changes.")
    parser.add_argument("--banned", required=True, help="banned cell list (banned_cells.py)")
    parser.add_argument("--base", required=True, help="netlist before the ECO")
    parser.add_argument("--eco", required=True, help="netlist after the ECO")
    parser.add_argument("--limit", type=float, default=5.0, help="highest share of changed cells in percent (5)")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        base_all = read_instances(arguments.base)
        eco_all = read_instances(arguments.eco)
    except NetlistError as error:
        print(f"ECO_CHANGES FAIL: {error}")
        return 1
    base = standard_cells(base_all)
    eco = standard_cells(eco_all)

    # CLASSIFY
    swaps = collections.Counter()
    remastered = []
    for name in base.keys() & eco.keys():
        if base[name] == eco[name]:
            continue
        if base[name] in banned and eco[name] not in banned:
            swaps[(base[name], eco[name])] += 1
        else:
            remastered.append(name)
    added = sorted(eco.keys() - base.keys())
    removed = sorted(base.keys() - eco.keys())
    changes = len(added) + len(removed) + len(remastered)
    left_banned = sorted((master, name) for name, master in eco.items() if master in banned)

    # REPORT
    print(f"base: {arguments.base}")
    print(f"eco:  {arguments.eco}")
    print(f"{'':24} {'base':>8} {'eco':>8}")
    print(f"{'standard cells':24} {len(base):8d} {len(eco):8d}")
    print(f"{'taps, fillers, decaps':24} {physical_count(base_all):8d} {physical_count(eco_all):8d}")
    print(f"{'macros':24} {macro_count(base_all):8d} {macro_count(eco_all):8d}")
    print(f"swaps: {sum(swaps.values())}")
    for (old, new), count in sorted(swaps.items()):
        print(f"  {old} -> {new}: {count}")
    print(f"changes beyond the swaps: {len(added)} added, {len(removed)} removed, {len(remastered)} re-mastered")
    for name in sorted(remastered)[:10]:
        print(f"  {name}: {base[name]} -> {eco[name]}")

    failed = False
    if left_banned:
        for master, count in collections.Counter(master for master, _ in left_banned).most_common(10):
            print(f"  banned {master}: {count}")
        first = ", ".join(f"{master} {name}" for master, name in left_banned[:5])
        print(f"ECO_CHANGES FAIL: {len(left_banned)} instance{'s' if len(left_banned) > 1 else ''} of banned cells, "
              f"first {first}")
        failed = True
    if not base:
        print("ECO_CHANGES FAIL: the base has no standard cell")
        return 1
    share = 100.0 * changes / len(base)
    if share > arguments.limit:
        print(f"ECO_CHANGES FAIL: {changes} of {len(base)} standard cells changed beyond the swaps ({share:.1f}%), "
              f"above the limit of {arguments.limit:g}%")
        failed = True
    if failed:
        return 1
    print(f"ECO_CHANGES PASS: no banned instance, {changes} of {len(base)} standard cells changed beyond "
          f"{sum(swaps.values())} swaps ({share:.1f}%), limit {arguments.limit:g}%")
    return 0


def physical_count(instances):
    return sum(1 for master in instances.values() if STANDARD_CELL.search(master) and PHYSICAL.match(master))


def macro_count(instances):
    return sum(1 for master in instances.values() if not STANDARD_CELL.search(master))


if __name__ == "__main__":
    sys.exit(main())
