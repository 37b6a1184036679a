#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_field.py DESIGN.json FIELD[.FIELD]")
    value = json.load(open(sys.argv[1]))
    for key in sys.argv[2].split("."):
        if not isinstance(value, dict) or key not in value:
            sys.exit(f"{sys.argv[1]}: no field {sys.argv[2]}")
        value = value[key]
    if isinstance(value, list):
        print(" ".join(str(item) for item in value))
    elif value is not None:
        print(value)


if __name__ == "__main__":
    main()
