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
        environment = dict(os.environ, SIM_ODB=odb, SIM_NETLIST=netlist + ".tmp", QT_QPA_PLATFORM="offscreen")
        command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit",
                   os.path.join(SIM_DIR, "netlist.tcl")]
        with open(netlist + ".log", "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=600)
        if done.returncode != 0 or not os.path.exists(netlist + ".tmp"):
            raise CheckError("write_verilog failed on %s (log %s.log)" % (odb, netlist))
        os.replace(netlist + ".tmp", netlist)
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
def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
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


def tagged(log, tag):
    """Lines of a simulation log that start with the tag, split into fields."""
    return [line.split()[1:] for line in log.splitlines() if line.startswith(tag + " ")]
