#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys

ENGINE = "field_engine"
TOP = "acl_top"
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FAMILIES = {"INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = ("R", "L", "SL")


class ProofError(Exception):
    pass


# LIBERTY
# Only the groups and attributes needed here are kept: pin direction and function, and the
# next state, clock and asynchronous pins of each ff group.
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<open>\w+)\s*\(\s*(?P<name>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;',
    re.S)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise ProofError(f"cannot read {path}: {error}")
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group, name = match.group("open"), match.group("name")
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name.strip('"'), {"pins": {}, "ff": []})
            elif cell is not None and len(stack) == 3 and group == "pin":
                cell["pins"].setdefault(name.strip('"'), {})
            elif cell is not None and len(stack) == 3 and group == "ff":
                cell["ff"].append({})
        elif match.group("close"):
            if not stack:
                raise ProofError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
        elif match.group("key") and cell is not None and len(stack) == 3:
            group, name = stack[2]
            key, value = match.group("key"), match.group("value").strip('"')
            if group == "pin" and key in ("direction", "function"):
                cell["pins"][name.strip('"')][key] = value
            elif group == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                cell["ff"][-1][key] = value
    if stack:
        raise ProofError(f"{path}: unbalanced braces")


def kit_cells(flow_home):
    cells = {}
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    for family, date in FAMILIES.items():
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}VT_TT_nldm_{date}.lib*"))
            if len(found) != 1:
                raise ProofError(f"expected one {family} {flavour}VT Liberty file in {folder}, found {len(found)}")
            read_liberty(found[0], cells)
    return cells


# BOOLEAN FUNCTIONS
# Liberty order of operations: inversion, then XOR, then AND, then OR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, operator in EXPRESSION_TOKEN.findall(text.strip()):
        tokens.append(("name", name) if name else ("const", constant == "1") if constant else ("op", operator))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != ("op", expected):
            raise ProofError(f"cannot parse function {text!r}")
        position += 1
        return token

    def either():
        terms = [both()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(both())
        return lambda values: any(term(values) for term in terms)

    def both():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                break
            terms.append(exclusive())
        return lambda values: all(term(values) for term in terms)

    def exclusive():
        terms = [unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(unary())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def unary():
        if peek() == ("op", "!"):
            take()
            inner = unary()
            return lambda values: not inner(values)
        term = primary()
        while peek() == ("op", "'"):
            take()
            term = (lambda inner: lambda values: not inner(values))(term)
        return term

    def primary():
        kind, value = take()
        if kind == "name":
            return lambda values: values[value]
        if kind == "const":
            return lambda values: value
        if (kind, value) == ("op", "("):
            inner = either()
            take(")")
            return inner
        raise ProofError(f"cannot parse function {text!r}")

    function = either()
    if position != len(tokens):
        raise ProofError(f"cannot parse function {text!r}")
    names = sorted({value for kind, value in tokens if kind == "name"})
    return function, names


def assignments(names):
    for number in range(1 << len(names)):
        yield {name: bool(number >> index & 1) for index, name in enumerate(names)}


def single_input_kind(cell):
    """'buffer' or 'inverter' for a cell of one input and one output, proved from its function."""
    inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
    outputs = [attributes for attributes in cell["pins"].values() if attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "function" not in outputs[0]:
        return None
    function, names = parse_function(outputs[0]["function"])
    if names != inputs:
        return None
    values = [function({inputs[0]: level}) for level in (False, True)]
    return {(False, True): "buffer", (True, False): "inverter"}.get(tuple(values))


def ignores_scan_input(cell):
    """True when the one ff of the cell takes SI at SE high and ignores it at SE low."""
    if len(cell["ff"]) != 1 or not {"SI", "SE"} <= set(cell["pins"]):
        return False
    group = cell["ff"][0]
    for key in ("clocked_on", "clear", "preset"):
        if key in group and {"SI", "SE"} & set(parse_function(group[key])[1]):
            return False
    function, names = parse_function(group.get("next_state", ""))
    if "SI" not in names or "SE" not in names:
        return False
    others = [name for name in names if name not in ("SI", "SE")]
    used_when_shifting = False
    for values in assignments(others):
        low = [function({**values, "SE": False, "SI": level}) for level in (False, True)]
        high = [function({**values, "SE": True, "SI": level}) for level in (False, True)]
        if low[0] != low[1]:
            return False
        used_when_shifting |= high[0] != high[1]
    return used_when_shifting


def classify(kit):
    kinds = {}
    for name, cell in kit.items():
        if SCAN_FLOP.match(name) and ignores_scan_input(cell):
            kinds[name] = "scan flop"
        else:
            kind = single_input_kind(cell)
            if kind:
                kinds[name] = kind
    if not any(kind == "scan flop" for kind in kinds.values()):
        raise ProofError("no scan flop of the kit ignores SI at SE low")
    if not any(kind == "buffer" for kind in kinds.values()):
        raise ProofError("no buffer found in the kit")
    return kinds


# NETLIST
class Module:
    def __init__(self, name, module):
        self.name = name
        self.module = module
        self.cells = module["cells"]
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.names = {}
        for net, entry in sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = net if len(entry["bits"]) == 1 else f"{net}[{index}]"
        for port, entry in module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                where = ("port", port, index)
                if entry["direction"] in ("input", "inout"):
                    self.drivers[bit].append(where)
                if entry["direction"] in ("output", "inout"):
                    self.loads[bit].append(where)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise ProofError(f"{name}: pin {pin} of {cell['type']} {cell_name} has no direction")
                for bit in bits:
                    if direction in ("input", "inout"):
                        self.loads[bit].append(("cell", cell_name, pin))
                    if direction in ("output", "inout"):
                        self.drivers[bit].append(("cell", cell_name, pin))

    def port(self, name, direction):
        entry = self.module["ports"].get(name)
        if entry is None or entry["direction"] != direction:
            raise ProofError(f"{self.name} has no {direction} port {name}")
        return entry["bits"]

    def net(self, bit):
        return self.names.get(bit, str(bit)) if isinstance(bit, int) else f"constant {bit}"

    def describe(self, where):
        if where[0] == "port":
            return f"port {where[1]}[{where[2]}]"
        cell = self.cells[where[1]]
        return f"pin {where[2]} of {cell['type']} {where[1]}"

    def output_bit(self, cell_name):
        cell = self.cells[cell_name]
        bits = [bits for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
        if len(bits) != 1 or len(bits[0]) != 1:
            raise ProofError(f"{self.name}: {cell['type']} {cell_name} has no single output")
        return bits[0][0]

    def input_bit(self, cell_name):
        cell = self.cells[cell_name]
        bits = [bits for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"]
        if len(bits) != 1 or len(bits[0]) != 1:
            raise ProofError(f"{self.name}: {cell['type']} {cell_name} has no single input")
        return bits[0][0]

    def back_through_buffers(self, bit, source, kinds, what):
        """Walks from a net to its source through buffers only, and returns the buffers passed."""
        passed = []
        while True:
            if not isinstance(bit, int):
                raise ProofError(f"{what} is tied to {bit}")
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                raise ProofError(f"{what}: net {self.net(bit)} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver == source:
                return passed
            if driver[0] == "port":
                raise ProofError(f"{what} comes from {self.describe(driver)}, not {source[1]}")
            cell_type = self.cells[driver[1]]["type"]
            if kinds.get(cell_type) != "buffer":
                raise ProofError(f"{what} comes from {self.describe(driver)}, not a buffer of {source[1]}")
            if driver[1] in passed:
                raise ProofError(f"{what}: loop of buffers at {driver[1]}")
            passed.append(driver[1])
            bit = self.input_bit(driver[1])


def load_design(path):
    try:
        with open(path) as handle:
            return json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise ProofError(f"cannot read {path}: {error}")


# ENGINE
def prove_engine(engine, kinds, log):
    scan_in = engine.port("scan_in", "input")
    scan_en = engine.port("scan_en", "input")
    if len(scan_in) == 0 or len(scan_en) != 1:
        raise ProofError(f"{ENGINE} has {len(scan_in)} scan_in bits and {len(scan_en)} scan_en bits")
    scan_en_source = ("port", "scan_en", 0)

    flops = set()
    passed = set()
    enable_buffers = set()
    checked_enables = {}
    for index, start in enumerate(scan_in):
        what = f"scan_in[{index}]"
        if not isinstance(start, int):
            raise ProofError(f"{what} is tied to {start} inside {ENGINE}")
        if len(engine.drivers.get(start, [])) != 1:
            raise ProofError(f"{what}: net {engine.net(start)} has {len(engine.drivers[start])} drivers")
        sinks = []
        pending = [start]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for where in engine.loads.get(bit, []):
                if where[0] == "cell" and kinds.get(engine.cells[where[1]]["type"]) in ("buffer", "inverter"):
                    passed.add(where[1])
                    following = engine.output_bit(where[1])
                    if len(engine.drivers.get(following, [])) != 1:
                        raise ProofError(f"{what}: net {engine.net(following)} has more than one driver")
                    pending.append(following)
                    continue
                sinks.append(where)
        if not sinks:
            raise ProofError(f"{what} reaches no load in {ENGINE}")

        for where in sinks:
            if where[0] != "cell" or where[2] != "SI" or kinds.get(engine.cells[where[1]]["type"]) != "scan flop":
                raise ProofError(f"{what} reaches {engine.describe(where)}, not the SI pin of a scan flop")
            flop = where[1]
            enable = engine.cells[flop]["connections"].get("SE", [])
            if len(enable) != 1:
                raise ProofError(f"SE of {flop} is not connected")
            if enable[0] not in checked_enables:
                checked_enables[enable[0]] = engine.back_through_buffers(
                    enable[0], scan_en_source, kinds, f"SE of {flop} (net {engine.net(enable[0])})")
            enable_buffers.update(checked_enables[enable[0]])
            flops.add(flop)
            log.write(f"{what}: SI of {engine.cells[flop]['type']} {flop}, SE from scan_en over "
                      f"{len(checked_enables[enable[0]])} buffers\n")
    return (f"{ENGINE}: {len(scan_in)} scan_in bits reach the SI pins of {len(flops)} scan flops over "
            f"{len(passed)} buffers and inverters, whose SE pins take scan_en over {len(enable_buffers)} buffers")


# TOP
def prove_top(top, kinds, log):
    if len(top.port("scan_en", "input")) != 1:
        raise ProofError(f"{TOP} has more than one scan_en bit")
    engines = sorted(name for name, cell in top.cells.items() if cell["type"] == ENGINE)
    if not engines:
        raise ProofError(f"{TOP} has no {ENGINE} instance")
    for name in engines:
        enable = top.cells[name]["connections"].get("scan_en", [])
        if len(enable) != 1:
            raise ProofError(f"scan_en of {name} is not connected")
        buffers = top.back_through_buffers(enable[0], ("port", "scan_en", 0), kinds,
                                           f"scan_en of {name} (net {top.net(enable[0])})")
        log.write(f"{name}: scan_en from the port over {len(buffers)} buffers\n")
    return f"{TOP}: scan_en of {', '.join(engines)} comes from the scan_en port over buffers only"


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan inputs of the engines reach only the "
                                                 "scan data pins of flops enabled by scan_en.")
    parser.add_argument("design", help="yosys JSON with the engine and, if given, the top")
    parser.add_argument("log", help="file for the list of scan_in sinks")
    parser.add_argument("--top", action="store_true", help="also prove the top's scan_en wiring")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    try:
        kinds = classify(kit_cells(arguments.flow_home))
        modules = load_design(arguments.design)
        if ENGINE not in modules:
            raise ProofError(f"{arguments.design} has no module {ENGINE}")
        with open(arguments.log, "w") as log:
            results = [prove_engine(Module(ENGINE, modules[ENGINE]), kinds, log)]
            if arguments.top:
                if TOP not in modules:
                    raise ProofError(f"{arguments.design} has no module {TOP}")
                results.append(prove_top(Module(TOP, modules[TOP]), kinds, log))
            else:
                results.append(f"{TOP} not given")
    except ProofError as error:
        print(f"FALSE_PATH_PROOF FAIL: {error}")
        return 1
    print(f"FALSE_PATH_PROOF PASS: {'; '.join(results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
