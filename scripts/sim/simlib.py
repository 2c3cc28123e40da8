import os
import re
import subprocess
import sys
import time

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
SIM_DIR = os.path.dirname(os.path.abspath(__file__))
MACRO_MODEL = "model/fakeregfile_128x64.v"


class CheckError(Exception):
    pass


# RESULT FILE
class Result:
    def __init__(self, folder):
        self.folder = folder
        self.figures = []
        os.makedirs(folder, exist_ok=True)
        self.path = os.path.join(folder, "result.txt")
        if os.path.exists(self.path):
            os.remove(self.path)
        self.start = time.time()

    def figure(self, name, value):
        self.figures.append((name, value))

    def write(self, failure=None):
        self.figure("run_seconds", "%.0f" % (time.time() - self.start))
        with open(self.path, "w") as out:
            for name, value in self.figures:
                out.write("FIGURE %s %s\n" % (name, value))
            out.write("PASS\n" if failure is None else "FAIL: %s\n" % failure)
        with open(self.path) as done:
            sys.stdout.write(done.read())
        return 0 if failure is None else 1


def main(body, folder):
    result = Result(folder)
    try:
        failure = body(result)
    except CheckError as error:
        failure = str(error)
    except Exception as error:
        failure = "%s: %s" % (type(error).__name__, error)
    return result.write(failure)


# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT names are made by renaming, and
# every sequential output gets 10 ps so that a flop on a shallow clock branch can
# never race one on a deeper branch of the zero-delay tree.
def cell_library(folder, netlist=None):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "asap7_cells.v")
    text = []
    for name in KIT_FILES:
        with open(os.path.join(kit, name)) as source:
            body = source.read()
        if "SEQ" in name:
            body = body.replace("buf (QN, int_fwire_IQN);", "buf #0.01 (QN, int_fwire_IQN);")
            body = body.replace("buf (Q, int_fwire_IQ);", "buf #0.01 (Q, int_fwire_IQ);")
            if body.count("buf #0.01") < 20:
                raise CheckError("flop outputs in %s not found for the clock-to-output delay" % name)
        for flavour in FLAVOURS:
            text.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, body))
    return write_library(path, text, netlist)


def write_library(path, text, netlist):
    known = set(re.findall(r"^module\s+(\w+)", "".join(text), re.M))

    # Physical-only cells carry no signal pins and get empty modules.
    if netlist is not None:
        for cell, pins in used_cells(netlist).items():
            if cell in known or cell == "fakeregfile_128x64":
                continue
            if pins:
                raise CheckError("no simulation model for %s" % cell)
            text.append("module %s;\nendmodule\n" % cell)
    with open(path + ".tmp", "w") as out:
        out.write("".join(text))
    os.replace(path + ".tmp", path)
    return path


# Verilator takes no UDPs and leaves the $setuphold delayed nets undriven, so the kit
# modules keep their gate primitives and the UDPs become behavioural flops and latches.
UDP_MODELS = {
    "altos_dff": "always @(posedge {clk}) {state} <= {d};",
    "altos_dff_r": "always @(posedge {clk} or posedge {r}) {state} <= {r} ? 1'b0 : {d};",
    "altos_dff_s": "always @(posedge {clk} or posedge {s}) {state} <= {s} ? 1'b1 : {d};",
    "altos_dff_sr_0": "always @(posedge {clk} or posedge {s} or posedge {r}) {state} <= {r} ? 1'b0 : {s} ? 1'b1 : {d};",
    "altos_dff_sr_1": "always @(posedge {clk} or posedge {s} or posedge {r}) {state} <= {s} ? 1'b1 : {r} ? 1'b0 : {d};",
    "altos_latch": "always_latch if ({clk}) {state} <= {d};",
}
UDP_PINS = {
    "altos_dff": ("q", "v", "clk", "d", "xcr"),
    "altos_dff_r": ("q", "v", "clk", "d", "r", "xcr"),
    "altos_dff_s": ("q", "v", "clk", "d", "s", "xcr"),
    "altos_dff_sr_0": ("q", "v", "clk", "d", "s", "r", "xcr"),
    "altos_dff_sr_1": ("q", "v", "clk", "d", "s", "r", "xcr"),
    "altos_latch": ("q", "v", "clk", "d"),
}


# The ports stay visible in a trace and the internal nets do not.
def two_state_cell(name, body):
    function = body.split("// Timing")[0].replace("delayed_", "")
    ports = set()
    for names in re.findall(r"^\s*(?:input|output)\s+([^;]+);", function, re.M):
        ports.update(item.strip() for item in names.split(","))
    lines = []
    for line in function.splitlines():
        stripped = line.strip()
        if stripped.startswith("reg notifier") or re.match(r"altos_dff_\w*err\b", stripped):
            continue
        declared = re.match(r"wire\s+([^;]+);", stripped)
        if declared:
            names = [item.strip() for item in declared.group(1).split(",")]
            names = [item for item in names if item not in ports and not item.startswith("xcr")]
            if names:
                lines.append("\twire %s;" % ", ".join(names))
            continue
        udp = re.match(r"(altos_\w+)\s*\((.*)\);", stripped)
        if udp:
            if udp.group(1) not in UDP_MODELS:
                raise CheckError("no two-state model for %s in %s" % (udp.group(1), name))
            pins = dict(zip(UDP_PINS[udp.group(1)], [item.strip() for item in udp.group(2).split(",")]))
            state = pins["q"] + "_state"
            lines.append("\treg %s;" % state)
            lines.append("\t" + UDP_MODELS[udp.group(1)].format(state=state, **pins))
            lines.append("\tassign %s = %s;" % (pins["q"], state))
            continue
        lines.append(line)
        if re.match(r"\s*(input|output)\b", line):
            ports_end = len(lines)
    lines.insert(ports_end, "\t/*verilator tracing_off*/")
    body = "\n".join(line for line in lines if line.strip())
    return "module %s %s\n\t/*verilator tracing_on*/\nendmodule\n" % (name, body)


def verilator_library(folder, netlist=None):
    """Two-state, zero-delay kit models for Verilator, in every threshold flavour."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "asap7_cells_2state.v")
    models = []
    for name in KIT_FILES:
        with open(os.path.join(kit, name)) as source:
            text = source.read()
        for cell, body in re.findall(r"^module\s+(\w+)\s*(\(.*?)^endmodule", text, re.M | re.S):
            models.append((cell, two_state_cell(cell, body)))
    text = ["`timescale 1ns/1ps\n"]
    for flavour in FLAVOURS:
        for cell, model in models:
            text.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, model))
    return write_library(path, text, netlist)


def used_cells(netlist):
    cells = {}
    pattern = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*)$")
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "module"):
                cells.setdefault(match.group(1), match.group(3).strip() != ");")
    return cells


# NETLIST
def write_netlist(odb, folder):
    """Verilog netlist of a database, written again whenever the database is newer."""
    if not os.path.exists(odb):
        raise CheckError("database %s missing" % odb)
    stage = os.path.basename(os.path.dirname(os.path.abspath(odb)))
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "%s_%s.v" % (os.path.splitext(os.path.basename(odb))[0], stage))
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(odb):
        # Checks that run side by side each write their own copy and swap it in whole.
        scratch = "%s.%d" % (netlist, os.getpid())
        environment = dict(os.environ, SIM_ODB=odb, SIM_NETLIST=scratch + ".tmp", QT_QPA_PLATFORM="offscreen")
        command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit",
                   os.path.join(SIM_DIR, "netlist.tcl")]
        with open(scratch + ".log", "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=600)
        if done.returncode != 0 or not os.path.exists(scratch + ".tmp"):
            raise CheckError("write_verilog failed on %s (log %s.log)" % (odb, scratch))
        os.replace(scratch + ".tmp", netlist)
        os.replace(scratch + ".log", netlist + ".log")
    return netlist


def instance_pins(lines, index):
    """Pin connections of the instance whose header is lines[index]."""
    text = ""
    end = index
    while True:
        text += lines[end]
        if lines[end].rstrip().endswith(");"):
            break
        end += 1
    return end, dict(re.findall(r"\.(\w+)\(([^()]*)\)", text))


def find_instance(lines, name):
    header = re.compile(r"^ \w+ \\?%s\s+\(" % re.escape(name))
    for index, line in enumerate(lines):
        if header.match(line):
            return index
    raise CheckError("instance %s not in the netlist" % name)


def reconnect(lines, name, pin, net):
    """Reconnect one pin of one instance in a netlist held as a list of lines."""
    index = find_instance(lines, name)
    end, pins = instance_pins(lines, index)
    if pin not in pins:
        raise CheckError("%s has no pin %s" % (name, pin))
    for position in range(index, end + 1):
        replaced = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), lines[position])
        if replaced != lines[position]:
            lines[position] = replaced
            return pins[pin]
    raise CheckError("pin %s of %s not rewritten" % (pin, name))


def netlist_copy(netlist, folder, fault=None, chains=None):
    """The netlist to simulate: the original, or a copy with the fault of a case file."""
    if not os.path.exists(netlist):
        raise CheckError("netlist %s missing" % netlist)
    if fault is None:
        return netlist
    case = read_case(fault)
    with open(netlist) as source:
        lines = source.readlines()
    if "chain" in case:
        name = chain_member(chains, int(case["chain"]), int(case["stage"]))
    else:
        name = case["instance"]
    old = reconnect(lines, name, case["pin"], case["net"])
    if "pin2" in case:
        reconnect(lines, name, case["pin2"], case["net2"])
    path = os.path.join(folder, "faulty_" + os.path.basename(netlist))
    with open(path, "w") as out:
        out.writelines(lines)
    print("fault: %s.%s was %s, now %s" % (name, case["pin"], old.strip(), case["net"]))
    return path


def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "chain":
                chains.append([])
            else:
                chains[-1].append(fields[0].replace("\\", ""))
    return chains


def chain_member(path, chain, stage):
    return read_chains(path)[chain][stage - 1]


def read_case(path):
    case = {}
    with open(path) as source:
        for line in source:
            line = line.split("#")[0].strip()
            if line:
                key, value = line.split(None, 1)
                case[key] = value.strip()
    return case


# SIMULATION
def run(command, log, timeout, environment=None):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log))
    if done.returncode != 0:
        raise CheckError("%s exited with %d (log %s)" % (os.path.basename(command[0]), done.returncode, log))
    with open(log) as source:
        return source.read()


def icarus(folder, top, sources, defines=(), parameters=(), timeout=3600, plusargs=()):
    binary = os.path.join(folder, top + ".vvp")
    command = ["iverilog", "-g2012", "-s", top, "-o", binary]
    command += ["-D%s" % item for item in defines]
    command += ["-P%s" % item for item in parameters]
    command += ["-I", SIM_DIR] + list(sources)
    run(command, os.path.join(folder, "compile.log"), 900)
    return run(["vvp", "-n", binary] + list(plusargs), os.path.join(folder, "sim.log"), timeout)


def verilator_build(folder, top, sources, includes=(), trace=False):
    """The testbench built by Verilator; returns the path of the executable."""
    jobs = os.environ.get("THREADS", "4")
    build = os.path.join(folder, "obj_" + top)

    # Testbench loops stay loops. Unrolled, the codeword tasks make one C++ function
    # that takes gcc longer than the whole simulation.
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--top-module", top, "--Mdir", build,
               "-o", top, "--verilate-jobs", jobs, "--threads", "1", "--unroll-count", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD"]
    command += ["--trace-vcd", "--trace-underscore"] if trace else []
    command += ["-I%s" % item for item in [SIM_DIR] + list(includes)] + list(sources)
    run(command, os.path.join(folder, "verilate.log"), 1800)
    run(["make", "-j", jobs, "-C", build, "-f", "V%s.mk" % top], os.path.join(folder, "compile.log"), 1800)
    return os.path.join(build, top)


def verilator(folder, top, sources, includes=(), timeout=3600, plusargs=()):
    binary = verilator_build(folder, top, sources, includes)
    return run([binary] + list(plusargs), os.path.join(folder, "sim.log"), timeout)


def tagged(log, tag):
    """Lines of a simulation log that start with the tag, split into fields."""
    return [line.split()[1:] for line in log.splitlines() if line.startswith(tag + " ")]
