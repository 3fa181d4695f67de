#!/usr/bin/env python3
# ======================================================================
# design_json.py  design.json of the patched copy from the project root
# ======================================================================
"""Print the copy's design.json with its RTL, bench and model paths
prefixed by the copy's folder, so that they resolve from the project's
root. Data, specification and flow paths stay those of the project."""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
