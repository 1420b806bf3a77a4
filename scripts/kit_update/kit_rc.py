#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCALED_LAYERS = [f"M{number}" for number in range(1, 8)]
CAP_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
SET_LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+)(M\d+)(\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
SET_WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+)(-signal|-clock)(\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
TABLE_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
DIST_HEADER = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+(\S+)\s*$")
SAMPLE_DISTANCES = ("0.018", "0.036", "0.072")


class RcError(Exception):
    pass


def number(text):
    return f"{float(text):.6g}"


# LAYER RC FOR THE FLOW
# The signal and clock averages of set_wire_rc stand for wires on M2 to M7, so they scale too.
def scale_layer_rc(source, factor):
    try:
        with open(source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RcError(f"missing file {source}: {error.strerror}")
    found = {}
    output = []
    for line in lines:
        match = SET_LAYER_RC.match(line) or SET_WIRE_RC.match(line)
        if match and (match.group(2) in SCALED_LAYERS or match.group(2).startswith("-")):
            layer = match.group(2).lstrip("-")
            before = float(match.group(4))
            after = before * factor
            found[layer] = (before, after)
            line = f"{match.group(1)}{match.group(2)}{match.group(3)}{after:.6g}{match.group(5)}"
        output.append(line)
    missing = [layer for layer in SCALED_LAYERS if layer not in found]
    if missing:
        raise RcError(f"{source}: no set_layer_rc capacitance for {' '.join(missing)}")
    return output, found


# EXTRACTION RULES
# A table row is "distance coupling fringe resistance" under the OVER, UNDER, DIAGUNDER and
# OVERUNDER headers, so its second and third columns are the capacitances. RESOVER rows hold
# two spacings, a width and the resistance, and stay as they are.
def scale_rules(source, factor):
    try:
        with open(source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RcError(f"missing file {source}: {error.strerror}")
    layers = {}
    header = None
    rows_left = 0
    output = []
    samples = {}
    for index, line in enumerate(lines, 1):
        text = line.strip()
        table = TABLE_HEADER.match(text)
        dist = DIST_HEADER.match(text)
        if table:
            header = (f"M{table.group(1)}", table.group(2), text)
            layers.setdefault(header[0], {"rows": 0, "tables": 0})
        elif dist:
            if header is None:
                raise RcError(f"{source}:{index}: DIST table outside a Metal section")
            if rows_left:
                raise RcError(f"{source}:{index}: table ends {rows_left} rows early")
            rows_left = int(dist.group(1))
            if header[1] in CAP_TABLES:
                layers[header[0]]["tables"] += 1
        elif text == "END DIST":
            if rows_left:
                raise RcError(f"{source}:{index}: table ends {rows_left} rows early")
        elif rows_left:
            columns = text.split()
            if len(columns) != 4:
                raise RcError(f"{source}:{index}: unparsed table row: {text[:60]}")
            try:
                values = [float(column) for column in columns]
            except ValueError:
                raise RcError(f"{source}:{index}: unparsed table row: {text[:60]}")
            rows_left -= 1
            layer, kind, title = header
            if kind in CAP_TABLES and layer in SCALED_LAYERS:
                layers[layer]["rows"] += 1
                scaled = [values[0], values[1] * factor, values[2] * factor, values[3]]
                line = " ".join([columns[0]] + [number(value) for value in scaled[1:3]] + [columns[3]])
                if kind == "OVER" and title.endswith(" 0") and columns[0] in SAMPLE_DISTANCES:
                    samples.setdefault(layer, []).append((columns[0], values[1:3], scaled[1:3]))
        output.append(line)
    if rows_left:
        raise RcError(f"{source}: ends inside a table")
    missing = [layer for layer in SCALED_LAYERS if not layers.get(layer, {}).get("rows")]
    if missing:
        raise RcError(f"{source}: no capacitance table for {' '.join(missing)}")
    return output, layers, samples


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    parser = argparse.ArgumentParser(description="Write the kit update's layer RC and extraction rules.")
    parser.add_argument("--set-rc", default=os.path.join(platform, "setRC.tcl"), help="the flow's layer RC")
    parser.add_argument("--rules", default=os.path.join(platform, "rcx_patterns.rules"), help="extraction rules")
    parser.add_argument("--factor", type=float, default=1.1, help="capacitance factor on M1 to M7 (1.1)")
    parser.add_argument("--table", help="before-and-after table to write")
    parser.add_argument("out", help="folder for setRC.tcl and rcx_patterns.rules")
    arguments = parser.parse_args()

    set_rc_out = os.path.join(arguments.out, "setRC.tcl")
    rules_out = os.path.join(arguments.out, "rcx_patterns.rules")
    for path in (set_rc_out, rules_out):
        if os.path.exists(path):
            os.remove(path)
    try:
        set_rc, layer_rc = scale_layer_rc(arguments.set_rc, arguments.factor)
        rules, layers, samples = scale_rules(arguments.rules, arguments.factor)
    except RcError as error:
        print(f"KIT_RC FAIL: {error}")
        return 1
    write(set_rc_out, set_rc)
    write(rules_out, rules)

    # TABLE
    lines = ["Flow layer RC (capacitance per um, the platform's units)", "",
             f"{'layer':6} {'before':>12} {'after':>12}"]
    for layer in SCALED_LAYERS + [name for name in ("signal", "clock") if name in layer_rc]:
        before, after = layer_rc[layer]
        lines.append(f"{layer:6} {before:12.6g} {after:12.6g}")
    lines += ["", "Extraction rules, wire over the substrate (OVER 0), coupling and fringe in the rules' units", "",
              f"{'layer':6} {'space':>6} {'coupling':>12} {'scaled':>12} {'fringe':>12} {'scaled':>12}"]
    for layer in SCALED_LAYERS:
        for space, before, after in samples.get(layer, []):
            lines.append(f"{layer:6} {space:>6} {before[0]:12.6g} {after[0]:12.6g} {before[1]:12.6g} {after[1]:12.6g}")
    lines += ["", f"{'layer':6} {'tables':>7} {'rows scaled':>12}"]
    for layer in SCALED_LAYERS:
        lines.append(f"{layer:6} {layers[layer]['tables']:7d} {layers[layer]['rows']:12d}")
    if arguments.table:
        write(arguments.table, lines)
    print("\n".join(lines))
    print(f"KIT_RC PASS: capacitance x{arguments.factor:g} on {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]}, "
          f"{sum(layers[layer]['rows'] for layer in SCALED_LAYERS)} rule rows, into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
