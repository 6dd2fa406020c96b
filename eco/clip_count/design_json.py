#!/usr/bin/env python3
"""Write the patched copy's design.json with paths from the project's root"""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
# A copy may take a flow configuration of its own, named from the root
flow_config = sys.argv[4] if len(sys.argv) == 5 and sys.argv[3] == "--flow-config" else None
if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and flow_config is None):
    sys.exit("usage: design_json.py DESIGN_JSON PREFIX [--flow-config CONFIG]")
design = json.load(open(source))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["spec"] = "doc/specification.rst"
design["model"] = rooted(design["model"])
design["flow"]["config"] = flow_config or rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={prefix}/tests/cases" for run in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
