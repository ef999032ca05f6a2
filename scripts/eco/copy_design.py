#!/usr/bin/env python3
"""Write the patched copy's design.json with its RTL and bench paths taken from the copy."""
import json
import sys

source, copy_root, out = sys.argv[1:4]
design = json.load(open(source))


def in_copy(name):
    return f"{copy_root}/{name}" if name.startswith(("rtl/", "tb/")) else name


design["files"] = [in_copy(name) for name in design["files"]]
design["bench"]["files"] = [in_copy(name) for name in design["bench"]["files"]]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
