#!/usr/bin/env python3
import json
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: bench_runs.py DESIGN.json OUT_FOLDER [MODEL.sv ..]")
    design = json.load(open(sys.argv[1]))
    bench = design.get("bench")
    if not isinstance(bench, dict) or not bench.get("files") or not bench.get("plusargs"):
        sys.exit(f"{sys.argv[1]}: the bench entry has no files or runs")
    files = [f for f in design["files"] if f not in bench["files"]] + sys.argv[3:] + bench["files"]
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        sys.exit(f"{sys.argv[1]}: missing {', '.join(missing)}")
    out = sys.argv[2]
    with open(os.path.join(out, "files.f"), "w") as f:
        for folder in design.get("inc", []) + bench.get("inc", []):
            f.write(f"+incdir+{folder}\n")
        f.write("\n".join(files) + "\n")
    with open(os.path.join(out, "top.txt"), "w") as f:
        f.write(bench["top"] + "\n")
    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(out, "runs.txt"), "w") as f:
        for plusargs in bench["plusargs"]:
            name = plusargs.replace("+", "").replace(" ", ",")
            f.write(f"{name} {plusargs} +period_ns={period}\n")


if __name__ == "__main__":
    main()
