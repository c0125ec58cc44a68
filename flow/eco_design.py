#!/usr/bin/env python3
# Design file of a patched copy

import json
import os
import sys

# Point the copy's sources, bench and model at the copy, from the project's root.
source, folder = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    return os.path.normpath(os.path.join(folder, path))


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
