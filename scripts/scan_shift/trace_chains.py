#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB[0-9]|CKINV|INV)")
INVERTING = re.compile(r"^(CKINV|INV)")


class ChainError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise ChainError(f"cannot read {path}: {error}")
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise ChainError(f"{path} has {len(tops)} top modules, expected one flattened top")
    return tops[0], design["modules"][tops[0]]


def connectivity(module):
    loads = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise ChainError(f"cell {name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append((name, pin))
    return loads


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        raise ChainError(f"the top has no port {name}")
    return port["bits"]


def is_scan_flop(cell):
    directions = cell["port_directions"]
    return "SI" in directions and "SE" in directions


def output_of(cell):
    outputs = [(pin, bits) for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
    if len(outputs) != 1 or len(outputs[0][1]) != 1:
        raise ChainError(f"cell of type {cell['type']} has {len(outputs)} outputs, expected one")
    return outputs[0]


def next_stop(module, loads, outputs, start):
    """Follows buffers and inverters from a net to the scan-in pins and scan outputs that it reaches."""
    stops = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        bit, inversions = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            stops.append(("port", outputs[bit], inversions))
        for name, pin in loads.get(bit, []):
            cell = module["cells"][name]
            if pin == "SI" and is_scan_flop(cell):
                stops.append(("flop", name, inversions))
            elif PASS_THROUGH.match(cell["type"]):
                _, bits = output_of(cell)
                pending.append((bits[0], inversions + (1 if INVERTING.match(cell["type"]) else 0)))
    return stops


def trace(module, limit):
    loads = connectivity(module)
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    if len(scan_in) != len(scan_out):
        raise ChainError(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
    outputs = {}
    for index, bit in enumerate(scan_out):
        if isinstance(bit, int):
            outputs[bit] = index

    chains = []
    on_chain = set()
    errors = []
    for index, bit in enumerate(scan_in):
        members = []
        inversions = 0
        current = bit
        while True:
            stops = next_stop(module, loads, outputs, current)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops[:4]) or "nothing"
                after = members[-1] if members else f"scan_in[{index}]"
                errors.append(f"chain {index}: after {after} the shift path reaches {found}")
                break
            kind, name, count = stops[0]
            inversions += count
            if kind == "port":
                if name != index:
                    errors.append(f"chain {index}: ends on scan_out[{name}]")
                elif not members:
                    errors.append(f"chain {index}: no scan flop between scan_in[{index}] and scan_out[{index}]")
                break
            if name in on_chain:
                errors.append(f"chain {index}: {name} is reached twice")
                break
            on_chain.add(name)
            members.append(name)
            pin, bits = output_of(module["cells"][name])
            inversions += 1 if pin == "QN" else 0
            current = bits[0]
        if len(members) > limit:
            errors.append(f"chain {index}: {len(members)} flops, above the limit of {limit}")
        chains.append((members, inversions % 2))

    missed = sorted(name for name, cell in module["cells"].items() if is_scan_flop(cell) and name not in on_chain)
    if missed:
        errors.append(f"{len(missed)} scan flops on no chain, first {', '.join(missed[:3])}")
    return chains, errors


def read_listing(path):
    listing = {}
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "chain" and len(fields) == 5:
                    current = listing.setdefault(int(fields[1]), [])
                elif line.startswith(" ") and len(fields) == 1 and current is not None:
                    # odb escapes the brackets of instance names
                    current.append(re.sub(r"\\(.)", r"\1", fields[0]))
                else:
                    raise ChainError(f"{path}: unparsed line: {line.strip()}")
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error}")
    return listing


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_in to scan_out in a flattened netlist.")
    parser.add_argument("design", help="yosys JSON of the flattened top")
    parser.add_argument("chains", help="chain file written for the testbench")
    parser.add_argument("--limit", type=int, default=500, help="most flops in one chain (500)")
    parser.add_argument("--listing", help="order written by the flow's stitching step, compared chain by chain")
    arguments = parser.parse_args()

    try:
        top, module = load(arguments.design)
        chains, errors = trace(module, arguments.limit)
        if arguments.listing:
            # A top's listing holds its own chains only, so chains that it leaves out are not compared.
            listing = read_listing(arguments.listing)
            if not listing or max(listing) >= len(chains):
                raise ChainError(f"the listing has chains {sorted(listing)}, the netlist {len(chains)}")
            for index, expected in sorted(listing.items()):
                members = chains[index][0]
                if members != expected:
                    place = next((i for i, pair in enumerate(zip(members, expected)) if pair[0] != pair[1]),
                                 min(len(members), len(expected)))
                    errors.append(f"chain {index}: differs from the listing at flop {place} "
                                  f"({len(members)} flops traced, {len(expected)} listed)")
    except ChainError as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        return 1

    print(f"top {top}: {len(chains)} chains, {sum(len(m) for m, _ in chains)} flops")
    for index, (members, inverting) in enumerate(chains):
        print(f"chain {index:2d}: {len(members):4d} flops, {'inverting' if inverting else 'non-inverting':13}"
              f" {members[0] if members else '-'} ... {members[-1] if members else '-'}")
    if errors:
        for error in errors:
            print(f"SCAN_SHIFT FAIL: {error}")
        return 1

    # Testbench file: one hex word a chain, bit 31 the inversion and the rest the length.
    with open(arguments.chains, "w") as handle:
        handle.write(f"// chains of {top} traced by trace_chains.py\n")
        for members, inverting in chains:
            handle.write(f"{(inverting << 31) | len(members):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
