#!/usr/bin/env python3
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_design.py TREE OUT")
    tree, out = sys.argv[1:]
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    # Sign-off reads every path from the project's root and runs the bench there. The
    # specification and constraints are the root's, since no patch changes them.
    def moved(path):
        return os.path.join(tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={moved('tests/cases')}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
