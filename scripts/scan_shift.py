#!/usr/bin/env python3
# usage: python3 scripts/scan_shift.py --netlist FILE.v [--out DIR] [--sdf FILE.sdf] [--damage [enable|link|annotation]]
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from sdf_annotation import AnnotationError, Simulation, picosecond_models

repository = Path(__file__).resolve().parent.parent
testbench = repository / "tb" / "gate" / "scan_shift_tb.sv"
top = "pingtung_af"
chain_count = 8
flush_cycles = 64
seed = 20241
simulation_timeout = 1200
sdf_simulation_timeout = 3600

buffer_cell = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
inverter_cell = re.compile(r"sg13g2_inv_\d+$")
latch_cell = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
clock_gate_cell = re.compile(r"sg13g2_s?lgcp_\d+$")

token_pattern = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<name>\\\S+|[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[\[\]():;,.{}#=])"
    r"|(?P<other>.)",
    re.S,
)
simple_name = re.compile(r"[A-Za-z_][\w$]*$")
keywords = {"reg", "always", "initial", "parameter", "localparam", "defparam", "generate", "specify", "function",
            "task", "supply0", "supply1", "tri", "wand", "wor", "integer", "real", "module", "primitive"}


class Failure(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "spans", "name_span")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.spans = {}
        self.name_span = None


class Model:
    def __init__(self, name, ports, declarations, outputs):
        self.name = name
        self.ports = ports
        self.declarations = declarations
        self.outputs = outputs


def read_models(path, names=None):
    if not path.is_file():
        raise Failure(f"no cell model {path}")
    models = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        name = match.group(1)
        if names is not None and name not in names:
            continue
        ports = [port.strip() for port in match.group(2).split(",")]
        # the SRAM models declare their ports ahead of the first ifdef, and a stub needs only those
        body = match.group(3).split("`ifdef")[0]
        declarations = []
        outputs = set()
        for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", body, re.M):
            direction, width, names_text = declaration.groups()
            declarations.append(f"{direction} {width or ''} {names_text.strip()};")
            if direction == "output":
                outputs.update(word.strip() for word in names_text.split(","))
        models[name] = Model(name, ports, declarations, outputs)
    return models


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.vectors = {}
        self.nets = set()
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self.tokenize()
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def tokenize(self):
        self.tokens = []
        for match in token_pattern.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise Failure(f"{self.path}:{self.line(match.start())}: unparsed character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, offset = self.tokens[self.position]
        if expected is not None and value != expected:
            raise Failure(f"{self.path}:{self.line(offset)}: expected '{expected}' but found '{value}'")
        self.position += 1
        return value

    def name(self):
        kind, value, offset = self.tokens[self.position]
        if kind != "name":
            raise Failure(f"{self.path}:{self.line(offset)}: expected a name but found '{value}'")
        self.position += 1
        if value.startswith("\\") and simple_name.match(value[1:]):
            return value[1:]
        return value

    def integer(self):
        kind, value, offset = self.tokens[self.position]
        if kind != "number" or not value.isdigit():
            raise Failure(f"{self.path}:{self.line(offset)}: expected an index but found '{value}'")
        self.position += 1
        return int(value)

    def range(self):
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        return high, low

    def constant(self, value):
        match = re.match(r"(\d+)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", value)
        if not match:
            return [f"1'b{bit}" for bit in format(int(value), "032b")]
        width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
        if base == "b":
            bits = digits.lower().replace("?", "z")
        elif base == "h" and not re.search(r"[xXzZ?]", digits):
            bits = format(int(digits, 16), "b")
        elif base == "o" and not re.search(r"[xXzZ?]", digits):
            bits = format(int(digits, 8), "b")
        elif base == "d" and digits.isdigit():
            bits = format(int(digits), "b")
        else:
            raise Failure(f"{self.path}: unsupported constant {value}")
        bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
        return [f"1'b{bit}" for bit in bits]

    def expression(self):
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.position += 1
            return self.constant(value)
        net = self.name()
        if self.peek()[1] == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        if net in self.vectors:
            high, low = self.vectors[net]
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        return [net]

    def declaration(self, keyword):
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            net = self.name()
            self.nets.add(net)
            if width:
                self.vectors[net] = width
                high, low = width
                step = -1 if high >= low else 1
                bits = [f"{net}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [net]
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)
            elif keyword == "inout":
                raise Failure(f"{self.path}: bidirectional port {net} is not expected")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        kind, raw, offset = self.peek()
        name = self.name()
        if name in self.instances:
            raise Failure(f"{self.path}: instance {name} appears twice")
        instance = Instance(name, cell)
        instance.name_span = (offset, offset + len(raw))
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Failure(f"{self.path}:{self.line(self.peek()[2])}: {name} has a connection by position")
            self.take(".")
            pin = self.name()
            start = self.peek()[2]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            instance.spans[pin] = (start, self.peek()[2] + 1)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = instance

    def parse(self):
        self.take("module")
        self.module = self.name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        self.header_end = self.tokens[self.position - 1][2] + 1
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.end = offset
                self.take()
                break
            if kind == "end":
                raise Failure(f"{self.path}: no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise Failure(f"{self.path}:{self.line(offset)}: assign of {len(source)} bits to {len(target)}")
                self.assigns += list(zip(target, source))
            elif kind == "name" and not value.startswith("\\") and value not in keywords:
                self.take()
                self.instance(value)
            else:
                raise Failure(f"{self.path}:{self.line(offset)}: unparsed statement starting '{value}'")
        if self.peek()[0] != "end":
            raise Failure(f"{self.path}:{self.line(self.peek()[2])}: more than one module, expected a flat netlist")


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        for instance in netlist.instances.values():
            model = models.get(instance.cell)
            if model is None:
                raise Failure(f"no model for cell {instance.cell} (instance {instance.name})")
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in model.outputs:
                        self.drive(bit, (instance, pin))
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))
        for target, source in netlist.assigns:
            assign = Instance(f"assign {target}", "assign")
            assign.pins = {"A": [source], "X": [target]}
            self.loads.setdefault(source, []).append((assign, "A"))
            self.drive(target, (assign, "X"))
        self.clock_sources = {}

    def drive(self, bit, driver):
        if bit in self.drivers:
            raise Failure(f"net {bit} has two drivers")
        self.drivers[bit] = driver

    def is_scan_flop(self, instance):
        return "SCD" in instance.pins and "SCE" in instance.pins and instance.cell.startswith("sg13g2_sdf")

    def reach(self, nets):
        ends = []
        seen = set()
        stack = list(nets)
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                ends.append(("port", net, inverted))
            for instance, pin in self.loads.get(net, ()):
                cell = instance.cell
                if pin == "A" and (cell == "assign" or buffer_cell.match(cell)):
                    stack += [(bit, inverted) for bit in instance.pins.get("X", [])]
                elif pin == "A" and inverter_cell.match(cell):
                    stack += [(bit, not inverted) for bit in instance.pins.get("Y", [])]
                elif pin == "SCD" and self.is_scan_flop(instance):
                    ends.append(("flop", instance, inverted))
                elif pin == "D" and latch_cell.match(cell):
                    ends.append(("latch", instance, inverted))
        return ends

    def clock_source(self, net):
        path = []
        source = None
        while net not in self.clock_sources and len(path) < 200:
            path.append(net)
            if net in self.netlist.inputs:
                source = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance.cell == "assign" or buffer_cell.match(instance.cell) or inverter_cell.match(instance.cell):
                net = instance.pins["A"][0]
            elif clock_gate_cell.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                break
        else:
            source = self.clock_sources.get(net)
        for step in path:
            self.clock_sources[step] = source
        return source

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        stages = []
        latches = []
        visited = set()
        inverted = False
        where = start
        nets = [(start, False)]
        while True:
            ends = self.reach(nets)
            if not ends:
                raise Failure(f"chain {chain} stops after {where}, which reaches no scan input and no scan_out")
            if len(ends) > 1:
                names = ", ".join(end[1] if end[0] == "port" else end[1].name for end in ends[:4])
                raise Failure(f"chain {chain} forks after {where} into {names}")
            kind, target, step_inverted = ends[0]
            inverted ^= step_inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends on {target}")
                return stages, latches, inverted
            if target.name in visited:
                raise Failure(f"chain {chain} loops back to {target.name}")
            visited.add(target.name)
            if kind == "flop":
                stages.append(target)
                nets = [(bit, False) for bit in target.pins.get("Q", [])]
                nets += [(bit, True) for bit in target.pins.get("Q_N", [])]
            else:
                latches.append(target)
                nets = [(bit, False) for bit in target.pins.get("Q", [])]
            where = f"{kind} {target.name}"


def delayed_cells(source, target, used_cells):
    text = source.read_text()
    patched = set()
    sequential = set()

    def delay(match):
        body = match.group(0)
        if "ihp_dff" in body or "ihp_latch" in body:
            if "GCLK" not in match.group(2):
                sequential.add(match.group(1))
            # every flop and latch output gets 100 ps, or a bit can run through the zero-delay clock tree into
            # the next stage within the same time step
            body, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(0.1) (\1,", body)
            if count:
                patched.add(match.group(1))
        return body

    text = re.sub(r"^\s*module\s+(\w+)\s*\((.*?)\);.*?^\s*endmodule", delay, text, flags=re.S | re.M)
    missing = sorted((sequential - patched) & used_cells)
    if missing:
        raise Failure(f"no output delay could be added to {', '.join(missing)}")
    target.write_text(text)


def macro_stubs(models, target):
    lines = []
    for model in models.values():
        lines.append(f"module {model.name} ({', '.join(model.ports)});")
        lines += [f"  {declaration}" for declaration in model.declarations]
        lines.append("endmodule")
        lines.append("")
    target.write_text("\n".join(lines))


def damage(netlist, chains, mode, target):
    stages = chains[0][0]
    victim = stages[len(stages) // 2]
    pin = "SCD" if mode == "link" else "SCE"
    start, end = victim.spans[pin]
    text = netlist.text
    declaration = "\n wire scan_damage_low;\n"
    tie = " sg13g2_tielo scan_damage_tie (.L_LO(scan_damage_low));\n"
    text = (text[:netlist.header_end] + declaration + text[netlist.header_end:start] + "(scan_damage_low)"
            + text[end:netlist.end] + tie + text[netlist.end:])
    target.write_text(text)
    return f"{pin} of {victim.name} in chain 0 tied low"


def simulation_copy(netlist, target):
    clashes = sorted((instance for instance in netlist.instances.values() if instance.name in netlist.nets),
                     key=lambda instance: instance.name_span)
    if not clashes:
        return netlist.path, clashes
    # Icarus rejects an instance that shares its name with a net, as the language requires, so the copy renames
    # those instances and leaves every connection as it is.
    taken = set(netlist.instances) | netlist.nets
    pieces = []
    last = 0
    for instance in clashes:
        start, end = instance.name_span
        suffix = "_cell"
        while instance.name + suffix in taken:
            suffix += "_"
        taken.add(instance.name + suffix)
        pieces += [netlist.text[last:end], suffix]
        last = end
    pieces.append(netlist.text[last:])
    target.write_text("".join(pieces))
    return target, clashes


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def compare(chain, length, inverted, inputs, outputs, cycles):
    flip = {"0": "1", "1": "0"}

    def matches(delay, flipped):
        for cycle in range(delay - 1, cycles):
            bit = inputs[cycle - delay + 1]
            if outputs[cycle] != (flip[bit] if flipped else bit):
                return False
        return True

    unknown = [cycle for cycle in range(length - 1, cycles) if outputs[cycle] not in "01"]
    if unknown:
        return f"scan_out[{chain}] is {outputs[unknown[0]]} at cycle {unknown[0]}, after the chain of {length} is full"
    observed = None
    for delay in range(1, cycles - 32):
        for flipped in (inverted, not inverted):
            if matches(delay, flipped):
                observed = (delay, flipped)
                break
        if observed:
            break
    if observed == (length, inverted):
        return None
    if observed is None:
        return f"chain {chain} of {length} flops matches no shift length"
    polarity = ", inverted" if observed[1] != inverted else ""
    return f"chain {chain} of {length} flops shifts like a chain of {observed[0]}{polarity}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", type=Path, default=repository / "build" / "gate" / "scan")
    parser.add_argument("--damage", nargs="?", const="enable", choices=["enable", "link", "annotation"],
                        help="tie a chain flop's scan enable or scan input low, or leave the SDF file unread")
    parser.add_argument("--sdf", type=Path, help="annotate the delays of this SDF file, written for the same netlist")
    arguments = parser.parse_args()
    began = time.time()
    damage_note = None

    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise Failure("PDK_ROOT is not set")
        cell_library = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
        sram_library = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        if not arguments.netlist.is_file():
            raise Failure(f"no netlist {arguments.netlist}")
        if not testbench.is_file():
            raise Failure(f"no testbench {testbench}")
        out = arguments.out
        out.mkdir(parents=True, exist_ok=True)

        # netlist and models
        netlist = Netlist(arguments.netlist)
        models = read_models(cell_library / "sg13g2_stdcell.v")
        macros = {}
        for cell in sorted({instance.cell for instance in netlist.instances.values()} - set(models)):
            if not cell.startswith("RM_IHPSG13_"):
                continue
            macros.update(read_models(sram_library / f"{cell}.v", {cell}))
            if cell not in macros:
                raise Failure(f"no module {cell} in {sram_library / (cell + '.v')}")
        models.update(macros)
        design = Design(netlist, models)

        # damaged copy
        if arguments.damage == "annotation":
            if not arguments.sdf:
                raise Failure("an unread SDF file needs --sdf")
            damage_note = "SDF file left unread"
        elif arguments.damage:
            if netlist.module != top:
                raise Failure(f"netlist module is {netlist.module}, expected {top}")
            chains = [design.trace(chain) for chain in range(chain_count)]
            damaged = out / f"{arguments.netlist.stem}_damaged.v"
            damage_note = damage(netlist, chains, arguments.damage, damaged)
            print(f"damage: {damage_note} in {damaged}")
            netlist = Netlist(damaged)
            design = Design(netlist, models)

        # chains from the netlist
        if netlist.module != top:
            raise Failure(f"netlist module is {netlist.module}, expected {top}")
        for port, pool in (("scan_in", netlist.inputs), ("scan_out", netlist.outputs)):
            width = len([bit for bit in pool if bit.startswith(port + "[")])
            if width != chain_count:
                raise Failure(f"{port} has {width} bits, expected {chain_count}")
        chains = [design.trace(chain) for chain in range(chain_count)]
        domains = []
        for chain, (stages, latches, inverted) in enumerate(chains):
            sources = {design.clock_source(stage.pins["CLK"][0]) for stage in stages}
            if None in sources:
                orphan = next(stage for stage in stages if design.clock_source(stage.pins["CLK"][0]) is None)
                raise Failure(f"chain {chain}: the clock of {orphan.name} does not trace back to a clock port")
            if len(sources) != 1:
                raise Failure(f"chain {chain} mixes clocks {', '.join(sorted(sources))}")
            domains.append(sources.pop())
        chained = {stage.name for stages, latches, inverted in chains for stage in stages}
        unchained = sorted(instance.name for instance in netlist.instances.values()
                           if design.is_scan_flop(instance) and not instance.name.startswith("spare_")
                           and instance.name not in chained)
        if unchained:
            raise Failure(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")
        lengths = [len(stages) for stages, latches, inverted in chains]
        with open(out / "chains.txt", "w") as listing:
            for chain, (stages, latches, inverted) in enumerate(chains):
                listing.write(f"chain {chain} {domains[chain]} length {len(stages)} lockup {len(latches)}"
                              f" inverted {int(inverted)}\n")
                listing.writelines(f"  {stage.name}\n" for stage in stages)

        # simulation inputs
        cycles = max(lengths) + flush_cycles
        generator = random.Random(seed)
        pattern = ["".join(generator.choice("01") for chain in range(chain_count)) for cycle in range(cycles)]
        (out / "pattern.mem").write_text("\n".join(pattern) + "\n")
        used_cells = {instance.cell for instance in netlist.instances.values()}
        macro_stubs(macros, out / "macro_stubs.v")
        executable = out / "scan_shift.vvp"
        trace_file = out / "trace.txt"
        trace_file.unlink(missing_ok=True)
        flags = ["-g2012"]
        timeout = simulation_timeout
        annotation = None
        annotated = ""

        # with an SDF file the cells keep their own delays, and the copy gets plain instance names and wire delays
        if arguments.sdf:
            if not arguments.sdf.is_file():
                raise Failure(f"no SDF file {arguments.sdf}")
            annotation = Simulation(netlist.text, arguments.sdf, skipped_cells=macros)
            try:
                summary = annotation.prepare([(chains[0][0][0].name.lstrip("\\"), "CLK", "Q")])
            except AnnotationError as error:
                raise Failure(f"SDF {arguments.sdf}: {error}")
            (out / "sdf_probes.vh").write_text(annotation.probe_text)
            simulated = out / f"{netlist.path.stem}_annotated.v"
            simulated.write_text(annotation.text)
            (out / "annotate.sdf").write_text(annotation.sdf)
            cell_models = picosecond_models([cell_library / "sg13g2_stdcell.v", cell_library / "sg13g2_udp.v"], out)
            flags += ["-gspecify", f"-DSDF_FILE=\"{out / 'annotate.sdf'}\"", "-I", str(out)]
            timeout = sdf_simulation_timeout
        else:
            delayed_cells(cell_library / "sg13g2_stdcell.v", out / "cells_delayed.v", used_cells)
            cell_models = [out / "cells_delayed.v", cell_library / "sg13g2_udp.v"]
            simulated, clashes = simulation_copy(netlist, out / f"{netlist.path.stem}_simulated.v")
            if clashes:
                print(f"note: {len(clashes)} instances share their name with a net (first {clashes[0].name}),"
                      f" renamed in {simulated}")

        # compile and shift
        run(["iverilog", *flags, "-s", "scan_shift_tb", "-o", str(executable), str(testbench), str(simulated),
             *map(str, cell_models), str(out / "macro_stubs.v")], out / "compile.log", 600)
        if "will not be driven" in (out / "compile.log").read_text():
            raise Failure(f"{shutil.which('iverilog')} leaves the delayed clock and data of the cell models"
                          " undriven, Icarus 13 or later is needed")
        plusargs = ["+skip_annotation"] if arguments.damage == "annotation" else []
        run(["vvp", "-n", str(executable), f"+pattern={out / 'pattern.mem'}", f"+trace={trace_file}",
             f"+cycles={cycles}", *plusargs], out / "simulation.log", timeout)
        if annotation:
            try:
                probed = annotation.check_log((out / "simulation.log").read_text())
            except AnnotationError as error:
                raise Failure(f"annotation: {error}")
            annotated = f", {summary}, {probed} probed transitions as annotated"

        # compare against the traced lengths
        if not trace_file.is_file():
            raise Failure(f"the simulation wrote no trace, see {out / 'simulation.log'}")
        rows = trace_file.read_text().splitlines()
        if len(rows) != cycles:
            raise Failure(f"trace holds {len(rows)} cycles, expected {cycles}")
        inputs = [[] for chain in range(chain_count)]
        outputs = [[] for chain in range(chain_count)]
        for cycle, row in enumerate(rows):
            match = re.fullmatch(r"(\d+) ([01xXzZ]{8}) ([01xXzZ]{8})", row)
            if not match or int(match.group(1)) != cycle:
                raise Failure(f"unparsed trace line {cycle + 1}: {row!r}")
            if match.group(2) != pattern[cycle]:
                raise Failure(f"scan_in at cycle {cycle} is {match.group(2)}, expected {pattern[cycle]}")
            for chain in range(chain_count):
                inputs[chain].append(match.group(2)[chain_count - 1 - chain])
                outputs[chain].append(match.group(3)[chain_count - 1 - chain].lower())
        problems = [compare(chain, lengths[chain], chains[chain][2], inputs[chain], outputs[chain], cycles)
                    for chain in range(chain_count)]
        problems = [problem for problem in problems if problem]
        if problems:
            for problem in problems[1:]:
                print(f"  {problem}")
            raise Failure(problems[0] + (f" ({len(problems)} chains fail)" if len(problems) > 1 else ""))

    except Failure as failure:
        print(f"FAIL  scan shift: {failure}" + (f" [{damage_note}]" if damage_note else ""))
        return 1

    latch_count = sum(len(latches) for stages, latches, inverted in chains)
    groups = {}
    for chain, domain in enumerate(domains):
        groups.setdefault(domain, []).append(str(chain))
    clocks = " and ".join(f"{' '.join(members)} on {domain}" for domain, members in groups.items())
    print(f"PASS  scan shift: {chain_count} chains, {sum(lengths)} flops,"
          f" traced and observed lengths {' '.join(map(str, lengths))}, chains {clocks},"
          f" {latch_count} lockup latches, {cycles} shift cycles{annotated},"
          f" {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
