#!/usr/bin/env python3
# =============================================================================
# erratum_outcome.py  Clear-end run outcome of each revision
# =============================================================================
import json
import re
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: erratum_outcome.py OUT_DIR REVISION=pass|fail...")

out = Path(sys.argv[1])
errors = 0
for expectation in sys.argv[2:]:
    revision, expected = expectation.split("=")
    report = out / revision / "report.json"
    if not report.is_file():
        print(f"ERRATUM FAIL: revision {revision}: no sign-off report {report}")
        errors += 1
        continue
    checks = json.loads(report.read_text())["checks"]
    items = []
    for check in ("bench", "gatesim"):
        if check not in checks:
            print(f"ERRATUM FAIL: revision {revision}: no {check} section in {report}")
            errors += 1
            continue
        items += [(check, item) for item in checks[check]["items"] if item["name"].endswith("test=clear_end")]
    if len(items) != 3:
        print(f"ERRATUM FAIL: revision {revision}: {len(items)} clear-end items, expected the RTL run and two netlists")
        errors += 1
    for check, item in items:
        status = item["status"]
        text = item["text"].split("; see ")[0]
        if expected == "fail":
            good = status == "fail" and re.search(r"clear_end: CLEAR performed at E\+0 .* with no clear after \d+ cycles",
                                                  text) is not None
        else:
            good = status == "pass"
        print(f"{'as expected' if good else 'UNEXPECTED '}  {revision} {check}:{item['name']} {status}: {text[:240]}")
        errors += not good

if errors:
    sys.exit(f"ERRATUM FAIL: {errors} unexpected outcomes")
print("ERRATUM PASS: the clear-end run fails on each revision named fail and passes on each named pass")
