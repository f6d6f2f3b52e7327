#!/usr/bin/env python3
# Design description of the patched sources

import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)


# Point the sources, the bench and its data at the patched copy
def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "tests"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
json.dump(design, sys.stdout, indent=2)
print()
