#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_cells import (CELL_NAME, SEQUENTIAL_GROUPS, Function, KitError, LibertyReader,  # noqa: E402
                          evaluate, liberty_files)

MAX_BUILDING_INPUTS = 4
# Three building cells of at most four inputs rebuild gates of up to six inputs in practice,
# and the search grows steeply beyond that.
MAX_SEARCHED_INPUTS = 6


# LIBERTY WITH SEQUENTIAL GROUPS
# The banned list's reader keeps cell and pin attributes only. Here the ff, latch and
# statetable groups are kept as well, so that a swap can be held to the same state behaviour.
class StateReader(LibertyReader):
    def attribute(self, text):
        levels = [kind for kind, _ in self.stack]
        if levels[1:2] == ["cell"] and len(levels) == 3 and levels[2] in SEQUENTIAL_GROUPS:
            cell = self.cells[self.stack[1][1]]
            group = cell.setdefault("state", {}).setdefault(f"{levels[2]}({self.stack[2][1]})", [])
            group.append(" ".join(text.split()))
            return
        super().attribute(text)


def read_kit(kit, corner):
    cells = {}
    for family, vt, file_corner, path in liberty_files(kit):
        if file_corner == corner:
            cells.update(StateReader(path).read())
    return cells


def drive_strength(drive):
    match = re.match(r"x(p?)(\d+)(?:p(\d+))?", drive)
    whole = float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2))
    if match.group(3):
        whole += float(f"0.{match.group(3)}")
    return whole


def pins(cell, direction):
    return sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == direction)


# BUILDING CELLS
# One entry per family and threshold flavour that is neither banned nor on the dont-use list:
# its inputs, the tree of its output function and the drives that may be placed.
def building_cells(cells, banned, dont_use):
    families = {}
    for name, cell in cells.items():
        if name in banned or any(fnmatch.fnmatch(name, pattern) for pattern in dont_use):
            continue
        if cell["groups"] & SEQUENTIAL_GROUPS or "clock_gating_integrated_cell" in cell["attributes"]:
            continue
        outputs = pins(cell, "output")
        inputs = pins(cell, "input")
        if len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
            continue
        if not 1 <= len(inputs) <= MAX_BUILDING_INPUTS:
            continue
        function = Function(cell["pins"][outputs[0]]["function"])
        if sorted(function.variables) != inputs:
            continue
        match = CELL_NAME.match(name)
        key = (match.group("family"), match.group("vt"))
        entry = families.setdefault(key, {"inputs": inputs, "output": outputs[0], "tree": function.tree, "drives": {}})
        entry["drives"][match.group("drive")] = name
    return families


def pick_drive(drives, wanted):
    strength = drive_strength(wanted)
    return min(drives.items(), key=lambda item: (abs(drive_strength(item[0]) - strength), -drive_strength(item[0])))[1]


# DECOMPOSITION SEARCH
# A banned gate is rebuilt from at most three building cells: an outer cell that drives the
# output and at most two inner cells, each original input used once. Every candidate is
# checked by its truth table over the banned cell's inputs.
class Search:
    def __init__(self, inputs, target, families):
        self.inputs = inputs
        self.size = 1 << len(inputs)
        self.full = (1 << self.size) - 1
        self.columns = {name: sum(1 << m for m in range(self.size) if m >> index & 1)
                        for index, name in enumerate(inputs)}
        self.target = target
        self.families = sorted(families.items())
        self.inner = {}
        for subset_size in range(2, MAX_BUILDING_INPUTS + 1):
            for subset in itertools.combinations(inputs, subset_size):
                found = {}
                for key, family in self.families:
                    if len(family["inputs"]) != subset_size:
                        continue
                    for order in itertools.permutations(subset):
                        columns = {pin: self.columns[source] for pin, source in zip(family["inputs"], order)}
                        table = evaluate(family["tree"], columns, self.full)
                        found.setdefault(table, (key, dict(zip(family["inputs"], order))))
                self.inner[frozenset(subset)] = found

    def outer_matches(self, sources):
        """Outer cells whose inputs, fed from the given (table, source) list in some order, give the target."""
        for key, family in self.families:
            if len(family["inputs"]) != len(sources):
                continue
            for order in itertools.permutations(sources):
                columns = {pin: table for pin, (table, _) in zip(family["inputs"], order)}
                if evaluate(family["tree"], columns, self.full) == self.target:
                    yield key, {pin: source for pin, (_, source) in zip(family["inputs"], order)}

    def run(self):
        direct = [(self.columns[name], name) for name in self.inputs]
        for key, connections in self.outer_matches(direct):
            return key, connections, []
        best = None
        for subset, tables in self.inner.items():
            rest = [(self.columns[name], name) for name in self.inputs if name not in subset]
            for table, inner in tables.items():
                for key, connections in self.outer_matches(rest + [(table, "@0")]):
                    rank = (len(subset), key)
                    if best is None or rank < best[0]:
                        best = (rank, (key, connections, [inner]))
                    break
        if best:
            return best[1]
        for first, second in itertools.combinations(self.inner, 2):
            if first & second or len(first | second) < len(self.inputs) - 1:
                continue
            rest = [(self.columns[name], name) for name in self.inputs if name not in first | second]
            for table_one, inner_one in self.inner[first].items():
                for table_two, inner_two in self.inner[second].items():
                    sources = rest + [(table_one, "@0"), (table_two, "@1")]
                    for key, connections in self.outer_matches(sources):
                        return key, connections, [inner_one, inner_two]
        return None


def check(inputs, target, recipe, families):
    """Truth table of the rebuilt gate, evaluated afresh from the chosen cells."""
    key, connections, inners = recipe
    size = 1 << len(inputs)
    full = (1 << size) - 1
    columns = {name: sum(1 << m for m in range(size) if m >> index & 1) for index, name in enumerate(inputs)}
    signals = dict(columns)
    for index, (inner_key, inner_connections) in enumerate(inners):
        inner_columns = {pin: columns[source] for pin, source in inner_connections.items()}
        signals[f"@{index}"] = evaluate(families[inner_key]["tree"], inner_columns, full)
    outer_columns = {pin: signals[source] for pin, source in connections.items()}
    used = [source for source in connections.values() if not source.startswith("@")]
    used += [source for _, inner_connections in inners for source in inner_connections.values()]
    return evaluate(families[key]["tree"], outer_columns, full) == target and sorted(used) == sorted(inputs)


# SEQUENTIAL SWAPS
def sequential_swap(name, cells, banned):
    match = CELL_NAME.match(name)
    cell = cells[name]
    signature = (pins(cell, "input"), pins(cell, "output"), cell.get("state"),
                 {pin: data.get("function") or data.get("state_function") for pin, data in cell["pins"].items()})
    choices = []
    for other, other_cell in cells.items():
        other_match = CELL_NAME.match(other)
        if (other in banned or other_match.group("family") != match.group("family")
                or other_match.group("vt") != match.group("vt")):
            continue
        if drive_strength(other_match.group("drive")) < 2:
            continue
        other_signature = (pins(other_cell, "input"), pins(other_cell, "output"), other_cell.get("state"),
                           {pin: data.get("function") or data.get("state_function")
                            for pin, data in other_cell["pins"].items()})
        if other_signature == signature:
            choices.append((drive_strength(other_match.group("drive")), other))
    return min(choices)[1] if choices else None


# MAPPING CHECK
# A written mapping is read back and each entry checked against the kit afresh: a rebuilt
# gate by its truth table, a swap by its pins and state behaviour.
def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise KitError("unbalanced brace")
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise KitError("unbalanced brace")
    if word:
        words.append(word)
    return words


def verify(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise KitError(f"missing file {path}: {error.strerror}")
    match = re.search(r"^set kit_mapping \{(.*?)^\}", text, re.S | re.M)
    if not match:
        raise KitError(f"{path}: no kit_mapping")
    words = tcl_words(match.group(1))
    checked = 0
    for name, entry in zip(words[0::2], words[1::2]):
        replacement, connections, inners = tcl_words(entry)
        for cell in [name, replacement] + [tcl_words(inner)[0] for inner in tcl_words(inners)]:
            if cell not in cells:
                raise KitError(f"{path}: {cell} is not in the kit")
        cell = cells[name]
        pairs = dict(zip(tcl_words(connections)[0::2], tcl_words(connections)[1::2]))
        if not tcl_words(inners):
            same = (pins(cell, "input") == pins(cells[replacement], "input")
                    and pins(cell, "output") == pins(cells[replacement], "output")
                    and cell.get("state") == cells[replacement].get("state")
                    and all(pin == source for pin, source in pairs.items()))
            if not same:
                raise KitError(f"{name} -> {replacement}: pins or state differ")
            checked += 1
            continue
        inputs = pins(cell, "input")
        output = pins(cell, "output")[0]
        target = Function(cell["pins"][output]["function"]).table(inputs)
        size = 1 << len(inputs)
        full = (1 << size) - 1
        signals = {pin: sum(1 << m for m in range(size) if m >> index & 1) for index, pin in enumerate(inputs)}
        used = []
        for inner in tcl_words(inners):
            inner_cell, inner_pairs = tcl_words(inner)
            inner_pairs = dict(zip(tcl_words(inner_pairs)[0::2], tcl_words(inner_pairs)[1::2]))
            inner_output = pins(cells[inner_cell], "output")[0]
            columns = {pin: signals[source] for pin, source in inner_pairs.items() if pin != inner_output}
            used += [source for pin, source in inner_pairs.items() if pin != inner_output]
            tree = Function(cells[inner_cell]["pins"][inner_output]["function"]).tree
            signals[inner_pairs[inner_output]] = evaluate(tree, columns, full)
        outer_output = pins(cells[replacement], "output")[0]
        columns = {pin: signals[source] for pin, source in pairs.items() if pin != outer_output}
        used += [source for pin, source in pairs.items() if pin != outer_output and not source.startswith("@")]
        tree = Function(cells[replacement]["pins"][outer_output]["function"]).tree
        if evaluate(tree, columns, full) != target or sorted(used) != sorted(inputs) \
                or pairs.get(outer_output) != output:
            raise KitError(f"{name}: the rebuilt gate's truth table differs from the cell's")
        checked += 1
    return checked


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Derive allowed replacements for the banned cells.")
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--banned", help="banned cell list (banned_cells.py), to write a mapping")
    parser.add_argument("--dont-use", default="", help="patterns the flow may not place, space separated")
    parser.add_argument("--corner", default="TT", help="Liberty corner read for the functions")
    parser.add_argument("--verify", action="store_true", help="check the mapping given as output instead")
    parser.add_argument("output", help="Tcl mapping to write")
    arguments = parser.parse_args()

    if arguments.verify:
        try:
            checked = verify(arguments.output, read_kit(arguments.kit, arguments.corner))
        except KitError as error:
            print(f"KIT_MAPPING FAIL: {error}")
            return 1
        print(f"KIT_MAPPING PASS: {checked} replacements in {arguments.output} agree with the kit")
        return 0
    if not arguments.banned:
        parser.error("--banned is needed to write a mapping")

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        with open(arguments.banned) as handle:
            banned = set(handle.read().split())
        if not banned:
            raise KitError(f"{arguments.banned}: no banned cell listed")
        cells = read_kit(arguments.kit, arguments.corner)
    except OSError as error:
        print(f"KIT_MAPPING FAIL: missing file {arguments.banned}: {error.strerror}")
        return 1
    except KitError as error:
        print(f"KIT_MAPPING FAIL: {error}")
        return 1
    unknown = sorted(banned - set(cells))
    if unknown:
        print(f"KIT_MAPPING FAIL: banned cells not in the kit: {' '.join(unknown[:5])}")
        return 1
    families = building_cells(cells, banned, arguments.dont_use.split())

    # RECIPES
    # Gates of one family share a recipe: it is searched once for each family and flavour.
    entries = []
    unmapped = []
    recipes = {}
    for name in sorted(banned):
        cell = cells[name]
        match = CELL_NAME.match(name)
        if cell["groups"] & SEQUENTIAL_GROUPS or "clock_gating_integrated_cell" in cell["attributes"]:
            swap = sequential_swap(name, cells, banned)
            if swap is None:
                unmapped.append(name)
                continue
            identity = " ".join(f"{pin} {pin}" for pin in pins(cell, "input") + pins(cell, "output"))
            entries.append((name, f"{swap} {{{identity}}} {{}}", swap))
            continue
        inputs = pins(cell, "input")
        output = pins(cell, "output")[0]
        target = Function(cell["pins"][output]["function"]).table(inputs)
        family_key = (match.group("family"), match.group("vt"))
        if family_key not in recipes and len(inputs) > MAX_SEARCHED_INPUTS:
            recipes[family_key] = None
        if family_key not in recipes:
            flavour = {key: family for key, family in families.items() if key[1] == match.group("vt")}
            recipe = Search(inputs, target, flavour).run()
            if recipe and not check(inputs, target, recipe, families):
                print(f"KIT_MAPPING FAIL: {name}: the rebuilt gate's truth table differs")
                return 1
            recipes[family_key] = recipe
        recipe = recipes[family_key]
        if recipe is None:
            unmapped.append(name)
            continue
        key, connections, inners = recipe
        outer = pick_drive(families[key]["drives"], match.group("drive"))
        connection_text = [f"{pin} {source}" for pin, source in sorted(connections.items())]
        connection_text.append(f"{families[key]['output']} {output}")
        inner_text = []
        for index, (inner_key, inner_connections) in enumerate(inners):
            inner = pick_drive(families[inner_key]["drives"], "x1")
            text = [f"{pin} {source}" for pin, source in sorted(inner_connections.items())]
            text.append(f"{families[inner_key]['output']} @{index}")
            inner_text.append(f"{{{inner} {tcl_list(text)}}}")
        entries.append((name, f"{outer} {tcl_list(connection_text)} {tcl_list(inner_text)}",
                        " + ".join([outer] + [item.split()[0].lstrip("{") for item in inner_text])))

    # OUTPUT
    lines = [f"# Replacements for the banned cells, from {arguments.kit} ({arguments.corner})",
             "# banned master {replacement {pin source ...} {{inner {pin source ...}} ...}}", "set kit_mapping {"]
    lines += [f"    {name} {{{text}}}" for name, text, _ in entries]
    lines += ["}", "set kit_unmapped " + tcl_list(unmapped)]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".part", arguments.output)

    for name, _, summary in entries:
        print(f"{name:24} -> {summary}")
    for name in unmapped:
        print(f"{name:24} -> none")
    print(f"KIT_MAPPING PASS: {len(entries)} of {len(banned)} banned cells mapped, each checked by its truth "
          f"table; {len(unmapped)} without a replacement; into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
