#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parents[2]
pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
sram_dir = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cell_dir = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram_models = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
assertions = "tb/assertions/af_checks.sv"
jobs = 3
run_limit_s = 300


class Failure(Exception):
    pass


def build(top, files, rtl, out, threads=jobs, options=()):
    design = json.loads((root / "design.json").read_text())
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "-Itb/gate", "--Mdir", str(out), "-o", top, "-j", str(threads)] + list(options)
    command += [str(sram_dir / name) for name in sram_models]
    command += ["-v", str(cell_dir / "sg13g2_stdcell.v"), "-v", str(cell_dir / "sg13g2_udp.v")]
    command += [str(Path(rtl) / Path(name).name) for name in design["files"]]
    command += [assertions] + files
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"{top} not built, see {out}/build.log")
    return out / top


def simulate(binary, plusargs, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(binary), "+verilator+seed+1"] + plusargs, cwd=root, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=run_limit_s)
        except subprocess.TimeoutExpired:
            return False, f"ran past {run_limit_s} s"
    lines = log.read_text().splitlines()
    errors = [line for line in lines if "Assertion failed" in line or line.endswith("MISS")]
    errors += [line for line in lines if re.search(r"\bERROR\b", line) or line.startswith("%Error")]
    verdicts = [line for line in lines if line.startswith(("BENCH ", "MEMORY FAULT "))]
    passed = result.returncode == 0 and not errors and verdicts[-1:] in (["BENCH PASS"], ["MEMORY FAULT PASS"])
    detail = errors[0] if errors else verdicts[-1] if verdicts else f"exit status {result.returncode}, no verdict"
    return passed, detail


# memory fault test, then every testbench run, each with the assertions bound in
def run(rtl, out):
    design = json.loads((root / "design.json").read_text())
    fault = build("memory_fault_tb", ["tb/memory_fault_tb.sv"], rtl, out / "memory_fault")
    bench = build(design["bench"]["top"], design["bench"]["files"], rtl, out / "bench")

    names = ["memory fault test"]
    binaries = [fault]
    plusargs = [[]]
    for entry in design["bench"]["plusargs"]:
        names.append("testbench " + entry)
        binaries.append(bench)
        plusargs.append(entry.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"])
    logs = [out / f"run{number}.log" for number in range(len(names))]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(simulate, binaries, plusargs, logs))
    return [(name, passed, detail) for name, (passed, detail) in zip(names, results)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, a copy for a mutant")
    parser.add_argument("--out", default=str(root / "build/tests/memory_fault"))
    args = parser.parse_args()
    try:
        results = run(Path(args.rtl).resolve(), Path(args.out).resolve())
    except Failure as failure:
        print(f"FAIL memory fault test: {failure}")
        return 1
    for line in (Path(args.out) / "run0.log").read_text().splitlines():
        if "BIST_RESULT" in line:
            print(line)
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    missed = [name for name, passed, _ in results if not passed]
    print(f"memory fault test and assertions: {len(results) - len(missed)} of {len(results)} runs passed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
