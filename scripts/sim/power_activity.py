import argparse
import os
import subprocess
import sys

import simlib

SCOPE = "activity_tb/dut"
WORKLOADS = ("m32", "standby")
LINE_WORDS_PER_US = 106.25 / 2 * 65 / 16    # per M32 port
EGRESS_BLOCKS_PER_US = 106.25 * 2           # 257b blocks, both ports
LOAD_SHARE = 0.9                            # of the full rate, counted in the window


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist-folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settle-ns", type=int, default=3000)
    parser.add_argument("--window-ns", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault")
    return parser.parse_args()


def simulate(folder, binary, workload, arguments):
    """Starts one workload run of the built testbench; returns the process and its log path."""
    vcd = os.path.join(folder, workload + ".vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.join(folder, workload + ".log")
    command = [binary, "+workload=" + workload, "+vcd=" + vcd,
               "+settle_ns=%d" % arguments.settle_ns, "+window_ns=%d" % arguments.window_ns]
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT), log


def annotation(folder, odb, workload):
    """Pins that OpenSTA's read_vcd annotates from one dump, and the pins it could not."""
    log = os.path.join(folder, "read_vcd_%s.log" % workload)
    environment = dict(os.environ, ACTIVITY_ODB=odb, ACTIVITY_VCD=os.path.join(folder, workload + ".vcd"),
                       ACTIVITY_SCOPE=SCOPE, QT_QPA_PLATFORM="offscreen")
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit",
               os.path.join(simlib.SIM_DIR, "read_activity.tcl")]
    text = simlib.run(command, log, 1200, environment)
    annotated = simlib.tagged(text, "vcd")
    unannotated = simlib.tagged(text, "unannotated")
    if not annotated or not unannotated:
        raise simlib.CheckError("read_vcd annotated no pin from %s.vcd (log %s)" % (workload, log))
    return int(annotated[0][0]), int(unannotated[0][0])


def body(result):
    arguments = parse()
    folder = arguments.out
    original = simlib.write_netlist(arguments.odb, arguments.netlist_folder)
    netlist = simlib.netlist_copy(original, folder, arguments.fault)
    cells = simlib.verilator_library(folder, netlist)

    # Only the netlist goes into the dumps, not the testbench's own signals.
    config = os.path.join(folder, "activity.vlt")
    with open(config, "w") as out:
        out.write("`verilator_config\ntracing_off -scope \"activity_tb\" -levels 1\n")
    sources = [config, cells, simlib.MACRO_MODEL, netlist, os.path.join(simlib.SIM_DIR, "activity_tb.v")]
    binary = simlib.verilator_build(folder, "activity_tb", sources, trace=True)

    # Both workloads run at once, one thread each.
    runs = {workload: simulate(folder, binary, workload, arguments) for workload in WORKLOADS}
    logs = {}
    for workload, (process, log) in runs.items():
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            for other, _ in runs.values():
                other.kill()
            raise simlib.CheckError("%s run timed out after %d s (log %s)" % (workload, arguments.timeout, log))
        if code != 0:
            raise simlib.CheckError("%s run exited with %d (log %s)" % (workload, code, log))
        logs[workload] = open(log).read()

    failures = []
    windows = []
    for workload in WORKLOADS:
        log = logs[workload]
        start, end, load = (simlib.tagged(log, tag) for tag in ("WINDOW_START", "WINDOW_END", "LOAD"))
        if not (start and end and load):
            raise simlib.CheckError("%s run ended early" % workload)
        start, end = float(start[0][0]), float(end[0][0])
        windows.append("%s %.3f %.3f" % (workload, start, end))
        words = [int(value) for value in load[0][:4]]
        data_blocks, other_blocks = (int(value) for value in load[0][4:6])
        vcd = os.path.join(folder, workload + ".vcd")
        size = os.path.getsize(vcd) if os.path.exists(vcd) else 0
        result.figure("%s_window_ns" % workload, "%.1f to %.1f" % (start, end))
        result.figure("%s_line_words" % workload, " ".join(str(value) for value in words))
        result.figure("%s_egress_data_blocks" % workload, data_blocks)
        result.figure("%s_egress_other_blocks" % workload, other_blocks)
        result.figure("%s_vcd_mbytes" % workload, "%.1f" % (size / 1e6))
        if size == 0:
            failures.append("%s: no value-change dump" % workload)
            continue

        # M32 full load: both ports near the client rate both ways. Standby: nothing moves.
        if workload == "m32":
            floor = LOAD_SHARE * LINE_WORDS_PER_US * (end - start) / 1000.0
            for port in (0, 1):
                if words[port] < floor:
                    failures.append("m32 port %d sent %d line words in the window, under %.0f"
                                    % (port, words[port], floor))
            if data_blocks < LOAD_SHARE * EGRESS_BLOCKS_PER_US * (end - start) / 1000.0 or other_blocks:
                failures.append("m32 egress gave %d data and %d other blocks in the window"
                                % (data_blocks, other_blocks))
        elif sum(words) or data_blocks or other_blocks:
            failures.append("standby moved traffic: %d line words, %d egress blocks"
                            % (sum(words), data_blocks + other_blocks))

        annotated, unannotated = annotation(folder, arguments.odb, workload)
        result.figure("%s_pins_annotated" % workload, annotated)
        result.figure("%s_pins_unannotated" % workload, unannotated)
        if annotated < 0.95 * (annotated + unannotated):
            failures.append("%s: read_vcd annotated only %d of %d pins"
                            % (workload, annotated, annotated + unannotated))

    with open(os.path.join(folder, "scope.txt"), "w") as out:
        out.write(SCOPE + "\n")
    with open(os.path.join(folder, "window.txt"), "w") as out:
        out.write("# workload start_ns end_ns\n" + "\n".join(windows) + "\n")
    return "; ".join(failures) if failures else None


if __name__ == "__main__":
    sys.exit(simlib.main(body, parse().out))
