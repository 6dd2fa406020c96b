#!/usr/bin/env python3
"""Name the clear registers of the new synthesis after their spare flip-flops"""

import re
import sys

netlist, spares, output = sys.argv[1:4]

# Read the patch step's record of the clocked spares
# Yosys names a register after one of its net's names, so the spanned flag
# may carry the port's name (clips_spanned) instead of its own.
names = {}
for line in open(spares):
    fields = line.split()
    if fields[:1] == ["clocked"]:
        path, toggle, taken, spanned, last, hold = fields[1:7]
        names[toggle] = [f"u_config.clear_toggle[{path}]"]
        names[taken] = [f"u_config.clear_taken[{path}]"]
        names[spanned] = [f"u_config.clear_spanned[{path}]", f"u_config.clips_spanned[{path}]"]
        names[last] = [f"u_path{path}.u_drive.slot_clipped_last"]
        names[hold] = [f"u_config.clear_hold[{path}]"]
if len(names) != 10:
    sys.exit(f"synth_names: {spares} names {len(names)} clear registers, not 10")

# Rename each register instance once
# The instance name ends in the register's Yosys cell type, such as $_DFF_P_
# or $_SDFF_PP0_ where it found a synchronous reset.
text = open(netlist).read()
for spare, registers in names.items():
    found = []
    for register in registers:
        pattern = re.compile(r"\\" + re.escape(register) + r"\$_[A-Z0-9]+_[A-Z0-9]+_ ")
        text, count = pattern.subn(spare + " ", text)
        found += [register] * count
    if len(found) != 1:
        sys.exit(f"synth_names: {' or '.join(registers)} found {len(found)} times in {netlist}")
    print(f"synth_names: {found[0]} is {spare}")
open(output, "w").write(text)
