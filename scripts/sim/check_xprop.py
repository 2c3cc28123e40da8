import argparse
import os
import sys

import simlib

ID_RESPONSE = "005843445200001181"


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist-folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--fault")
    return parser.parse_args()


def body(result):
    arguments = parse()
    case = simlib.read_case(arguments.case)
    folder = arguments.out
    original = simlib.write_netlist(arguments.odb, arguments.netlist_folder)
    netlist = simlib.netlist_copy(original, folder, arguments.fault)
    cells = simlib.cell_library(folder, netlist)
    sources = [cells, simlib.MACRO_MODEL, netlist, os.path.join(simlib.SIM_DIR, "xprop_tb.v")]
    plusargs = ["+%s=%s" % (key, case[key]) for key in ("reset_ns", "window", "cycles")]
    log = simlib.icarus(folder, "xprop_tb", sources, timeout=int(case["timeout"]), plusargs=plusargs)

    end = simlib.tagged(log, "END")
    if not end:
        raise simlib.CheckError("simulation ended early")
    cycles, last_unknown, unknown_samples = (int(value) for value in end[0])
    start = simlib.tagged(log, "START")
    if not start or "x" not in start[0][0]:
        raise simlib.CheckError("the control outputs were known before reset, so nothing was tested")
    window = int(case["window"])
    result.figure("reset_ns", case["reset_ns"])
    result.figure("window_odu_cycles", window)
    result.figure("last_unknown_odu_cycle", last_unknown)
    result.figure("unknown_samples_after_window", unknown_samples)
    if unknown_samples:
        first = simlib.tagged(log, "UNKNOWN")[0]
        return "control output unknown %s clk_odu cycles after reset (%s)" % (first[0], " ".join(first[1:]))
    ready = simlib.tagged(log, "READY")
    if not ready or int(ready[0][0]) >= cycles:
        return "ln_rx_ready[7] never rose after reset"
    result.figure("ready_odu_cycle", ready[0][0])
    response = simlib.tagged(log, "RESPONSE")
    if not response:
        return "no response to the ID read"
    if response[0][0].lower() != ID_RESPONSE:
        return "ID read answered %s" % response[0][0]
    return None


if __name__ == "__main__":
    sys.exit(simlib.main(body, parse().out))
