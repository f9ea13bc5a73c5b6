#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from sdf_annotation import AnnotationError, Simulation, picosecond_models

root = Path(__file__).resolve().parent.parent
final_netlist = root / "build/flow/results/ihp-sg13g2/pingtung_af/base/6_final.v"
pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
stdcell_dir = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram_dir = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

macro_counts = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 4,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 4,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 2,
}
sram_models = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
] + [name + ".v" for name in macro_counts]

control_outputs = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack"]

# BIST_RESULT bit of each macro, work banks by port, and the read data of each
fault_sites = {f"S{index}": (f"g_spectrum[{index}].u_bank.u_macro", "A_DOUT") for index in range(4)}
fault_sites.update({f"W{index}": (f"g_work[{index}].u_bank.u_macro", "A_DOUT") for index in range(4)})
fault_sites.update({f"W{index}B": (f"g_work[{index}].u_bank.u_macro", "B_DOUT") for index in range(4)})
fault_sites.update({f"T{index}": (f"g_table[{index}].u_bank.u_macro", "A_DOUT") for index in range(2)})
fault_bit = 13
fault_bits = {f"S{index}": index for index in range(4)}
fault_bits.update({f"W{index}": 4 + index for index in range(4)})
fault_bits.update({f"W{index}B": 4 + index for index in range(4)})
fault_bits.update({"T0": 8, "T1": 9})

# Icarus runs the clock tree in zero time, so a flop whose clock passes more buffers can take data
# that another flop has already changed in the same time step. Every flop and data latch is wrapped
# with a 0.1 ns output delay to avoid this. Clock gates are left alone, because a delay there would
# skew the clocks that they drive.
flop_delay_ns = 0.1
run_limit_s = 900
sdf_run_limit_s = 3600


# instances whose delays the BIST run must show
bist_probes = [("u_bist.addr[0]$_DFFE_PN0P_", "CLK", "Q"), ("g_spectrum[0].u_bank.u_macro", "A_CLK", "A_DOUT")]


class Failure(Exception):
    pass


def require(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} not found: {path}")
    return Path(path)


def kit_cells():
    text = require(stdcell_dir / "sg13g2_stdcell.v", "cell models").read_text()
    outputs = {}
    ports = {}
    sequential = set()
    for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        ports[name] = [port.strip() for port in header.split(",")]
        outputs[name] = [port.strip() for line in re.findall(r"\boutput\s+([^;]+);", body) for port in line.split(",")]
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", body) and "gcp" not in name:
            sequential.add(name)
    return ports, outputs, sequential


def delay_wrappers(cells, ports, outputs):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        inputs = [port for port in ports[cell] if port not in outputs[cell]]
        lines.append(f"module delayed_{cell} ({', '.join(ports[cell])});")
        lines.append(f"  output {', '.join(outputs[cell])};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(port + '_cell' for port in outputs[cell])};")
        pins = [f".{port}({port}_cell)" for port in outputs[cell]] + [f".{port}({port})" for port in inputs]
        lines.append(f"  {cell} flop ({', '.join(pins)});")
        for port in outputs[cell]:
            lines.append(f"  assign #{flop_delay_ns} {port} = {port}_cell;")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


instance_pattern = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")


def remove_reset(text, port, outputs, sequential):
    drivers = {}
    for match in instance_pattern.finditer(text):
        cell = match.group(1)
        for pin, net in pin_pattern.findall(match.group(3)):
            if pin in outputs.get(cell, []):
                drivers[net.strip()] = (match, pin)

    # walk back through buffers and inverters to the flop
    net = port
    for _ in range(12):
        if net not in drivers:
            raise Failure(f"no driver found for {net} on the path of {port}")
        match, pin = drivers[net]
        cell = match.group(1)
        if cell in sequential:
            break
        pins = [item for item in pin_pattern.findall(match.group(3)) if item[0] not in outputs[cell]]
        if len(pins) != 1:
            raise Failure(f"{port} is driven through {cell} {match.group(2).strip()}, not a flop")
        net = pins[0][1].strip()
    else:
        raise Failure(f"no flop found behind {port}")

    body = match.group(3)
    damaged, count = re.subn(r"\.RESET_B\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", ".RESET_B(1'b1)", body)
    if count != 1:
        raise Failure(f"flop {match.group(2).strip()} behind {port} has no RESET_B pin")
    start, end = match.span(3)
    return text[:start] + damaged + text[end:], f"{cell} {match.group(2).strip()}"


def rename_instance(match, nets):
    name = match.group(2).strip()
    if name not in nets:
        return match.group(0)
    start, end = match.span(2)
    offset = match.start(0)
    return match.group(0)[:start - offset] + name + "_cell " + match.group(0)[end - offset:]


def prepare(netlist, out, damage=None, sdf=None, probes=()):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")
    text = require(netlist, "netlist").read_text()
    if not re.search(r"\bmodule\s+pingtung_af\s*\(", text):
        raise Failure(f"{netlist} holds no module pingtung_af")
    for cell, count in macro_counts.items():
        found = len(re.findall(rf"^\s*{cell}\s", text, re.M))
        if found != count:
            raise Failure(f"{netlist} has {found} {cell}, expected {count}")

    ports, outputs, sequential = kit_cells()
    note = ""
    if damage:
        text, flop = remove_reset(text, damage, outputs, sequential)
        note = f", reset removed from {flop} behind {damage}"

    out.mkdir(parents=True, exist_ok=True)
    used = {cell for cell in sequential if re.search(rf"^\s*{cell}\s", text, re.M)}
    if not used:
        raise Failure(f"{netlist} contains no flop of the kit")

    # with an SDF file the cells keep their own delays, and the copy gets plain instance names and wire delays
    if sdf:
        simulation = Simulation(text, require(sdf, "SDF file"))
        try:
            summary = simulation.prepare(probes)
        except AnnotationError as error:
            raise Failure(f"SDF {sdf}: {error}")
        (out / "sdf_probes.vh").write_text(simulation.probe_text)
        (out / "netlist.v").write_text(simulation.text)
        (out / "annotate.sdf").write_text(simulation.sdf)
        (out / "cell_delay.v").write_text("")
        return note, simulation, summary

    # an instance named like a net is illegal and Icarus stops on it, so the copy renames the instance
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    text = instance_pattern.sub(lambda match: rename_instance(match, nets), text)
    for cell in used:
        text = re.sub(rf"^(\s*){cell}(\s)", rf"\1delayed_{cell}\2", text, flags=re.M)
    (out / "netlist.v").write_text(text)
    (out / "cell_delay.v").write_text(delay_wrappers(used, ports, outputs))
    return note, None, ""


def simulate(testbench, top, out, simulation=None):
    models = [require(stdcell_dir / name, "cell models") for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    srams = [require(sram_dir / name, "SRAM model") for name in sram_models]
    testbenches = root / "tb/gate"
    command = ["iverilog", "-g2005", "-I", str(out), "-I", str(testbenches), "-s", top, "-o", str(out / "sim.vvp")]
    limit = run_limit_s

    # The memory models follow the cells' time scale and take their paths from the SDF file, where the
    # functional ones have none.
    if simulation:
        models = picosecond_models(models, out)
        command += ["-gspecify", f"-DSDF_FILE=\"{out / 'annotate.sdf'}\""]
        limit = sdf_run_limit_s
    else:
        command.append("-DFUNCTIONAL")
    sources = [testbenches / testbench, out / "cell_delay.v", out / "netlist.v"] + models + srams
    command += [str(path) for path in sources]

    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"iverilog failed, see {compile_log}")

    sim_log = out / "sim.log"
    with open(sim_log, "w") as log:
        try:
            subprocess.run(["vvp", "-n", str(out / "sim.vvp")], stdout=log, stderr=subprocess.STDOUT, cwd=out,
                           timeout=limit)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation ran past {limit} s, see {sim_log}")
    text = sim_log.read_text()
    if simulation:
        try:
            simulation.check_log(text)
        except AnnotationError as error:
            raise Failure(f"annotation: {error}")
    return text


def verdict(log, name):
    errors = re.findall(r"^ERROR .*$", log, re.M)
    final = re.findall(rf"^{name} (PASS|FAIL)\b.*$", log, re.M)
    if not final:
        raise Failure(f"no {name} verdict in the simulation log")
    if errors or final[-1] != "PASS":
        first = errors[0][len("ERROR "):] if errors else "the testbench reported a failure"
        raise Failure(f"{len(errors)} errors, first: {first}")


def values(log):
    return dict(re.findall(r"^value (\w+) (\S+)$", log, re.M))


def run_reset(args):
    out = Path(args.out).resolve()
    note, _, _ = prepare(Path(args.netlist), out, args.damage)
    log = simulate("reset_tb.v", "reset_tb", out)
    try:
        verdict(log, "RESET")
    except Failure as failure:
        raise Failure(f"{failure}{note}")
    figures = values(log)
    return f"{', '.join(control_outputs)} known over {figures.get('checked_cycles', '?')} clk cycles from reset, " \
           f"documented values and register reads, resets together and alone{note}"


def run_bist(args):
    out = Path(args.out).resolve()
    _, simulation, annotation = prepare(Path(args.netlist), out, sdf=args.sdf, probes=bist_probes)
    site = ""
    if args.inject_fault:
        instance, port = fault_sites[args.inject_fault]
        path = simulation.names[instance] if simulation else f"\\{instance} "
        site = (f"force dut.{path}.{port}[{fault_bit}] = 1'b0;\n"
                f"$display(\"%0.3f ns: read data bit {fault_bit} of {args.inject_fault} held at 0\", $realtime);\n")
    (out / "fault_site.vh").write_text(site)
    log = simulate("bist_tb.v", "bist_tb", out, simulation)
    if simulation:
        annotation = f", {annotation}, {simulation.observed} probed transitions as annotated"
    figures = values(log)
    if "bist_result" not in figures:
        verdict(log, "BIST")
        raise Failure("no BIST_RESULT in the simulation log")
    result = int(figures["bist_result"], 16)
    flagged = [name for name, bit in fault_bits.items() if not name.endswith("B") and result >> bit & 1]
    window = f"{figures.get('done_after_min', '?')} to {figures.get('done_after_max', '?')} clk cycles"

    if args.inject_fault:
        expected = fault_bits[args.inject_fault]
        if result == 1 << expected:
            raise Failure(f"BIST_RESULT 0x{result:03x} flags {', '.join(flagged)}, where the fault was injected "
                          f"({args.inject_fault}), done after {window}{annotation}")
        raise Failure(f"fault injected on {args.inject_fault}, but BIST_RESULT reads 0x{result:03x}")

    verdict(log, "BIST")
    return (f"March C- on {sum(macro_counts.values())} macros, BIST_DONE after {window}, BIST_RESULT 0x{result:03x}"
            f"{annotation}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    reset = commands.add_parser("reset")
    reset.add_argument("--netlist", default=str(final_netlist))
    reset.add_argument("--out", default=str(root / "build/gate/reset"))
    reset.add_argument("--damage", nargs="?", const="reg_ack", choices=control_outputs,
                       help="remove the reset of the flop behind this output in a copy of the netlist")

    bist = commands.add_parser("bist")
    bist.add_argument("--netlist", default=str(final_netlist))
    bist.add_argument("--out", default=str(root / "build/gate/bist"))
    bist.add_argument("--inject-fault", nargs="?", const="W2B", choices=sorted(fault_bits),
                      help="hold one read data bit of this macro at 0 (W0B to W3B: port B)")
    bist.add_argument("--sdf", help="annotate the delays of this SDF file, written for the same netlist")

    args = parser.parse_args()
    started = time.time()
    try:
        summary = run_reset(args) if args.command == "reset" else run_bist(args)
    except Failure as failure:
        print(f"FAIL gate {args.command}: {failure} ({time.time() - started:.0f} s)")
        return 1
    print(f"PASS gate {args.command}: {summary} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
