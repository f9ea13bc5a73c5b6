#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "tests/faults"))
import memory_fault

# testbench runs whose checks hold at any lane count
runs = ["bracket", "tone", "framing", "resets", "bist", "reset_edges"]

# candidate period at four lanes
issue_cycles = 2047
butterfly_latency = 7
period_bound = 2080
turnaround_limit = 12

# the workload run's one check that states the two-lane period
two_lane_rule = re.compile(r"ERROR in workload: period (\d+) and TURNAROUND_CYCLES (\d+) disagree "
                           r"\(expected \d+ = 4095 \+ 8 \+ T\)$")

# build threads and runs at once
jobs = 2


def four_lane_copy(rtl, out):
    # Verilator takes -G for the top module alone and refuses a defparam two levels down, so the copy's default
    # is raised instead. The bench's dut is the only instance of pingtung_af and takes that default.
    folder = out / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder)
    top = folder / "pingtung_af.v"
    text, count = re.subn(r"(?m)^([ \t]*parameter\s+LANES\s*=\s*)2[ \t]*$", r"\g<1>4", top.read_text())
    if count != 1:
        raise memory_fault.Failure(f"{top} has {count} LANES defaults of 2, one expected")
    top.write_text(text)
    return folder


def judge_workload(detail, log):
    lines = log.read_text().splitlines()
    errors = [line for line in lines if "Assertion failed" in line or line.endswith("MISS")]
    errors += [line for line in lines if re.search(r"\bERROR\b", line) or line.startswith("%Error")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)

    # The two-lane period check must fail here. The run passes when that is its only error and the period that it
    # reports meets the four-lane rule.
    if detail == "BENCH PASS":
        return False, "the two-lane period check passed, so the design did not run with four lanes"
    match = two_lane_rule.search(detail)
    if len(errors) != 1 or not match or verdicts[-1:] != ["BENCH FAIL: 1 errors in workload"]:
        return False, detail
    period, turnaround = int(match.group(1)), int(match.group(2))
    if figures.get("candidate_cycles") != str(period) or figures.get("turnaround_cycles") != str(turnaround):
        return False, f"the figures {figures} differ from the period check's {period} and {turnaround}"
    expected = issue_cycles + butterfly_latency + turnaround
    if period != expected or period > period_bound or turnaround > turnaround_limit:
        return False, (f"candidate period {period}, expected {expected} = {issue_cycles} + {butterfly_latency} + "
                       f"{turnaround} within {period_bound}, turnaround within {turnaround_limit}")
    return True, (f"candidate period {period} = {issue_cycles} + {butterfly_latency} + {turnaround}, "
                  f"within {period_bound}")


def run(rtl, out):
    design = json.loads((root / "design.json").read_text())
    out.mkdir(parents=True, exist_ok=True)
    bench = memory_fault.build("pingtung_af_tb", ["tb/pingtung_af_tb.sv"], four_lane_copy(rtl, out), out / "bench",
                               threads=jobs)

    names = ["workload"] + runs
    plusargs = [[f"+test={name}", f"+period_ns={design['clocks'][0]['period_ns']}"] for name in names]
    logs = [out / f"{name}.log" for name in names]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(memory_fault.simulate, [bench] * len(names), plusargs, logs))

    results[0] = judge_workload(results[0][1], logs[0])
    return [(f"four lanes {name}", passed, detail) for name, (passed, detail) in zip(names, results)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, a copy for a mutant")
    parser.add_argument("--out", default=str(root / "build/tests/lanes"))
    args = parser.parse_args()
    try:
        results = run(Path(args.rtl).resolve(), Path(args.out).resolve())
    except memory_fault.Failure as failure:
        print(f"FAIL four-lane runs: {failure}")
        return 1
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    missed = [name for name, passed, _ in results if not passed]
    print(f"four-lane runs: {len(results) - len(missed)} of {len(results)} passed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
