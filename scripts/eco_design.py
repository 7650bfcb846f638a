#!/usr/bin/env python3
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
tests = sys.argv[2:]
design_file = source / "design.json"
design = json.loads(design_file.read_text())


# sources and bench of the patched copy, named from the repository root
def into_copy(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return str(source / path)
    return path


design["files"] = [into_copy(path) for path in design["files"]]
design["inc"] = [into_copy(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [into_copy(path) for path in bench["files"]]
bench["inc"] = [into_copy(path) for path in bench.get("inc", [])]
missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
if missing:
    sys.exit(f"eco_design: {len(missing)} files of {design_file} are missing, such as {missing[0]}")
for test in tests:
    if test in bench["plusargs"]:
        sys.exit(f"eco_design: {test} is already among the bench's runs")
    bench["plusargs"].append(test)

design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {design_file} with {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")
