#!/usr/bin/env python3
"""Name the clear registers of the new synthesis after their spare flip-flops"""

import re
import sys

netlist, spares, output = sys.argv[1:4]

# Read the patch step's record of the clocked spares
names = {}
for line in open(spares):
    fields = line.split()
    if fields[:1] == ["clocked"]:
        path, toggle, taken = fields[1:4]
        names[f"u_config.clear_toggle[{path}]"] = toggle
        names[f"u_config.clear_taken[{path}]"] = taken
if len(names) != 4:
    sys.exit(f"synth_names: {spares} names {len(names)} clear registers, not 4")

# Rename each register instance once
text = open(netlist).read()
for register, spare in names.items():
    pattern = re.compile(r"\\" + re.escape(register) + r"\$_DFF_P_ ")
    text, count = pattern.subn(spare + " ", text)
    if count != 1:
        sys.exit(f"synth_names: {register} found {count} times in {netlist}")
    print(f"synth_names: {register} is {spare}")
open(output, "w").write(text)
