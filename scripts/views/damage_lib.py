#!/usr/bin/env python3
"""Slowed copy of a timing view"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

# Scale the delay tables of one pin, leaving its transitions alone
lines = open(args.source).read().split("\n")
inside_pin = False
inside_delay = False
scaled = 0
for index, line in enumerate(lines):
    if line.strip() == f'pin("{args.pin}") {{':
        inside_pin = True
    elif inside_pin and re.match(r"\s*pin\(", line):
        inside_pin = False
    if inside_pin and re.match(r"\s*cell_(rise|fall)\(", line):
        inside_delay = True
    if inside_delay and line.strip().startswith("values("):
        numbers = re.findall(r"-?[\d.]+", line.strip()[len("values("):])
        scaled_numbers = ",".join(f"{float(number) * args.scale:.5f}" for number in numbers)
        lines[index] = re.sub(r'values\(".*"\)', f'values("{scaled_numbers}")', line)
        inside_delay = False
        scaled += 1
if scaled == 0:
    print(f"damage-lib: FAIL: no delay table of {args.pin} in {args.source}")
    sys.exit(1)
open(args.copy, "w").write("\n".join(lines))
print(f"damage-lib: scaled {scaled} delay tables of {args.pin} by {args.scale} in {args.copy}")
