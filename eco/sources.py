#!/usr/bin/env python3
"""Write a later release's sources: release 1.0's with its patches applied.

Every file that a patch names is copied from the project into the output
folder, and the patches are applied there with patch -p1 in the order given.
A patch that does not apply exactly (no fuzz) stops the script. The design
description is written beside them with each patched file's path replaced by
its copy's, so a file that no patch touches is still read from the project.
New RTL files of the project are appended to the design's files, and a
clock may be given another period. A later release may name more bench runs
and bench files of its own, such as a package that make writes into the
output folder after this script.

    eco/sources.py --out build/ashtarak_gme_eco/src eco/rtl.patch eco/tb.patch
    eco/sources.py --out build/ashtarak_gme_r20/src --clock core_clk=0.833 \
      --add grade1200/rtl/gme_slice.sv eco/rtl.patch eco/tb.patch grade1200/rtl.patch
    eco/sources.py --out build/ashtarak_gme_r14/src --add release13/rtl/gme_revision.sv \
      --runs eco/1.4/bench_runs.json --bench-add build/ashtarak_gme_r14/src/tb/gme_tb_kept.sv \
      eco/rtl.patch eco/tb.patch release13/rtl.patch eco/1.4/rtl.patch eco/1.4/tb.patch
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def patched_paths(patch):
    """Paths that a unified diff writes, without the a/ or b/ prefix."""
    paths = []
    with open(patch) as stream:
        for line in stream:
            match = re.match(r"^\+\+\+ b/(\S+)", line)
            if match:
                paths.append(match.group(1))
    if not paths:
        sys.exit(f"sources: {patch} names no file")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder, emptied first")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--add", action="append", default=[], metavar="FILE",
                        help="an RTL file of the project's to append to the design's files")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns")
    parser.add_argument("--runs", action="append", default=[], metavar="FILE",
                        help="a JSON list of bench runs to append after eco/bench_runs.json")
    parser.add_argument("--bench-add", action="append", default=[], metavar="FILE",
                        help="a bench file to put ahead of the bench's files")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    touched = []
    for patch in args.patches:
        for path in patched_paths(patch):
            if path in touched:
                continue
            touched.append(path)
            target = os.path.join(args.out, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.exists(path):
                shutil.copyfile(path, target)
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--quiet", "-d", args.out, "-i", os.path.abspath(patch)],
            capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"sources: {patch} does not apply:\n{result.stdout}{result.stderr}")

    def moved(path):
        return os.path.join(args.out, path) if path in touched else path

    with open(args.design) as stream:
        design = json.load(stream)
    design["files"] = [moved(path) for path in design["files"]] + args.add
    design["bench"]["files"] = args.bench_add + [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    # Runs that the patched bench adds are listed in eco/bench_runs.json.
    runs_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bench_runs.json")
    if os.path.exists(runs_file):
        with open(runs_file) as stream:
            design["bench"]["plusargs"] += json.load(stream)
    for extra in args.runs:
        with open(extra) as stream:
            design["bench"]["plusargs"] += json.load(stream)
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"sources: no single clock for --clock {setting}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"Sources: {len(touched)} files patched by {len(args.patches)} patches into {args.out}")


if __name__ == "__main__":
    main()
