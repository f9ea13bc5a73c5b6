#!/usr/bin/env python3
# usage: python3 scripts/integration_doc.py --run LABEL [--views DIR] [--check] SECTION...
import argparse
import hashlib
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
document = root / "doc/integration.rst"
corners = ["slow", "typ", "fast"]
periods = {"clk": 8.695, "reg_clk": 40.0}
limit_pct = 2.0
# below a picosecond a share says nothing about the model
limit_ps = 1.0
large_views = ["pingtung_af.gds", "pingtung_af.v", "pingtung_af_pg.v", "pingtung_af_slow.spef",
               "pingtung_af_typ.spef", "pingtung_af_fast.spef"]
budgets = {
    "west_inputs": ("west", "``s_axis_t*`` in", "clk", 3.5),
    "west_output": ("west", "``s_axis_tready``", "clk", 3.5),
    "east_outputs": ("east", "``m_axis_t*`` out", "clk", 4.3),
    "east_input": ("east", "``m_axis_tready``", "clk", 4.3),
    "register_inputs": ("north", "``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``", "reg_clk", 18.0),
    "register_outputs": ("north", "``reg_ack``, ``reg_rdata``", "reg_clk", 18.0),
}


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    return path.read_text()


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def records(path):
    return [line.split("\t") for line in read(path).splitlines() if line]


# liberty

def liberty_pins(text):
    pins = {}
    for name, body in re.findall(r'pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', text, re.S):
        arcs = {}
        for arc in re.findall(r"timing\(\) \{\n(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            related = re.search(r'related_pin : "(\w+)";', arc)
            values = {}
            for group, index, numbers in re.findall(
                    r"(\w+)\((?:scalar|\w+)\) \{\n(?:\s*index_1\(\"([^\"]*)\"\);\n)?\s*values\(\"([^\"]*)\"\);", arc):
                values[group] = ([float(value) for value in index.split(",")] if index else None,
                                 [float(value) for value in numbers.split(",")])
            arcs[(kind, related.group(1) if related else None)] = values
        pins[name] = arcs
    return pins


def at_load(values, group, load):
    index, numbers = values[group]
    if index is None:
        return numbers[0]
    for position, point in enumerate(index):
        if abs(point - load) < 1e-9:
            return numbers[position]
    raise Failure(f"no table point at {load} pF")


def comparison(views):
    rows = []
    misses = []
    for corner in corners:
        pins = liberty_pins(read(views / f"pingtung_af_{corner}.lib"))
        measured = records(views / f"compare_arcs_{corner}.tsv")
        load = float(next(row[3] for row in measured if row[0] == "load"))
        checks = []
        for row in measured:
            kind, port, clock = row[:3]
            if kind in ("setup", "hold"):
                values = pins[port][(f"{kind}_rising", clock)]
                model = [at_load(values, "rise_constraint", load), at_load(values, "fall_constraint", load)]
                checks.append((kind, port, clock, model, [float(row[3]), float(row[4])]))
            elif kind == "output_max":
                values = pins[port][("rising_edge", clock)]
                model = [at_load(values, "cell_rise", load), at_load(values, "cell_fall", load)]
                checks.append(("clock to output", port, clock, model, [float(row[3]), float(row[4])]))
            elif kind == "latency" and row[1] == "clk":
                # the model's clock tree paths reach the registers and the memories alike
                macros = next(other for other in measured if other[0] == "macro_latency")
                for side, column, pick in (("min", 3, min), ("max", 4, max)):
                    values = pins["clk"][(f"{side}_clock_tree_path", None)]
                    timed = pick(float(row[column]), float(macros[column]))
                    checks.append((f"{side} latency", "clk", "clk", [at_load(values, "cell_rise", load)] * 2,
                                   [timed] * 2))
        for kind, port, clock, model, timed in checks:
            differences = [model[edge] - timed[edge] for edge in range(2)]
            worst = max(range(2), key=lambda edge: abs(differences[edge]))
            share = 100 * abs(differences[worst]) / max(abs(timed[worst]), 1e-9)
            rows.append([corner, kind, f"``{port}``", f"{model[0]:.3f} / {model[1]:.3f}",
                         f"{timed[0]:.3f} / {timed[1]:.3f}", f"{differences[worst] * 1000:+.0f} ps ({share:.1f}%)"])
            if share > limit_pct and abs(differences[worst]) * 1000 > limit_ps:
                misses.append(f"{corner} {kind} {port}: {differences[worst] * 1000:+.0f} ps ({share:.1f}%)")
    return rows, misses


def section_liberty(views, run):
    rows, misses = comparison(views)
    text = table(["Corner", "Check", "Port", "Liberty rise / fall (ns)", "Flat timing rise / fall (ns)",
                  "Worst difference"], rows, [8, 14, 18, 20, 20, 20])
    verdict = (f"Every figure agrees within {limit_pct:g}% or {limit_ps:g} ps." if not misses else
               f"{len(misses)} figures differ by more than {limit_pct:g}% and {limit_ps:g} ps: {'; '.join(misses)}.")
    return f"From {run}.\n\n{text}\n\n{verdict}", misses


def section_clocks(views, run):
    rows = []
    for corner in corners:
        found = {row[0] + row[1]: row for row in records(views / f"compare_arcs_{corner}.tsv")}
        core, port, macros = found["latencyclk"], found["latencyreg_clk"], found["macro_latencyclk"]
        rows.append([corner, f"{float(core[3]):.3f} / {float(core[5]):.3f} / {float(core[4]):.3f}",
                     f"{float(port[3]):.3f} / {float(port[5]):.3f} / {float(port[4]):.3f}",
                     f"{float(macros[5]):.3f}", f"{float(core[5]) - float(macros[5]):.3f}"])
    text = table(["Corner", "``clk`` registers, least / mean / most (ns)", "``reg_clk`` registers (ns)",
                  "``clk`` memory pins, mean (ns)", "Memory clock lead (ns)"], rows, [10, 26, 24, 20, 20])
    return f"From {run}.\n\n{text}"


def section_budgets(views, run):
    slow = {row[1]: row for row in records(views / "compare_budgets_slow.tsv")}
    fast = {row[1]: row for row in records(views / "compare_budgets_fast.tsv")}
    rows = []
    for group, (edge, ports, clock, budget) in budgets.items():
        share = periods[clock] - budget
        setup = float(slow[group][2])
        rows.append([edge, ports, clock, f"{budget:g}", f"{share:.3f}", f"{setup:.3f}",
                     f"{share - setup:.3f} ({100 * (share - setup) / share:.0f}%)", f"{float(fast[group][3]):.3f}"])
    overall = (f"Over every path the worst setup slack is {float(slow['all'][2]):.3f} ns at slow and the worst hold"
               f" slack {float(fast['all'][3]):.3f} ns at fast.")
    text = table(["Edge", "Ports", "Clock", "Budget (ns)", "Block's share (ns)", "Setup slack, slow (ns)",
                  "Used of the share (ns)", "Hold slack, fast (ns)"], rows, [8, 26, 8, 9, 10, 11, 14, 11])
    return f"From {run}.\n\n{text}\n\n{overall}"


def lef_pins(text):
    pins = []
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        for layer, rect in re.findall(r"LAYER (\w+) ;\s*RECT\s+([^;]+);", body):
            x1, y1, x2, y2 = (float(value) for value in rect.split())
            edge = ("south" if y1 == 0 else "north" if y2 == height else "west" if x1 == 0 else "east")
            position = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
            pins.append((name, edge, layer, position, (x1, y1, x2, y2)))
    return pins


def section_pins(views, run):
    pins = [pin for pin in lef_pins(read(views / "pingtung_af.lef")) if pin[0] not in ("VDD", "VSS")]
    groups = {}
    for name, edge, layer, position, rect in pins:
        bus = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((edge, bus, layer), []).append((position, name))
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for (edge, bus, layer), members in sorted(groups.items(), key=lambda item: (order[item[0][0]],
                                                                                min(item[1])[0])):
        positions = [position for position, name in members]
        span = f"{min(positions):.2f}" if len(positions) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        width = f"[{len(members) - 1}:0]" if len(members) > 1 else ""
        rows.append([edge, f"``{bus}{width}``", layer, span, "x" if edge in ("north", "south") else "y"])
    text = table(["Edge", "Pins", "Layer", "Centre positions (um)", "Axis"], rows, [10, 30, 14, 30, 8])
    return f"Generated from the abstract of {run}.\n\n{text}"


def section_supply(views, run):
    pins = [pin for pin in lef_pins(read(views / "pingtung_af.lef")) if pin[0] in ("VDD", "VSS")]
    rows = [[name, edge, layer, f"{rect[0]:.2f} to {rect[2]:.2f}", f"{rect[1]:.2f} to {rect[3]:.2f}"]
            for name, edge, layer, position, rect in sorted(pins, key=lambda pin: (pin[0], pin[1], pin[3]))]
    text = table(["Net", "Edge", "Layer", "x (um)", "y (um)"], rows, [10, 10, 14, 30, 30])
    return f"Generated from the abstract of {run}.\n\n{text}"


def section_checksums(views, run):
    rows = []
    for name in large_views:
        digest = hashlib.sha256()
        with open(views / name, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append([f"``build/views/{name}``", f"``{digest.hexdigest()}``"])
    return f"From {run}.\n\n" + table(["View", "SHA-256"], rows, [34, 66])


def section_chains(views, run):
    rows = []
    for line in read(views / "sims/scan_slow/chains.txt").splitlines():
        match = re.match(r"chain (\d+) (\w+) length (\d+) lockup (\d+) inverted (\d+)", line)
        if match:
            chain, clock, length, lockup, inverted = match.groups()
            rows.append([f"``scan_in[{chain}]`` to ``scan_out[{chain}]``", clock, f"{int(length):,}",
                         "inverted" if inverted == "1" else "as shifted in"])
    text = table(["Chain", "Clock", "Flops", "``scan_out`` carries"], rows, [40, 14, 14, 32])
    return f"Traced in the netlist of {run}.\n\n{text}"


def section_simulations(views, run):
    rows = []
    for name, label in (("bist_slow", "memory BIST, slow"), ("bist_fast", "memory BIST, fast"),
                        ("scan_slow", "scan shift, slow"), ("scan_fast", "scan shift, fast")):
        result = read(views / f"sims/{name}.log").strip().splitlines()[-1]
        rows.append([label, result.replace("*", "\\*")])
    return f"From {run}.\n\n" + table(["Simulation", "Result"], rows, [18, 82])


sections = {"checksums": section_checksums, "pins": section_pins, "supply": section_supply,
            "clocks": section_clocks, "budgets": section_budgets, "liberty": section_liberty,
            "chains": section_chains, "simulations": section_simulations}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--views", type=Path, default=root / "build/views")
    parser.add_argument("--check", action="store_true", help="fail where the Liberty views differ from flat timing")
    parser.add_argument("sections", nargs="+", choices=sorted(sections))
    arguments = parser.parse_args()
    try:
        text = read(document)
        misses = []
        for name in arguments.sections:
            body = sections[name](arguments.views, arguments.run)
            if isinstance(body, tuple):
                body, misses = body
            pattern = re.compile(rf"(\.\. generated {name}\n\n).*?(\n\n\.\. end generated {name}\n)", re.S)
            if not pattern.search(text):
                raise Failure(f"no generated section {name} in {document}")
            text = pattern.sub(lambda match: match.group(1) + body + match.group(2), text)
    except Failure as failure:
        print(f"FAIL  integration notes: {failure}")
        return 1
    if arguments.check and misses:
        print(f"FAIL  Liberty views: {len(misses)} figures differ from flat timing by more than {limit_pct:g}%,"
              f" first {misses[0]}")
        return 1
    document.write_text(text)
    print(f"PASS  integration notes: {', '.join(arguments.sections)} written from {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
