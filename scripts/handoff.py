#!/usr/bin/env python3
"""Collect the hand-off views into one folder with a manifest: handoff.py OUT_DIR RUN"""

import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

# view, source, the stage that writes it
VIEWS = {
    "hj_slice": [
        ("abstract", "build/slice/hj_slice.lef", "slice-abstract"),
        ("timing model SS", "build/slice/hj_slice_slow.lib", "slice-views"),
        ("timing model TT", "build/slice/hj_slice_typical.lib", "slice-views"),
        ("timing model FF", "build/slice/hj_slice_fast.lib", "slice-views"),
        ("routed netlist", "build/slice/hj_slice.v", "slice-finish"),
        ("parasitics SS", "build/slice/hj_slice_slow.spef", "slice-finish"),
        ("parasitics FF", "build/slice/hj_slice_fast.spef", "slice-finish"),
        ("layout", "build/slice/hj_slice.gds", "slice-gds"),
        ("constraints func", "constraints/hj_slice_func.sdc", "committed"),
        ("constraints shift", "constraints/hj_slice_shift.sdc", "committed"),
    ],
    "hj_gather": [
        ("routed netlist", "build/top/hj_gather.v", "top-finish"),
        ("parasitics SS", "build/top/hj_gather_slow.spef", "top-finish"),
        ("parasitics FF", "build/top/hj_gather_fast.spef", "top-finish"),
        ("constraints func", "constraints/hj_gather_func.sdc", "committed"),
        ("constraints shift", "constraints/hj_gather_shift.sdc", "committed"),
        ("layout, slices by reference", "build/top/hj_gather.gds", "top-gds"),
        ("layout, flat", "build/top/hj_gather_flat.gds", "top-gds-flat"),
    ],
    "htree": [
        ("tree script", "flow/clock/htree.tcl", "committed"),
        ("tree wiring procedures", "flow/clock/wires.tcl", "committed"),
        ("tap report, routed extraction", "build/htree/routed/tap_report.txt", "htree-routed-taps"),
        ("tap arrivals SS", "build/htree/routed/taps_slow.txt", "htree-routed-taps"),
        ("tap arrivals FF", "build/htree/routed/taps_fast.txt", "htree-routed-taps"),
    ],
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


out_dir = Path(sys.argv[1])
run = sys.argv[2]
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                       capture_output=True, text=True, check=True).stdout.strip()

# A missing view stops the hand-off, since a partial set must not pass as one
missing = [source for views in VIEWS.values() for _, source, _ in views if not Path(source).is_file()]
if missing:
    for source in missing:
        print(f"handoff: missing {source}")
    sys.exit(1)

if out_dir.exists():
    shutil.rmtree(out_dir)
lines = ["level\tview\tfile\tbytes\tsha256\tsource\tstage\trun\tcommit"]
for level, views in VIEWS.items():
    (out_dir / level).mkdir(parents=True)
    for view, source, stage in views:
        target = out_dir / level / Path(source).name
        shutil.copyfile(source, target)
        lines.append("\t".join([level, view, str(target.relative_to(out_dir)), str(target.stat().st_size),
                                digest(target), source, stage, run, commit + ("-modified" if dirty else "")]))
(out_dir / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
print(f"handoff: {len(lines) - 1} files in {out_dir}, commit {commit[:12]}{' (modified)' if dirty else ''}")
