import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "sim"))

import simlib

CheckError = simlib.CheckError

# Store gates of the per-port units, by instance in xcdr and module.
UNITS = [
    ("u_ig_gear", "ig_gear"),
    ("u_ig_xcode", "ig_xcode"),
    ("u_eg_ungear", "eg_ungear"),
    ("u_eg_xcode", "eg_xcode"),
]
STORE_GATES = 62
BENCH_TOP = "xcdr_tb"
DUT = "xcdr_tb.dut"
PHASE = "xcdr_tb.measure_on"
CLOCK = "xcdr_tb.clk_fc32"


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "duty", "gate_duty.tsv"))
    parser.add_argument("--work", help="simulation folder, by default sim/ beside the table")
    parser.add_argument("--window-ns", type=float,
                        help="window length from the start of the bench's measurement phase; "
                             "by default the whole phase")
    parser.add_argument("--min-edges", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation run")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.window_ns is not None and arguments.window_ns < 0.0:
        parser.error("--window-ns must not be negative")
    arguments.out = os.path.abspath(arguments.out)
    arguments.work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(arguments.out), "sim"))
    return arguments


def design_files():
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    files = design["files"] + design["bench"]["files"]
    return [os.path.join(ROOT, name) for name in files]


def require_tools():
    missing = [tool for tool in ("verilator", "yosys", "make") if shutil.which(tool) is None]
    if missing:
        raise CheckError("not on the PATH: %s" % ", ".join(missing))
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set; the kit's cell models are read from it")


# FLOPS PER GATE
# Yosys proc turns each always block on a gclk into $dff cells on that net, so the
# flops of a gate are the summed widths of the $dff cells whose clock is its gclk. No
# opt pass runs, so the count is the RTL's register width, unused bits included.
def register_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items()):
        if net["hide_name"]:
            continue
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, (name, offset + position))
    return names


def slices(bits):
    """Register bits as name[high:low] ranges, in order of name and bit."""
    ranges = []
    for name, index in sorted(bits):
        if ranges and ranges[-1][0] == name and ranges[-1][2] == index - 1:
            ranges[-1][2] = index
        else:
            ranges.append([name, index, index])
    return " ".join("%s[%d:%d]" % (name, high, low) if high != low else "%s[%d]" % (name, low)
                    for name, low, high in ranges)


def store_gates(folder):
    """Every xcdr_cg of the four units, with the registers it clocks."""
    netlist = os.path.join(folder, "units.json")
    sources = [os.path.join(ROOT, "rtl", module + ".v") for _, module in UNITS]
    script = "read_verilog -lib %s; read_verilog %s; proc; write_json %s" % (
        os.path.join(ROOT, "rtl", "xcdr_cg.v"), " ".join(sources), netlist)
    simlib.run(["yosys", "-q", "-p", script], os.path.join(folder, "yosys.log"), 300)
    with open(netlist) as source:
        modules = json.load(source)["modules"]

    gates = []
    for instance, module_name in UNITS:
        module = modules[module_name]
        names = register_names(module)
        clocked = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "xcdr_cg":
                clocked[cell["connections"]["gclk"][0]] = (name, [])
        for cell in module["cells"].values():
            clock = cell["connections"].get("CLK", [None])[0]
            if cell["type"].startswith("$") and clock in clocked:
                if cell["type"] != "$dff":
                    raise CheckError("%s: %s on a gated clock, only plain flops are counted" % (module_name, cell["type"]))
                clocked[clock][1].extend(names[bit] for bit in cell["connections"]["Q"])
        for name, bits in sorted(clocked.values()):
            if not bits:
                raise CheckError("%s.%s clocks no flop" % (instance, name))
            gates.append({"unit": module_name, "path": "%s.%s" % (instance, name),
                          "group": slices(bits), "flops": len(bits)})
    if len(gates) != STORE_GATES:
        raise CheckError("%d store gates in the RTL, %d expected" % (len(gates), STORE_GATES))
    return gates


# PROBE
# Bound into the bench, it counts the rising edges of each gate's clk in the window and
# those with en high, and the rising edges of its gclk as a cross-check. It prints them
# from a final block, so a run cut short prints nothing.
PROBE_HEAD = """\
`timescale 1ns/1ps
module gate_duty_probe;
    real    limit_ns = -1.0;
    real    phase_ns = -1.0;
    real    start_ns = -1.0;
    real    end_ns = -1.0;
    bit     counting = 0;
    longint clock_edges = 0;
    longint other_mode = 0;

    initial void'($value$plusargs("duty_window_ns=%f", limit_ns));

    always @(posedge {phase}) begin
        if (phase_ns < 0.0) phase_ns = $realtime;
    end

    // The window opens and closes on falling edges of clk_fc32 and so never at a rising
    // edge of the core clock, whatever the order of events in that time step.
    always @(negedge {clock}) begin
        if (!counting && {phase} && start_ns < 0.0 && (limit_ns < 0.0 || $realtime - phase_ns < limit_ns)) begin
            counting = 1;
            start_ns = $realtime;
        end else if (counting && (!{phase} || (limit_ns >= 0.0 && $realtime - phase_ns >= limit_ns))) begin
            counting = 0;
            end_ns = $realtime;
        end
    end

    always @(posedge {clock}) begin
        if (counting) begin
            clock_edges++;
            if (!{dut}.mode_m32) other_mode++;
        end
    end
"""

PROBE_GATE = """
    longint edges_{index} = 0;
    longint enabled_{index} = 0;
    longint gated_{index} = 0;

    always @(posedge {gate}.clk) begin
        if (counting) begin
            edges_{index}++;
            if ({gate}.en) enabled_{index}++;
        end
    end

    always @(posedge {gate}.gclk) begin
        if (counting) gated_{index}++;
    end
"""

PROBE_TAIL = """
    final begin
        $display("DUTY_WINDOW %0.3f %0.3f %0.3f %0d %0d", phase_ns, start_ns, end_ns, clock_edges, other_mode);
{reports}
    end
endmodule

bind {top} gate_duty_probe u_gate_duty_probe();
"""


def write_probe(folder, gates):
    text = [PROBE_HEAD.format(phase=PHASE, clock=CLOCK, dut=DUT)]
    reports = []
    for index, gate in enumerate(gates):
        text.append(PROBE_GATE.format(index=index, gate="%s.%s" % (DUT, gate["path"])))
        reports.append('        $display("DUTY_GATE %s %%0d %%0d %%0d", edges_%d, enabled_%d, gated_%d);'
                       % (gate["path"], index, index, index))
    text.append(PROBE_TAIL.format(reports="\n".join(reports), top=BENCH_TOP))
    path = os.path.join(folder, "gate_duty_probe.sv")
    with open(path, "w") as out:
        out.write("".join(text))
    return path


# SIMULATION
def build(folder, probe, jobs):
    sources = [simlib.verilator_library(folder)] + design_files() + [probe]
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "-j", str(jobs), "--timescale", "1ns/1ps", "--top-module", BENCH_TOP,
               "--Mdir", objects, "-o", BENCH_TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD"]
    command += sources
    log = os.path.join(folder, "build.log")
    try:
        simlib.run(command, log, 1800)
    except CheckError as error:
        with open(log) as source:
            errors = [line.strip() for line in source if line.startswith("%Error")]
        missing = unresolved_gates(probe, errors)
        if missing:
            raise CheckError("%d gates not found in the design: %s (log %s)" % (len(missing), ", ".join(missing), log))
        raise CheckError("%s%s" % (error, "".join("\n  " + line for line in errors[:8])))
    return os.path.join(objects, BENCH_TOP)


def unresolved_gates(probe, errors):
    """Gates whose probe lines Verilator could not resolve."""
    with open(probe) as source:
        lines = source.read().splitlines()
    missing = []
    for error in errors:
        place = re.match(r"%%Error: %s:(\d+):" % re.escape(probe), error)
        if not place:
            continue
        reference = re.search(r"%s\.(\S+)\.(clk|en|gclk)\b" % re.escape(DUT), lines[int(place.group(1)) - 1])
        if reference and reference.group(1) not in missing:
            missing.append(reference.group(1))
    return missing


def simulate(folder, binary, window_ns, timeout):
    command = [binary, "+test=workload"]
    if window_ns is not None:
        command.append("+duty_window_ns=%g" % window_ns)
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  cwd=folder, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation did not finish in %d s (log %s)" % (timeout, log))
    with open(log) as source:
        text = source.read()
    failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    if failures:
        raise CheckError("%s (log %s)" % (failures[0], log))
    if done.returncode != 0 or "BENCH PASS" not in text:
        raise CheckError("simulation ended without BENCH PASS, exit code %d (log %s)" % (done.returncode, log))
    return text


# COUNTS
def read_window(log, arguments):
    lines = simlib.tagged(log, "DUTY_WINDOW")
    if not lines:
        raise CheckError("the probe reported no window")
    phase_ns, start_ns, end_ns = (float(value) for value in lines[0][:3])
    clock_edges, other_mode = (int(value) for value in lines[0][3:5])
    if phase_ns < 0.0:
        raise CheckError("the bench never entered its measurement phase (%s)" % PHASE)
    if start_ns < 0.0 or clock_edges == 0:
        raise CheckError("the window holds no clk_fc32 rising edge")
    if end_ns < 0.0:
        raise CheckError("the window opened at %.3f ns and never closed" % start_ns)
    if clock_edges < arguments.min_edges:
        raise CheckError("the window holds %d clk_fc32 rising edges, under the %d needed"
                         % (clock_edges, arguments.min_edges))
    if other_mode:
        raise CheckError("the core left M32 for %d edges of the window" % other_mode)
    if arguments.window_ns is not None and end_ns - phase_ns < arguments.window_ns - 1.0:
        raise CheckError("the measurement phase ends %.1f ns after its start, under the %.1f ns asked"
                         % (end_ns - phase_ns, arguments.window_ns))
    return {"phase_ns": phase_ns, "start_ns": start_ns, "end_ns": end_ns, "edges": clock_edges}


def read_counts(log, gates, window):
    counts = {fields[0]: [int(value) for value in fields[1:4]] for fields in simlib.tagged(log, "DUTY_GATE")}
    missing = [gate["path"] for gate in gates if gate["path"] not in counts]
    if missing:
        raise CheckError("%d gates not in the probe's report: %s" % (len(missing), ", ".join(missing[:5])))

    # In M32 the store gates run on clk_fc32 through the root gate, edge for edge.
    for gate in gates:
        edges, enabled, gated = counts[gate["path"]]
        if edges != window["edges"]:
            raise CheckError("%s: %d clk edges in a window of %d clk_fc32 edges"
                             % (gate["path"], edges, window["edges"]))
        if gated != enabled:
            raise CheckError("%s: en high on %d edges but gclk rose %d times" % (gate["path"], enabled, gated))
        gate.update(edges=edges, enabled=enabled, duty=enabled / edges)


# REPORT
def write_table(path, gates, window):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    columns = ["unit", "group", "gate", "flops", "edges", "enabled_edges", "duty"]
    with open(path + ".tmp", "w") as out:
        out.write("# generated by scripts/gate_duty.py: window %.3f ns to %.3f ns, %d clk_fc32 rising edges, +test=workload\n"
                  % (window["start_ns"], window["end_ns"], window["edges"]))
        out.write("\t".join(columns) + "\n")
        for gate in gates:
            out.write("%s\t%s\t%s\t%d\t%d\t%d\t%.4f\n" % (gate["unit"], gate["group"], gate["path"], gate["flops"],
                                                         gate["edges"], gate["enabled"], gate["duty"]))
    os.replace(path + ".tmp", path)


def weighted(gates):
    flops = sum(gate["flops"] for gate in gates)
    return flops, sum(gate["flops"] * gate["duty"] for gate in gates) / flops


def summary(gates, window, path, seconds):
    print("window: %.3f ns to %.3f ns (%.3f ns, %d clk_fc32 rising edges), %.3f ns into the bench's"
          " M32 measurement phase" % (window["start_ns"], window["end_ns"], window["end_ns"] - window["start_ns"],
                                     window["edges"], window["start_ns"] - window["phase_ns"]))
    print()
    print("%-10s %6s %7s %9s" % ("unit", "gates", "flops", "duty"))
    for _, module in UNITS:
        members = [gate for gate in gates if gate["unit"] == module]
        flops, duty = weighted(members)
        print("%-10s %6d %7d %9.4f" % (module, len(members), flops, duty))
    flops, duty = weighted(gates)
    print("%-10s %6d %7d %9.4f" % ("all", len(gates), flops, duty))
    print()
    print("widest groups:")
    for gate in sorted(gates, key=lambda gate: (-gate["flops"], gate["path"]))[:10]:
        print("  %-36s %4d flops  duty %.4f  %s" % (gate["path"], gate["flops"], gate["duty"], gate["group"]))
    print()
    print("table %s, %.0f s" % (path, seconds))


def main():
    arguments = parse()
    start = time.time()

    # A failed run leaves no table behind, so no earlier count passes for this one.
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        require_tools()
        os.makedirs(arguments.work, exist_ok=True)
        gates = store_gates(arguments.work)
        probe = write_probe(arguments.work, gates)
        binary = build(arguments.work, probe, arguments.jobs)
        log = simulate(arguments.work, binary, arguments.window_ns, arguments.timeout)
        window = read_window(log, arguments)
        read_counts(log, gates, window)
    except CheckError as error:
        print("gate_duty: FAIL: %s" % error, file=sys.stderr)
        return 1
    write_table(arguments.out, gates, window)
    summary(gates, window, arguments.out, time.time() - start)
    return 0


if __name__ == "__main__":
    sys.exit(main())
