#!/usr/bin/env python3
# Instances of the modules that a patch changes

import filecmp
import re
import sys
from pathlib import Path

old_dir, new_dir, top = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]

# Find the changed modules, one module a file
changed = {path.stem for path in new_dir.glob("*.sv")
           if not (old_dir / path.name).exists() or not filecmp.cmp(path, old_dir / path.name, shallow=False)}

# Read every instance of every module
modules = {path.stem for path in new_dir.glob("*.sv")}
children = {}
for path in new_dir.glob("*.sv"):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text, re.M)
    children[path.stem] = [(module, name) for module, name in found if module in modules]

# Walk down from the top and print the paths of the changed ones
def walk(module, path):
    for child, name in children.get(module, []):
        inner = f"{path}.{name}" if path else name
        if child in changed:
            print(inner)
        walk(child, inner)

if not changed:
    sys.exit("scopes: the patch changes no module")
walk(top, "")
