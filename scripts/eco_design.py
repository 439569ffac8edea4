#!/usr/bin/env python3
"""Design file of a patched copy of the project, with its paths led into the copy."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def lead(path):
    return f"{prefix}/{path}"


design["files"] = [lead(path) for path in design["files"]]
design["inc"] = [lead(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [lead(path) for path in bench.get(key, [])]
json.dump(design, sys.stdout, indent=2)
print()
