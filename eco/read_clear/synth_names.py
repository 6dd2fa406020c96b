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
        path, toggle, taken, spanned, last = fields[1:6]
        names[f"u_config.clear_toggle[{path}]"] = toggle
        names[f"u_config.clear_taken[{path}]"] = taken
        names[f"u_config.clear_spanned[{path}]"] = spanned
        names[f"u_path{path}.u_drive.slot_clipped_last"] = last
if len(names) != 8:
    sys.exit(f"synth_names: {spares} names {len(names)} clear registers, not 8")

# Rename each register instance once
# Yosys names a register after its signal and its own cell type, such as
# $_DFF_P_ or $_SDFF_PP0_ where it found a synchronous reset.
text = open(netlist).read()
for register, spare in names.items():
    pattern = re.compile(r"\\" + re.escape(register) + r"\$_[A-Z0-9]+_[A-Z0-9]+_ ")
    text, count = pattern.subn(spare + " ", text)
    if count != 1:
        sys.exit(f"synth_names: {register} found {count} times in {netlist}")
    print(f"synth_names: {register} is {spare}")
open(output, "w").write(text)
