#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys

ROUND_ENABLE_BIT = 45
RING_WRITE = 1


def load_bench(tree, name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(tree, "tb", "bench.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def traces(tree, name):
    """Runs every bench run of the tree with traces on and returns its design and results."""
    bench = load_bench(tree, "bench_" + name)
    home = os.getcwd()
    os.chdir(tree)
    try:
        design = bench.design()
        results = bench.run_all(design, "trace_" + name, None, trace=True)
    finally:
        os.chdir(home)
    logs = {run: os.path.join(tree, log) for run, log, _, _, _ in results}
    return bench, design["bench"]["plusargs"], logs


def case_name(plusargs):
    values = dict(arg.lstrip("+").split("=", 1) for arg in plusargs.split() if "=" in arg)
    return values.get("case", values["test"])


def writes_round_enable(tree, plusargs):
    """True when a ring write sets round_enable in the run's case or in a case folded into it."""
    folder = os.path.join(tree, "tests", "cases", case_name(plusargs))
    paths = [os.path.join(root, "ring.hex") for root, _, names in sorted(os.walk(folder))
             if "ring.hex" in names]
    if not paths:
        sys.exit(f"TRACE BASE FAIL: no ring.hex in {folder}")
    found = False
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                if len(line) != 28:
                    sys.exit(f"TRACE BASE FAIL: {path} line {number} is not a ring operation: {line}")
                kind = int(line[8:10], 16)
                word = int(line[10:], 16)
                found = found or (kind == RING_WRITE and (word >> ROUND_ENABLE_BIT) & 1 == 1)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two revisions run by run.")
    parser.add_argument("--base", required=True, metavar="DIR", help="tree of the base revision")
    parser.add_argument("--eco", required=True, metavar="DIR", help="tree of the ECO revision")
    args = parser.parse_args()

    bench, base_runs, base_logs = traces(args.base, "base")
    _, eco_runs, eco_logs = traces(args.eco, "eco")
    if base_runs != eco_runs:
        sys.exit("TRACE BASE FAIL: the two trees list different bench runs")

    equal = []
    rounding = []
    failed = []
    for plusargs in eco_runs:
        run = bench.run_name(plusargs)
        difference = bench.compare(base_logs[run], eco_logs[run])
        if difference:
            difference = difference.replace("shipped: ", "base:    ").replace("original:", "eco:     ")
        if difference == "no TRACE lines":
            print(f"trace {run}: {difference}")
            failed.append(run)
        elif writes_round_enable(args.eco, plusargs):
            rounding.append(run)
            print(f"trace {run}: writes round_enable, " + (difference or "equal"))
        elif difference:
            print(f"trace {run}: {difference}")
            failed.append(run)
        else:
            equal.append(run)
            print(f"trace {run}: equal")

    summary = f"{len(equal)} runs equal, {len(rounding)} runs write round_enable"
    if rounding:
        summary += " (" + ", ".join(rounding) + ")"
    if failed:
        print(f"TRACE BASE FAIL: {len(failed)} runs differ ({', '.join(failed)}), {summary}")
        sys.exit(1)
    print(f"TRACE BASE PASS: {summary}")


if __name__ == "__main__":
    main()
