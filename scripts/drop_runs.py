#!/usr/bin/env python3
# =============================================================================
# drop_runs.py  Design description without the named bench runs
# =============================================================================
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: drop_runs.py DESIGN_JSON OUT_JSON RUN...")

source, target, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(source) as handle:
    design = json.load(handle)

plusargs = design["bench"]["plusargs"]
missing = [run for run in runs if run not in plusargs]
if missing:
    sys.exit(f"drop_runs.py: no run {', '.join(missing)} in {source}")
design["bench"]["plusargs"] = [args for args in plusargs if args not in runs]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
