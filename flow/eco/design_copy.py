#!/usr/bin/env python3
# ============================================================================
# design_copy.py  Design description of the patched source copy
# ============================================================================
import json
import sys

design_file, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["inc"] = [f"{copy}/{path}" for path in design.get("inc", [])]
design["model"] = f"{copy}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["inc"] = [f"{copy}/{path}" for path in bench.get("inc", [])]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
# The bench reads its case files from this folder
bench.setdefault("defines", {})
bench["defines"]["CASES_DIR"] = f"\"{copy}/tests/cases/\""

json.dump(design, sys.stdout, indent=2)
print()
