import argparse
import json
import os
import sys

import simlib

BOUND = 232


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--trap-par", type=int, default=40)
    return parser.parse_args()


def measure(log):
    end = simlib.tagged(log, "END")
    if not end:
        raise simlib.CheckError("simulation ended early")
    end_cycle = int(end[0][0])

    # Superblocks of a port reach the queue in order, four to a codeword, so the
    # first clean one fixes the place of every later one.
    blocks = {}
    corrupted = 0
    for port in range(4):
        events = [(int(cycle), int(number), int(index))
                  for where, cycle, number, index in simlib.tagged(log, "SUPER") if int(where) == port]
        clean = [position for position, event in enumerate(events) if event[1] >= 0]
        if not clean:
            raise simlib.CheckError("port %d wrote no clean superblock" % port)
        anchor = clean[0]
        base = events[anchor][1] * 4 + events[anchor][2] // 8 - anchor
        for position, (cycle, number, index) in enumerate(events[anchor:], anchor):
            place = base + position
            corrupted += number < 0
            if number >= 0 and number * 4 + index // 8 != place:
                raise simlib.CheckError("port %d superblock order broken at cycle %d" % (port, cycle))
            for offset in range(8):
                blocks[(port, place // 4, (place % 4) * 8 + offset)] = cycle

    # Each port is timed from its first codeword that reached the queue whole.
    first = {}
    for port in range(4):
        complete = [number for number in range(1000)
                    if all((port, number, index) in blocks for index in range(32))]
        first[port] = complete[0]

    worst = (-1, None)
    words = 0
    for port, cycle, first_number, first_block, last_number, last_block in simlib.tagged(log, "WORD"):
        port, cycle = int(port), int(cycle)
        span = [(number, index) for number in range(int(first_number), int(last_number) + 1)
                for index in range(32)
                if (number, index) >= (int(first_number), int(first_block))
                and (number, index) <= (int(last_number), int(last_block))]
        if not span or span[0][0] < first[port] or cycle > end_cycle:
            continue
        missing = [item for item in span if (port,) + item not in blocks]
        if missing:
            raise simlib.CheckError("port %d codeword %d block %d never reached the queue"
                                    % ((port,) + missing[0]))
        latency = max(blocks[(port,) + item] for item in span) - cycle
        words += 1
        if latency > worst[0]:
            worst = (latency, "port %d word at cycle %d" % (port, cycle))
    if words < 4 * 32 * 8:
        raise simlib.CheckError("only %d words timed" % words)
    return worst, words, corrupted


def body(result):
    arguments = parse()
    case = simlib.read_case(arguments.case)
    design = json.load(open("design.json"))
    folder = arguments.out
    cells = simlib.cell_library(folder)
    sources = [cells, simlib.MACRO_MODEL] + design["files"] + [os.path.join(simlib.SIM_DIR, "latency_tb.v")]
    plusargs = ["+%s=%s" % (key, case[key]) for key in ("seed", "codewords", "bursts", "limit") if key in case]
    log = simlib.icarus(folder, "latency_tb", sources, timeout=int(case.get("timeout", 3600)),
                        plusargs=plusargs, parameters=["latency_tb.TRAP_PAR=%d" % arguments.trap_par])
    (latency, where), words, corrupted = measure(log)
    result.figure("corrupted_superblocks", corrupted)
    result.figure("trap_par", arguments.trap_par)
    result.figure("words_timed", words)
    result.figure("bursts", len(simlib.tagged(log, "BURST")))
    result.figure("worst_word_cycles", latency)
    failures = []
    if latency > BOUND:
        failures.append("worst word %d cycles (%s), over the bound of %d" % (latency, where, BOUND))
    if corrupted:
        failures.append("%d superblocks corrupted in the ingress queue after lock" % corrupted)
    return "; ".join(failures) if failures else None


if __name__ == "__main__":
    sys.exit(simlib.main(body, parse().out))
