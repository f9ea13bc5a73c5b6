#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

# usage: check_bench_period.py REPORT.json [RTL_TOP]
if len(sys.argv) not in (2, 3):
    sys.exit("usage: check_bench_period.py REPORT.json [RTL_TOP]")
report_path = Path(sys.argv[1])
top_path = Path(sys.argv[2] if len(sys.argv) == 3 else "rtl/pingtung_af.v")

try:
    figures = json.loads(report_path.read_text())["figures"]
    period = figures["bench_candidate_cycles"]
    longest = figures.get("bench_max_candidate_cycles", period)
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL  bench period: no candidate period in {report_path} ({error})")
    sys.exit(1)

match = re.search(r"parameter\s+LANES\s*=\s*(\d+)", top_path.read_text()) if top_path.exists() else None
if not match or int(match.group(1)) not in (2, 4):
    print(f"FAIL  bench period: no LANES setting of 2 or 4 in {top_path}")
    sys.exit(1)
lanes = int(match.group(1))

# butterfly cycles of a candidate, 20 cycles of pipeline and the 12-cycle turnaround
bound = 2048 * 4 // lanes + 20 + 12
verdict = "PASS" if longest <= bound else "FAIL"
print(f"{verdict}  bench period: {longest:.0f} cycles a candidate at {lanes} lanes, at most {bound} allowed")
sys.exit(verdict != "PASS")
