import re
from pathlib import Path

# Icarus finds neither escaped names nor bus bits in an SDF file, stops reading the file at the first
# construct that it does not parse, and takes several milliseconds to find each instance of a flat netlist.
# The simulation copy therefore gets plain instance names, every wire delay as a delayed assign in the
# netlist, and an SDF file that holds only the cells' unconditional paths.

header_pattern = re.compile(r"^([ \t]*)(\w+)([ \t]+)(\\\S+[ \t]|\w+)([ \t]*\()", re.M)
connection_pattern = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^(){},\s]+)?\s*\)", re.S)
cell_pattern = re.compile(r"\n \(CELL\n  \(CELLTYPE \"(\w+)\"\)\n  \(INSTANCE ?(.*?)\)\n(.*?)\n \)(?=\n)", re.S)
path_pattern = re.compile(r"^\s*\(IOPATH (\S+) (\S+) (\(\S*?\))(?: (\(\S*?\)))?\)$", re.M)
wire_pattern = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((\S*?)\)(?: \((\S*?)\))?\)$", re.M)
limit_pattern = re.compile(r"^\s*\((SETUP|HOLD) (?:\((posedge|negedge) (\w+)\)|(\w+)) \((posedge|negedge) (\w+)\)"
                           r" \((-?\d+\.?\d*(?::-?\d+\.?\d*){0,2})\)\)$")
kit_cell = re.compile(r"sg13g2_\w+$")

probe_limit = 4
probe_tolerance_ns = 0.0015


class AnnotationError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def typical(triple):
    values = triple.split(":")
    return float(values[1] if len(values) == 3 else values[0])


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() + (" " if item.strip().startswith("\\") else "")
                for item in expression[1:-1].split(",")]
    return [expression]


class Simulation:
    def __init__(self, netlist_text, sdf_path, skipped_cells=()):
        self.text = netlist_text
        self.name = Path(sdf_path).name
        self.sdf = Path(sdf_path).read_text()
        self.skipped_cells = set(skipped_cells)
        self.names = {}
        self.cells = {}
        self.paths = {}
        self.wires = []
        self.shifts = {}
        self.notes = []

    def rename_instances(self):
        nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", self.text, re.M))
        taken = {match.group(4).strip() for match in header_pattern.finditer(self.text)} | nets

        def plain(match):
            name = match.group(4).strip()
            self.cells[name] = match.group(2)
            if not name.startswith("\\") and name not in nets:
                self.names[name] = name
                return match.group(0)
            original = name.lstrip("\\")
            renamed = re.sub(r"\W", "_", original)
            while renamed in taken:
                renamed += "_"
            taken.add(renamed)
            self.names[original] = renamed
            self.cells[original] = self.cells.pop(name)
            return match.group(1) + match.group(2) + match.group(3) + renamed + match.group(5)

        self.text = header_pattern.sub(plain, self.text)

    def read_limits(self, instance, cell, body):
        if "(TIMINGCHECK" not in body:
            return
        checks = body.split("(TIMINGCHECK", 1)[1]
        lines = [line for line in checks.splitlines() if "(SETUP" in line or "(HOLD" in line]

        # The memories' checks are conditional and many of their setup limits are negative, which would need a
        # delayed clock, so their data pins keep the annotated delay alone.
        if not kit_cell.match(cell):
            values = [re.search(r"\(([-\d.:]+)\)\)$", line) for line in lines if "(HOLD" in line]
            self.memory_holds += sum(1 for value in values if value and typical(value.group(1)) < 0)
            return

        limits = {}
        references = set()
        for line in lines:
            match = limit_pattern.match(line)
            if not match:
                raise AnnotationError(f"unparsed timing check of {instance}: {line.strip()}")
            check, edge, pin, both, reference_edge, reference, value = match.groups()
            if (pin or both) == reference:
                raise AnnotationError(f"timing check of {instance} has {reference} as data and reference")
            references.add(reference)
            for data_edge in [edge] if edge else ["posedge", "negedge"]:
                limits.setdefault((pin or both, data_edge, reference_edge, reference), {})[check] = typical(value)

        # A simulator with negative timing checks delays the data by the negative hold, so the sample at the clock
        # edge takes the value that the cell captures. Positive hold limits stay out because the simulation
        # checks no timing.
        shifts = {}
        for (pin, edge, reference_edge, reference), window in limits.items():
            if "HOLD" not in window:
                continue
            hold = window["HOLD"]
            if "SETUP" not in window:
                if hold < 0:
                    raise AnnotationError(f"{instance} has a hold limit on {edge} {pin} and no setup limit")
                continue
            if window["SETUP"] < -hold:
                raise AnnotationError(f"{instance} {edge} {pin} to {reference_edge} {reference}: setup"
                                      f" {window['SETUP']:.4f} ns and hold {hold:.4f} ns leave a negative window")
            if hold < 0:
                if pin in references:
                    raise AnnotationError(f"{instance} pin {pin} is a timing reference and cannot be delayed")
                shift = shifts.setdefault(pin, [0.0, 0.0])
                side = 0 if edge == "posedge" else 1
                shift[side] = max(shift[side], -hold)
        if shifts:
            self.shifts[self.names[instance]] = {(pin, None): tuple(shift) for pin, shift in shifts.items()}

    def read_cells(self):
        self.memory_holds = 0
        kept = []
        annotated = 0
        skipped = 0
        for match in cell_pattern.finditer(self.sdf):
            cell, instance, body = match.group(1), unescape(match.group(2).strip()), match.group(3)
            if not instance:
                self.wires = [(source, target, rise, fall or rise)
                              for source, target, rise, fall in wire_pattern.findall(body)]
                if len(self.wires) != body.count("(INTERCONNECT "):
                    raise AnnotationError("unparsed wire delays in the SDF file")
                continue
            if instance not in self.names or self.cells[instance] != cell:
                raise AnnotationError(f"SDF cell {instance} ({cell}) is not in the netlist")
            if cell in self.skipped_cells:
                skipped += 1
                continue
            self.read_limits(instance, cell, body)
            delays = {}
            body = re.sub(r"\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)", "", body.split("(TIMINGCHECK")[0])
            found = path_pattern.findall(body)
            if len(found) != body.count("(IOPATH "):
                raise AnnotationError(f"unparsed paths of {instance} in the SDF file")
            for source, target, rise, fall in found:
                delays.setdefault((source, re.sub(r"\[\d+\]$", "", target)), []).append((rise, fall or rise))

            # bus bits share one path in the models, so the bus takes the mean of its bits
            unconditional = {}
            for key, values in delays.items():
                if len(values) == 1:
                    unconditional[key] = values[0]
                    continue
                rises = [typical(rise[1:-1]) for rise, fall in values]
                falls = [typical(fall[1:-1]) for rise, fall in values]
                unconditional[key] = (f"({sum(rises) / len(rises):.4f})", f"({sum(falls) / len(falls):.4f})")

            # The memories' Liberty has no arc from the BIST clock, which shares the functional clock's net in
            # this block, so the BIST clock takes the functional clock's path.
            for (source, target), value in list(unconditional.items()):
                if source in ("A_CLK", "B_CLK"):
                    unconditional.setdefault((source[0] + "_BIST_CLK", target), value)

            self.paths[self.names[instance]] = unconditional
            lines = [f"    (IOPATH {source} {target} {rise} {fall})"
                     for (source, target), (rise, fall) in unconditional.items()]
            kept.append(f" (CELL\n  (CELLTYPE \"{cell}\")\n  (INSTANCE {self.names[instance]})\n"
                        f"  (DELAY\n   (ABSOLUTE\n" + "\n".join(lines) + "\n   )\n  )\n )")
            annotated += 1
        if not annotated:
            raise AnnotationError("no cell of the SDF file matches the netlist")
        if skipped:
            self.notes.append(f"{skipped} cells with port models alone not annotated")
        if self.memory_holds:
            self.notes.append(f"{self.memory_holds} negative hold limits of the memories not modelled")
        timescale = re.search(r"\(TIMESCALE [^)]*\)", self.sdf).group(0)
        self.sdf = "\n".join(["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "pingtung_af")', " (DIVIDER /)",
                              f" {timescale}"] + kept + [")", ""])
        return annotated

    def add_wire_delays(self):
        loads = {}
        ports = 0
        diodes = 0
        for source, target, rise, fall in self.wires:
            if "/" not in target:
                ports += 1
                continue
            instance, pin = unescape(target).rsplit("/", 1)
            # antenna diodes, the router's repair's and those at the memories' edges, are physical cells, which
            # the netlist leaves out
            if instance not in self.names and re.fullmatch(r"(ANTENNA|macro_diode)_\d+", instance):
                diodes += 1
                continue
            if instance not in self.names:
                raise AnnotationError(f"SDF wire to {target} ends on no instance of the netlist")
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            loads.setdefault(self.names[instance], []).append(
                (bit.group(1) if bit else pin, int(bit.group(2)) if bit else None, typical(rise), typical(fall)))

        declarations = []
        assigns = []
        shifts = dict(self.shifts)
        counts = {"wires": 0, "shifted": 0, "tied": 0}

        def delay(match):
            name = match.group(4).strip()
            if name not in loads and name not in shifts:
                return match.group(0)
            end = self.text.index(");", match.end())
            body = self.text[match.end():end]
            pending = {(pin, bit): (rise, fall) for pin, bit, rise, fall in loads.pop(name, [])}
            holds = dict(shifts.pop(name, {}))

            def connect(connection):
                pin, expression = connection.group(1), connection.group(2) or ""
                bits = split_bits(expression) if expression else []
                if (pin, None) in holds and (len(bits) != 1 or re.match(r"\d+'", bits[0])):
                    holds.pop((pin, None))
                    counts["tied"] += 1
                changed = False
                for index, net in enumerate(bits):
                    key = (pin, len(bits) - 1 - index) if expression.strip().startswith("{") else (pin, None)
                    if key not in pending and key not in holds or re.match(r"\d+'", net):
                        continue
                    rise, fall = 0.0, 0.0
                    if key in pending:
                        rise, fall = pending.pop(key)
                        counts["wires"] += 1
                    if key in holds:
                        extra_rise, extra_fall = holds.pop(key)
                        rise, fall = rise + extra_rise, fall + extra_fall
                        counts["shifted"] += 1
                    wire = f"sdf_wire_{len(assigns)}"
                    declarations.append(f" wire {wire};")
                    source = net.strip() + (" " if net.startswith("\\") else "")
                    assigns.append(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {source};")
                    bits[index] = wire
                    changed = True
                if not changed:
                    return connection.group(0)
                joined = "{" + ", ".join(bit.strip() + (" " if bit.startswith("\\") else "") for bit in bits) + "}"
                return f".{pin}({joined if len(bits) > 1 else bits[0]})"

            body = connection_pattern.sub(connect, body)
            if pending:
                raise AnnotationError(f"SDF wires to {name} pins {sorted(pending)[:3]} match no connection")
            if holds:
                raise AnnotationError(f"hold limits of {name} pins {sorted(holds)[:3]} match no connection")
            self.edits.append((match.end(), end, body))
            return match.group(0)

        self.edits = []
        header_pattern.sub(delay, self.text)
        if loads:
            raise AnnotationError(f"SDF wires end on {len(loads)} instances missing from the netlist")
        if shifts:
            raise AnnotationError(f"hold limits of {len(shifts)} instances match no instance of the netlist")
        for start, end, body in reversed(self.edits):
            self.text = self.text[:start] + body + self.text[end:]
        header_end = self.text.index(");", self.text.index("module pingtung_af")) + 2
        module_end = self.text.rindex("endmodule")
        self.text = (self.text[:header_end] + "\n" + "\n".join(declarations) + self.text[header_end:module_end]
                     + "\n".join(assigns) + "\n" + self.text[module_end:])
        self.text = "`timescale 1ns/1ps\n" + self.text
        if ports:
            self.notes.append(f"{ports} wire delays to output ports left out")
        if diodes:
            self.notes.append(f"{diodes} wire delays to antenna diodes left out")
        if counts["tied"]:
            self.notes.append(f"{counts['tied']} tied or open data pins with a negative hold limit left as they are")
        self.shifted = counts["shifted"]
        return counts["wires"]

    def prepare(self, probes):
        self.rename_instances()
        cells = self.read_cells()
        wires = self.add_wire_delays()
        self.probe_text = self.probes(probes)
        notes = "".join(f", {item}" for item in self.notes)
        return (f"{cells} cells and {wires} wire delays from {self.name}, {self.shifted} data pins delayed by"
                f" their negative hold limits{notes}")

    def probes(self, wanted):
        lines = []
        self.expected = {}
        for index, (instance, source, target) in enumerate(wanted):
            name = self.names[instance]
            if (source, target) not in self.paths.get(name, {}):
                raise AnnotationError(f"no SDF path {source} to {target} on {instance}")
            rise, fall = self.paths[name][(source, target)]
            self.expected[(name, source, target)] = (typical(rise[1:-1]) if rise != "()" else None,
                                                     typical(fall[1:-1]) if fall != "()" else None)
            lines += [f"  realtime probe_edge_{index} = -1.0;",
                      f"  integer probe_count_{index} = 0;",
                      f"  always @(posedge dut.{name}.{source}) probe_edge_{index} = $realtime;",
                      f"  always @(dut.{name}.{target})",
                      f"    if (probe_edge_{index} >= 0.0 && probe_count_{index} < {probe_limit}) begin",
                      f"      probe_count_{index} = probe_count_{index} + 1;",
                      f"      $display(\"probe {name} {source} {target} %0.4f\", $realtime - probe_edge_{index});",
                      "    end"]
        return "\n".join(lines) + "\n"

    def check_log(self, log):
        errors = sdf_errors(log)
        if errors:
            raise AnnotationError(f"{len(errors)} SDF messages from the simulator, first: {errors[0]}")
        return self.check_probes(log)

    def check_probes(self, log):
        seen = {key: 0 for key in self.expected}
        for name, source, target, delay in re.findall(r"^probe (\S+) (\S+) (\S+) (\S+)$", log, re.M):
            key = (name, source, target)
            expected = [value for value in self.expected[key] if value is not None]
            if all(abs(float(delay) - value) > probe_tolerance_ns for value in expected):
                raise AnnotationError(f"{name} {source} to {target} switched {float(delay):.4f} ns after the edge,"
                                      f" the SDF gives {' or '.join(f'{value:.4f}' for value in expected)} ns")
            seen[key] += 1
        missing = [f"{name} {source} to {target}" for (name, source, target), count in seen.items() if not count]
        if missing:
            raise AnnotationError(f"no annotated delay observed on {', '.join(missing)}")
        self.observed = sum(seen.values())
        return self.observed


def picosecond_models(models, out):
    # The cell models count in steps of 10 ps, which would round every annotated delay, so the copies count in ps.
    copies = []
    for model in models:
        copies.append(Path(out) / Path(model).name)
        copies[-1].write_text(Path(model).read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    return copies


def sdf_errors(log):
    return re.findall(r"^SDF (?:ERROR|WARNING).*$", log, re.M)
