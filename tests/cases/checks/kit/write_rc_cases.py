#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path

# Each case is the installed rules or layer RC with one fault.
parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True)
parser.add_argument("--set-rc", required=True)
parser.add_argument("out")
arguments = parser.parse_args()

out = Path(arguments.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
rules = Path(arguments.rules).read_text().splitlines()
set_rc = Path(arguments.set_rc).read_text().splitlines()


def write(name, lines):
    (out / name).write_text("\n".join(lines) + "\n")


write("clean.rules", rules)
write("setRC.tcl", set_rc)

# Every Metal 5 section left out, up to the next layer's first header.
missing = []
skipping = False
for line in rules:
    header = re.match(r"^Metal\s+(\d+)\s", line)
    if header:
        skipping = header.group(1) == "5"
    if not skipping:
        missing.append(line)
write("missing_m5.rules", missing)

# The first capacitance row of M2's OVER 0 table dropped, and then one garbled.
first = next(index for index, line in enumerate(rules) if line.startswith("Metal 2 OVER 0"))
write("short_table.rules", rules[:first + 2] + rules[first + 3:])
garbled = list(rules)
garbled[first + 2] = garbled[first + 2].replace(" ", " x", 1)
write("bad_row.rules", garbled)

write("setRC_no_m3.tcl", [line for line in set_rc if "-layer M3 " not in line])
