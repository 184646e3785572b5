#!/usr/bin/env python3
import json
import os
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def rebase(path):
    full = os.path.join(prefix, path)
    if not os.path.exists(full):
        sys.exit(f"eco_design: {full} does not exist")
    return full


design["files"] = [rebase(path) for path in design["files"]]
design["inc"] = [rebase(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [rebase(path) for path in bench["files"]]
bench["inc"] = [rebase(path) for path in bench.get("inc", [])]
bench["data"] = [rebase(path) for path in bench.get("data", [])]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = rebase(design[key])
flow = design.get("flow") or {}
if flow.get("config"):
    flow["config"] = rebase(flow["config"])
flow["sdc"] = [rebase(path) for path in flow.get("sdc", [])]
json.dump(design, sys.stdout, indent=2)
print()
