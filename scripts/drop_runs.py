#!/usr/bin/env python3
# =============================================================================
# drop_runs.py  Design description with bench runs left out or picked
# =============================================================================
import json
import sys

if len(sys.argv) < 4:
    sys.exit("usage: drop_runs.py DESIGN_JSON OUT_JSON [--only] RUN...")

source, target, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
only = runs[0] == "--only"
if only:
    runs = runs[1:]
with open(source) as handle:
    design = json.load(handle)

plusargs = design["bench"]["plusargs"]
missing = [run for run in runs if run not in plusargs]
if missing or not runs:
    sys.exit(f"drop_runs.py: no run {', '.join(missing) or 'named'} in {source}")
if only:
    design["bench"]["plusargs"] = [args for args in plusargs if args in runs]
else:
    design["bench"]["plusargs"] = [args for args in plusargs if args not in runs]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
