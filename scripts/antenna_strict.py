#!/usr/bin/env python3
"""Antenna ratios of a GDS with memories and every cell read to their transistors.

The kit's antenna deck takes a net as protected once any diode or driver is on it, so it misses a gate whose
metal is etched before the diode joins it. The deck is run here with a diode counted only on the layers that
join it, which is the stricter reading. Every gate that it flags fails.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# the stricter reading, applied to the kit's deck at run time
edits = [
    ("s/area(d) > 0.16 ? 1 : 0/0/", "put('has_diode', area(d) > 0.16 ? 1 : 0)", 1),
    ("s/{ var =>/{ \"d\" => diode, var =>/", "{ var =>", 1),
    ("s/area(#{var})/area(d) > 0.16 ? 0 : &/", "area(#{var})", 1),
]


def fail(message):
    print(f"FAIL  strict antennas: {message}")
    sys.exit(1)


def deck(out):
    rule_decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = rule_decks / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    for _, pattern, count in edits:
        found = sum(pattern in line for line in text.splitlines())
        if found != count:
            fail(f"the kit's antenna deck has {found} lines with {pattern!r}, where {count} was expected")
    if len(re.findall(r"^ *script_dir = .*$", text, re.M)) != 1:
        fail("the kit's antenna deck does not set script_dir exactly once")
    command = ["sed"]
    for expression, _, _ in edits:
        command += ["-e", expression]
    command += ["-e", f"s|^ *script_dir = .*|script_dir = '{rule_decks}'|", str(source)]
    result = subprocess.run(command, capture_output=True, text=True, check=True)
    strict = out / "strict_antenna.drc"
    strict.write_text(result.stdout)
    return strict


def items(report):
    flagged = []
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        shape = next((value.text for value in item.iter("value") if (value.text or "").startswith(("polygon", "box"))), "")
        flagged.append((category, shape))
    return flagged


def check(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    strict = deck(out)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    start = time.time()
    command = ["klayout", "-b", "-r", str(strict), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(out / "klayout.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {args.timeout} s")
    minutes = (time.time() - start) / 60
    if result.returncode != 0 or not report.is_file():
        fail(f"the deck stopped with status {result.returncode}, see {out / 'klayout.log'}")

    flagged = items(report)
    gates = {}
    for category, shape in flagged:
        gates.setdefault(shape, []).append(category)
    for shape, categories in list(gates.items())[:40]:
        print(f"  {shape[:100]}: {' '.join(sorted(categories))}")
    verdict = "PASS" if not flagged else "FAIL"
    print(f"{verdict}  strict antennas: {len(gates)} gates flagged in {gds.name} ({len(flagged)} markers), "
          f"{minutes:.1f} min")
    sys.exit(verdict != "PASS")


# one inverter whose input takes 400 um of Metal2, and optionally a diode that joins the wire on Metal2
def sample(args):
    import klayout.db as db

    cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    layout = db.Layout()
    layout.read(str(cells))
    layout.dbu = 0.001
    top = layout.create_cell("antenna_sample")
    metal1, via1, metal2 = (layout.layer(number, 0) for number in (8, 19, 10))

    def place(name, x):
        cell = layout.cell(name)
        if cell is None:
            fail(f"{name} is not in {cells}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    def rect(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    place("sg13g2_inv_1", 0.0)
    rect(via1, 0.37, 1.59, 0.56, 1.78)
    rect(metal2, 0.3, 1.585, 400.5, 1.785)
    if args.diode:
        place("sg13g2_antennanp", 400.0)
        rect(metal2, 400.3, 1.585, 400.5, 2.6)
        rect(via1, 400.41, 2.2, 400.6, 2.39)
        rect(metal1, 400.38, 2.08, 400.98, 2.68)
    keep = [top.cell_index()] + [index for index in top.called_cells()]
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    layout.write(args.gds)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
run = commands.add_parser("check")
run.add_argument("--gds", required=True)
run.add_argument("--top", required=True)
run.add_argument("--out", required=True)
run.add_argument("--threads", type=int, default=4)
run.add_argument("--timeout", type=int, default=3 * 3600)
run.set_defaults(handler=check)
make = commands.add_parser("sample")
make.add_argument("--gds", required=True)
make.add_argument("--diode", action="store_true")
make.set_defaults(handler=sample)
arguments = parser.parse_args()
arguments.handler(arguments)
