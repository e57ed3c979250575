#!/usr/bin/env python3
"""Rewrite the RTL file lists of designs/*.json from rtl/slice/files.f and rtl/spine/files.f."""
import json

def listed(name):
    with open(name) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]

slice_files = listed("rtl/slice/files.f")
spine_files = listed("rtl/spine/files.f")

# Package and wrappers first, then the slice, then the spine
every = list(dict.fromkeys(slice_files + spine_files))
order = [f for f in every if not f.startswith(("rtl/slice/", "rtl/spine/"))]
order += [f for f in every if f.startswith("rtl/slice/")]
order += [f for f in every if f.startswith("rtl/spine/")]

top = json.load(open("designs/hj_gather.json"))
top["files"] = order

# The slice is tested where it stands: its own RTL is the design, and the
# rest of the top's RTL comes with the bench
block = json.load(open("designs/hj_slice.json"))
block["files"] = slice_files
bench = [f for f in block["bench"]["files"] if f.startswith("tb/")]
block["bench"]["files"] = [f for f in order if f not in slice_files] + bench

for name, design in (("designs/hj_gather.json", top), ("designs/hj_slice.json", block)):
    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
