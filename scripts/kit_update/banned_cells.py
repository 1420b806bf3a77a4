#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

# Each family is read by the date that the platform's own library lists use.
KIT_FAMILIES = {"AO": "211120", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120", "INVBUF": "220122"}
STACK_FAMILIES = ("AO", "OA")
VTS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
STACK_LIMIT = 3
MAX_INPUTS = 12

# EXPECTED RESULT
EXPECTED_SEQUENTIAL = {"DFFHQNx1", "DFFLQNx1", "SDFHx1", "SDFLx1", "ICGx1", "DHLx1", "DLLx1", "DFFASRHQNx1"}
EXPECTED_KEPT = {"AO21", "AO22", "AOI21", "AOI22", "OA21", "OA22", "OAI21", "OAI22"}
EXPECTED_COMPOUND = {"A2O1A1I", "A2O1A1O1I", "O2A1O1I"}
EXPECTED_BANNED_COUNT = 45

CELL_NAME = re.compile(r"^(?P<family>[A-Za-z0-9]+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<vt>R|L|SL)$")
GROUP = re.compile(r"^([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)$")
SIMPLE_ATTRIBUTE = re.compile(r"^([A-Za-z_]\w*)\s*:\s*(.*)$")
COMPLEX_ATTRIBUTE = re.compile(r"^([A-Za-z_]\w*)\s*\((.*)\)$")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class KitError(Exception):
    pass


# LIBERTY READER
# Only the library, cell and pin levels are parsed. Deeper groups (timing, power, tables) are
# skipped by counting braces, which is safe because the kit quotes no brace inside them.
STATEMENT_PART = re.compile(r'"[^"]*"|[{};]|[^"{};]+|"')


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.stack = []
        self.skipped = 0
        self.number = 0

    def fail(self, message):
        raise KitError(f"{self.path}:{self.number}: {message}")

    def read(self):
        pending = ""
        in_comment = False
        opener = gzip.open if self.path.endswith(".gz") else open
        try:
            with opener(self.path, "rt") as handle:
                for self.number, line in enumerate(handle, 1):
                    if self.skipped:
                        self.skipped += line.count("{") - line.count("}")
                        if self.skipped < 0:
                            self.fail("unbalanced brace")
                        continue
                    if in_comment or "/*" in line:
                        line, in_comment = strip_comments(line, in_comment)
                    line = line.strip()
                    if line.endswith("\\"):
                        pending += line[:-1]
                        continue
                    statement = (pending + line).strip()
                    pending = ""
                    if statement:
                        self.parse(statement)
        except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
            raise KitError(f"cannot read {self.path}: {error}")
        if self.stack or self.skipped or pending or in_comment:
            raise KitError(f"{self.path}: ends inside a group or comment")
        if not self.cells:
            raise KitError(f"{self.path}: no cell found")
        return self.cells

    def parse(self, statement):
        text = ""
        for part in STATEMENT_PART.findall(statement):
            if self.skipped:
                self.skipped += {"{": 1, "}": -1}.get(part, 0)
            elif part == "{":
                self.open_group(text.strip())
                text = ""
            elif part in (";", "}"):
                if text.strip():
                    self.attribute(text.strip())
                text = ""
                if part == "}":
                    if not self.stack:
                        self.fail("unbalanced brace")
                    self.stack.pop()
            else:
                text += part
        if text.strip():
            self.attribute(text.strip())

    def open_group(self, header):
        match = GROUP.match(header)
        if not match:
            self.fail(f"unparsed group: {header[:60]}")
        kind, name = match.group(1), match.group(2).strip('"')
        if not self.stack and kind != "library":
            self.fail(f"'{kind}' group outside the library")
        if len(self.stack) == 3:
            self.skipped = 1
            return
        if len(self.stack) == 1 and kind == "cell":
            if name in self.cells:
                self.fail(f"cell {name} defined twice")
            self.cells[name] = {"groups": set(), "attributes": {}, "pins": {}}
        elif len(self.stack) == 2 and self.stack[1][0] == "cell":
            cell = self.cells[self.stack[1][1]]
            cell["groups"].add(kind)
            if kind == "pin":
                for pin in pin_names(name):
                    cell["pins"][pin] = {}
        self.stack.append((kind, name))

    def attribute(self, text):
        if not self.stack:
            self.fail(f"statement outside the library: {text[:60]}")
        match = SIMPLE_ATTRIBUTE.match(text)
        if match:
            key, value = match.group(1), match.group(2).strip('"')
            levels = [kind for kind, _ in self.stack]
            if levels[1:] == ["cell"]:
                self.cells[self.stack[1][1]]["attributes"][key] = value
            elif levels[1:] == ["cell", "pin"]:
                for pin in pin_names(self.stack[2][1]):
                    self.cells[self.stack[1][1]]["pins"][pin][key] = value
        elif not COMPLEX_ATTRIBUTE.match(text):
            self.fail(f"unparsed line: {text[:60]}")


def pin_names(text):
    return [name.strip().strip('"') for name in text.split(",")]


def strip_comments(line, in_comment):
    text = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line = line[end + 2:]
            in_comment = False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text += line[:start]
            line = line[start + 2:]
            in_comment = True
    return text, in_comment


# LIBERTY FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'*&+|^()]))")


class Function:
    """Recursive descent over the Liberty boolean syntax, kept as a tree of tuples."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise KitError(f"cannot parse function \"{self.text}\" at '{text[position:position + 10]}'")
            self.tokens.append(match.group(match.lastindex))
            position = match.end()
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise KitError(f"cannot parse function \"{self.text}\" at '{self.tokens[self.position]}'")
        self.variables = sorted(collect_variables(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise KitError(f"cannot parse function \"{self.text}\": it ends early")
        self.position += 1
        return token

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # A space between two operands is an AND, as is * or &.
    def product(self):
        factors = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive(self):
        operands = [self.factor()]
        while self.peek() == "^":
            self.take()
            operands.append(self.factor())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def factor(self):
        inverted = False
        while self.peek() == "!":
            self.take()
            inverted = not inverted
        token = self.take()
        if token == "(":
            node = self.sum()
            if self.take() != ")":
                raise KitError(f"cannot parse function \"{self.text}\": unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise KitError(f"cannot parse function \"{self.text}\" at '{token}'")
        while self.peek() == "'":
            self.take()
            inverted = not inverted
        return ("not", node) if inverted else node

    def table(self, inputs):
        """Truth table as an integer, bit m set when minterm m gives 1 (input i is bit i of m)."""
        size = 1 << len(inputs)
        full = (1 << size) - 1
        columns = {}
        for index, name in enumerate(inputs):
            columns[name] = sum(1 << minterm for minterm in range(size) if minterm >> index & 1)
        return evaluate(self.tree, columns, full)


def collect_variables(node):
    kind, value = node
    if kind == "var":
        return {value}
    if kind == "const":
        return set()
    if kind == "not":
        return collect_variables(value)
    return set().union(*(collect_variables(child) for child in value))


def evaluate(node, columns, full):
    kind, value = node
    if kind == "var":
        return columns[value]
    if kind == "const":
        return full if value else 0
    if kind == "not":
        return full & ~evaluate(value, columns, full)
    results = [evaluate(child, columns, full) for child in value]
    combined = results[0]
    for result in results[1:]:
        if kind == "and":
            combined &= result
        elif kind == "or":
            combined |= result
        else:
            combined ^= result
    return combined


# PRIME IMPLICANTS
def longest_prime(table, count):
    """Quine-McCluskey: the most literals in any prime implicant of the table, 0 if it has none."""
    cubes = {(minterm, (1 << count) - 1) for minterm in range(1 << count) if table >> minterm & 1}
    longest = 0
    while cubes:
        merged = set()
        used = set()
        for value, care in cubes:
            for index in range(count):
                bit = 1 << index
                if care & bit and (value ^ bit, care) in cubes:
                    merged.add((value & ~bit, care & ~bit))
                    used.add((value, care))
        for value, care in cubes - used:
            longest = max(longest, bin(care).count("1"))
        cubes = merged
    return longest


def stack_height(cell, name):
    outputs = [(pin, data) for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in outputs[0][1]:
        raise KitError(f"cell {name} has {len(outputs)} output pins, expected one with a function")
    function = Function(outputs[0][1]["function"])
    inputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input")
    unknown = set(function.variables) - set(inputs)
    if unknown:
        raise KitError(f"cell {name}: function names {' '.join(sorted(unknown))}, which are not input pins")
    if len(inputs) > MAX_INPUTS:
        raise KitError(f"cell {name} has {len(inputs)} inputs, more than {MAX_INPUTS}")
    table = function.table(inputs)
    complement = ((1 << (1 << len(inputs))) - 1) & ~table
    return longest_prime(table, len(inputs)), longest_prime(complement, len(inputs))


# KIT
def liberty_files(kit):
    files = []
    for family, date in KIT_FAMILIES.items():
        for vt in VTS:
            for corner in CORNERS:
                pattern = os.path.join(kit, f"asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_{date}.lib*")
                found = glob.glob(pattern)
                if not found:
                    raise KitError(f"missing Liberty {pattern}")
                if len(found) > 1:
                    raise KitError(f"{len(found)} Liberty files match {pattern}")
                files.append((family, vt, corner, found[0]))
    return files


def derive(kit):
    cells = {}
    functions = collections.defaultdict(set)
    families = collections.defaultdict(lambda: collections.defaultdict(set))
    for family, vt, corner, path in liberty_files(kit):
        for name, cell in LibertyReader(path).read().items():
            match = CELL_NAME.match(name)
            if not match or match.group("vt") != vt:
                raise KitError(f"{path}: cell name {name} is not of the {vt} flavour")
            for pin, data in cell["pins"].items():
                if data.get("direction") == "output" and "function" in data:
                    try:
                        Function(data["function"])
                    except KitError as error:
                        raise KitError(f"{path}: cell {name} pin {pin}: {error}")
                    functions[name].add((pin, data["function"]))
            families[family][(vt, corner)].add(name)
            cells[name] = cell

    # The three corners of a flavour must hold the same cells with the same functions.
    for family, sets in families.items():
        for vt in VTS:
            reference = sets[(vt, CORNERS[0])]
            for corner in CORNERS[1:]:
                if sets[(vt, corner)] != reference:
                    raise KitError(f"{family} {vt}VT: {corner} and {CORNERS[0]} hold different cells")
    for name, variants in functions.items():
        if len({pin for pin, _ in variants}) != len(variants):
            raise KitError(f"cell {name}: the corners give different functions")

    # SEQUENTIAL CELLS
    sequential = {name for name, cell in cells.items()
                  if cell["groups"] & SEQUENTIAL_GROUPS or "clock_gating_integrated_cell" in cell["attributes"]}
    banned_cells = {name for name in sequential if CELL_NAME.match(name).group("drive") == "x1"}
    sequential_families = {CELL_NAME.match(name).group("family") + "x1" for name in banned_cells}

    # STACK HEIGHTS
    # Each prime implicant of the output or of its complement is a series path in one network.
    heights = {}
    for family in STACK_FAMILIES:
        for name in set().union(*families[family].values()):
            cell_family = CELL_NAME.match(name).group("family")
            height = stack_height(cells[name], name)
            if heights.setdefault(cell_family, height) != height:
                raise KitError(f"cell {name}: stack {height}, but its family has {heights[cell_family]}")
    banned_families = {family for family, height in heights.items() if max(height) >= STACK_LIMIT}
    kept_families = set(heights) - banned_families
    banned_cells |= {name for name in cells if CELL_NAME.match(name).group("family") in banned_families}
    return heights, banned_families, kept_families, sequential_families, banned_cells


def compare_with_expected(banned_families, kept_families, sequential_families):
    problems = []
    if sequential_families != EXPECTED_SEQUENTIAL:
        problems.append(f"sequential x1 cells differ from the expected ones: "
                        f"extra {sorted(sequential_families - EXPECTED_SEQUENTIAL)}, "
                        f"missing {sorted(EXPECTED_SEQUENTIAL - sequential_families)}")
    if kept_families != EXPECTED_KEPT:
        problems.append(f"kept families differ from the expected ones: extra {sorted(kept_families - EXPECTED_KEPT)}, "
                        f"missing {sorted(EXPECTED_KEPT - kept_families)}")
    if len(banned_families) != EXPECTED_BANNED_COUNT:
        problems.append(f"{len(banned_families)} families banned, {EXPECTED_BANNED_COUNT} expected")
    if not EXPECTED_COMPOUND <= banned_families:
        problems.append(f"compound families not banned: {sorted(EXPECTED_COMPOUND - banned_families)}")
    return problems


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Derive the cells that the kit update bans from its Liberty.")
    parser.add_argument("output", help="list to write, one cell name a line")
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's NLDM Liberty files")
    arguments = parser.parse_args()

    # A failing run leaves no list behind for the ECO check to read.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        heights, banned_families, kept_families, sequential_families, banned_cells = derive(arguments.kit)
    except KitError as error:
        print(f"BANNED_CELLS FAIL: {error}")
        return 1

    print(f"kit: {arguments.kit}")
    print("longest prime implicant in literals, of the function and of its complement")
    print(f"{'family':12} {'function':>8} {'complement':>10}  verdict")
    for family in sorted(heights):
        height, complement = heights[family]
        print(f"{family:12} {height:8d} {complement:10d}  {'banned' if family in banned_families else 'kept'}")
    print(f"sequential x1: {' '.join(sorted(sequential_families))}")

    problems = compare_with_expected(banned_families, kept_families, sequential_families)
    for problem in problems:
        print(f"BANNED_CELLS FAIL: {problem}")
    if problems:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".part", "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(banned_cells))
    os.replace(arguments.output + ".part", arguments.output)
    print(f"BANNED_CELLS PASS: {len(banned_families)} families banned, {len(kept_families)} kept, "
          f"{len(sequential_families)} sequential x1 cells; {len(banned_cells)} cell names in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
