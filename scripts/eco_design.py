"""Writes the design file of an ECO: the tree's design file with each RTL and
bench source that a patch changed taken from the patched copy. Unchanged
sources keep their paths, so a partition's own sign-off, which reads them
there, judges the same RTL."""
import filecmp
import json
import os
import sys

source, copy_root, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    patched = os.path.join(copy_root, path)
    if path.startswith(("rtl/", "tb/")) and not filecmp.cmp(path, patched, shallow=False):
        return patched
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
