#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
root = here.parents[1]
sys.path.insert(0, str(root / "tests/faults"))
sys.path.insert(0, str(root / "tests/lanes"))
import four_lanes
import memory_fault

out_root = root / "build/tests/mutants"


def copy_rtl(patch, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(root / "rtl", folder / "rtl")
    if patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise memory_fault.Failure(f"{patch.name} does not apply: {result.stdout}{result.stderr}")
    return folder / "rtl"


def verdict(results):
    failed = [detail for _, passed, detail in results if not passed]
    if not failed:
        return f"survived ({len(results)} of {len(results)} runs pass)"
    return f"killed ({len(failed)} of {len(results)} runs fail, first: {failed[0]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="*", help="default: every patch in tests/mutants")
    args = parser.parse_args()
    patches = [Path(name).resolve() for name in args.patches] or sorted(here.glob("*.patch"))

    # the design itself first, on which every run must pass
    status = 0
    for patch in [None] + patches:
        name = patch.stem if patch else "design"
        folder = out_root / name
        try:
            rtl = copy_rtl(patch, folder)
            results = memory_fault.run(rtl, folder)
            lanes = four_lanes.run(rtl, folder / "lanes")
        except memory_fault.Failure as failure:
            print(f"{name}: ERROR {failure}")
            status = 1
            continue
        fault = [result for result in results if result[0] == "memory fault test"]
        bench = [result for result in results if result[0] != "memory fault test"]
        if patch is None:
            passed = all(passed for _, passed, _ in results + lanes)
            print(f"{name}: {len(results)} runs at two lanes and {len(lanes)} at four "
                  f"{'pass' if passed else 'do not all pass'}")
            status |= not passed
            continue
        print(f"{name}: memory fault test {verdict(fault)}")
        print(f"{name}: testbench with assertions {verdict(bench)}")
        print(f"{name}: four-lane runs {verdict(lanes)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
