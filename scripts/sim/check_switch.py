import argparse
import os
import sys

import simlib

SHORTEST_PS = 470
RESUME_NS = 2000


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist-folder", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--fault")
    return parser.parse_args()


def resume_times(log):
    changes = [(int(n), int(m32), float(request), float(release))
               for n, m32, request, release in simlib.tagged(log, "CHANGE")]
    blocks = [(int(port), float(time), field == "1") for port, time, field in simlib.tagged(log, "SB")]
    end = max([time for _, time, _ in blocks] + [0.0])
    worst = (0.0, None)
    failures = []
    for index, (number, m32, request, release) in enumerate(changes):
        until = changes[index + 1][2] if index + 1 < len(changes) else end + 1.0
        for port in ([0, 1] if m32 else [0, 1, 2, 3]):
            seen = [(time, good) for where, time, good in blocks if where == port and release <= time < until]
            bad = [time for time, good in seen if not good]
            after = [time for time, good in seen if good and (not bad or time > bad[-1])]
            if not after:
                failures.append("change %d port %d never resumed" % (number, port))
                continue
            resume = after[0] - release
            if number > 0 and resume > worst[0]:
                worst = (resume, "change %d port %d" % (number, port))
            if resume > RESUME_NS:
                failures.append("change %d port %d resumed %.0f ns after the ready bits rose" % (number, port, resume))
    return changes, worst, failures


def body(result):
    arguments = parse()
    case = simlib.read_case(arguments.case)
    folder = arguments.out
    original = simlib.write_netlist(arguments.odb, arguments.netlist_folder)
    netlist = simlib.netlist_copy(original, folder, arguments.fault)
    cells = simlib.verilator_library(folder, netlist)
    instance, pin = case["mux_output"].split()
    with open(os.path.join(folder, "mux_probe.vh"), "w") as out:
        out.write("`define MUX_OUTPUT dut.\\%s .%s\n" % (instance, pin))
    sources = [cells, simlib.MACRO_MODEL, netlist, os.path.join(simlib.SIM_DIR, "switch_tb.v")]
    plusargs = ["+%s=%s" % (key, case[key]) for key in ("seed", "switches", "settle", "limit_ns")]
    log = simlib.verilator(folder, "switch_tb", sources, includes=[folder], timeout=int(case["timeout"]),
                           plusargs=plusargs)

    end = simlib.tagged(log, "END")
    if not end:
        raise simlib.CheckError("simulation ended early")
    phases, short_phases, shortest = int(end[0][0]), int(end[0][1]), float(end[0][2])
    changes, (resume, where), failures = resume_times(log)
    result.figure("switches", max(len(changes) - 1, 0))
    result.figure("mux_phases", phases)
    result.figure("shortest_phase_ps", "%.0f" % (shortest * 1000))
    result.figure("worst_resume_ns", "%.0f" % resume)
    if len(changes) - 1 < int(case["switches"]):
        failures.append("only %d of %s switches ran" % (max(len(changes) - 1, 0), case["switches"]))
    if short_phases or shortest * 1000 < SHORTEST_PS:
        first = simlib.tagged(log, "SHORT")[0]
        failures.insert(0, "%d mux phases under %d ps, first %.0f ps at %s ns"
                        % (short_phases, SHORTEST_PS, float(first[1]) * 1000, first[0]))
    return "; ".join(failures) if failures else None


if __name__ == "__main__":
    sys.exit(simlib.main(body, parse().out))
