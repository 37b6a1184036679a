#!/usr/bin/env python3
import argparse
import json
import os
import sys


def moved(path, source):
    if path.startswith(("rtl/", "tb/", "tests/", "model/")):
        return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Point a design file at the patched copy of the sources.")
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="another bench run, such as +test=NAME on a case of the patched copy")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    design["files"] = [moved(path, arguments.source) for path in design["files"]]
    bench = design.get("bench")
    if not isinstance(bench, dict) or not bench.get("plusargs"):
        sys.exit(f"{arguments.design}: no bench runs")
    bench["files"] = [moved(path, arguments.source) for path in bench["files"]]
    bench["data"] = [moved(path, arguments.source) for path in bench.get("data", [])]
    cases = os.path.join(arguments.source, "tests/cases")
    for plusargs in arguments.run:
        if plusargs in bench["plusargs"]:
            sys.exit(f"{arguments.design}: the bench already has the run {plusargs}")
        tests = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+test=")]
        if len(tests) != 1 or not os.path.isdir(os.path.join(cases, tests[0])):
            sys.exit(f"{arguments.design}: the run {plusargs} names no case of {cases}")
        bench["plusargs"].append(plusargs)
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    for key in ("model",):
        if key in design:
            design[key] = moved(design[key], arguments.source)

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"{arguments.design}: the patched copy lacks {', '.join(missing)}")
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
