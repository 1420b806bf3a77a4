#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FLAVOURS = ("R", "L", "SL", "SRAM")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "integer", "genvar", "timeunit", "timeprecision",
}

TOKEN = re.compile(
    r"""\s+
      | //[^\n]*
      | /\*.*?\*/
      | \(\*.*?\*\)
      | \\\S+
      | [A-Za-z_][A-Za-z0-9_$]*
      | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
      | \d+
      | "[^"]*"
      | `[A-Za-z_]+[^\n]*
      | .""",
    re.S | re.X,
)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("//", "/*", "(*", "`")):
            continue
        yield token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(paths):
    """Returns {module: Counter(instance type)} for every module defined in the files."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        module = None
        statement = []
        for token in tokens(text):
            if module is None:
                if token == "module":
                    statement = ["module"]
                    module = ""
                elif token not in ("endmodule",):
                    raise NetlistError(f"{path}: '{token}' outside a module")
                continue
            if module == "":
                module = name_of(token)
                if module in modules:
                    raise NetlistError(f"{path}: module {module} defined twice")
                modules[module] = collections.Counter()
                statement = []
                header = True
                continue
            if token == "endmodule":
                if statement:
                    raise NetlistError(f"{path}: unfinished statement in {module}: {' '.join(statement[:6])}")
                module = None
                continue
            if token != ";":
                statement.append(token)
                continue
            if header:
                header = False
            elif statement:
                add_statement(modules[module], statement, path, module)
            statement = []
        if module is not None:
            raise NetlistError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def add_statement(counts, statement, path, module):
    first = statement[0]
    if first in DECLARATIONS:
        return
    # TYPE [#(...)] NAME ( ... )
    position = 1
    if position < len(statement) and statement[position] == "#":
        depth = 0
        position += 1
        while position < len(statement):
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    if (position + 1 >= len(statement) or statement[position + 1] != "("
            or not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", first)):
        raise NetlistError(f"{path}: unparsed statement in {module}: {' '.join(statement[:8])}")
    counts[name_of(first)] += 1


def flatten(modules, top):
    """Returns a Counter of leaf cell types below top, each instance counted."""
    cache = {}

    def visit(name, trail):
        if name in cache:
            return cache[name]
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        total = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in visit(cell, trail | {name}).items():
                    total[leaf] += leaf_count * count
            else:
                total[cell] += count
        cache[name] = total
        return total

    return visit(top, frozenset())


def pick_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top}")
        return top
    used = {cell for counts in modules.values() for cell in counts}
    roots = sorted(name for name in modules if name not in used)
    if len(roots) != 1:
        raise NetlistError(f"give --top, the netlists have {len(roots)} top modules: {' '.join(roots[:10])}")
    return roots[0]


def read_odb(path):
    """Runs this script under openroad -python and reads back its count of masters."""
    if not os.path.isfile(path):
        raise NetlistError(f"no database {path}")
    command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), "--dump-odb", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600, stdin=subprocess.DEVNULL)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"openroad could not read {path}: {error}")
    counts = collections.Counter()
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] += int(fields[2])
        elif line == "END":
            ended = True
    if result.returncode != 0 or not ended:
        raise NetlistError(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return counts


def dump_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    for master, count in sorted(counts.items()):
        print(f"MASTER {master} {count}")
    print("END")


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("inputs", nargs="+", help="one .odb, or Verilog netlists")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent (32)")
    parser.add_argument("--top", help="top module of the Verilog netlists")
    arguments = parser.parse_args()

    try:
        if any(path.endswith(".odb") for path in arguments.inputs):
            if len(arguments.inputs) != 1:
                raise NetlistError("an .odb is read alone")
            leaves = read_odb(arguments.inputs[0])
            source = arguments.inputs[0]
        else:
            modules = read_verilog(arguments.inputs)
            top = pick_top(modules, arguments.top)
            leaves = flatten(modules, top)
            source = f"{top} from {' '.join(arguments.inputs)}"
    except NetlistError as error:
        print(f"VT_MIX FAIL: {error}")
        return 1

    # CLASSIFY
    flavours = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for cell, count in leaves.items():
        match = CELL.search(cell)
        if match and PHYSICAL.match(cell):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        else:
            macros[cell] += count
    cells = sum(flavours.values())

    # REPORT
    print(f"design: {source}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS:
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"{NAMES[flavour]:8} {flavours[flavour]:8d} {share:6.1f}%")
    print(f"{'total':8} {cells:8d}")
    print(f"left out: {physical} taps, fillers and decaps; "
          f"{sum(macros.values())} macros ({', '.join(f'{name} x{count}' for name, count in sorted(macros.items())) or 'none'})")

    if not cells:
        print("VT_MIX FAIL: no standard cell found")
        return 1
    slvt = 100.0 * flavours["SL"] / cells
    if slvt > arguments.limit:
        print(f"VT_MIX FAIL: SLVT is {slvt:.1f}% of standard cells, above {arguments.limit:g}%")
        return 1
    print(f"VT_MIX PASS: SLVT is {slvt:.1f}% of standard cells, limit {arguments.limit:g}%")
    return 0


# Under openroad -python even sys.exit(0) ends with a traceback and status 1, so the dump
# returns normally.
if __name__ == "__main__":
    if sys.argv[1:2] == ["--dump-odb"]:
        dump_odb(sys.argv[2])
    else:
        sys.exit(main())
