import argparse
import collections
import csv
import os
import re
import sys

# RULES
# Store registers by unit: name, then a function of the bit index that gives the group,
# as the store gates split them (specification, Store gates).
STORE_RULES = {
    "u_ig_gear": {
        "rest": lambda bit: "g_buffer[%d]" % (bit // 528),
        "shift": lambda bit: "g_buffer[%d]" % (bit // 4),
        "step": lambda bit: "g_buffer[%d]" % (bit // 3),
    },
    "u_ig_xcode": {
        "store": lambda bit: "g_port[%d].g_slot[%d]" % (bit // 448, bit % 448 // 64),
        "store_ctrl": lambda bit: "g_port[%d].g_slot[%d]" % (bit // 7, bit % 7),
        "store_rank": lambda bit: "g_port[%d].g_slot[%d]" % (bit // 21, bit % 21 // 3),
    },
    "u_eg_ungear": {
        "hold": lambda bit: "g_port[%d].g_chunk[%d]" % (bit // 513, min(bit % 513 // 128, 3)),
        "carry": lambda bit: "g_port[%d].carry" % (bit // 127),
    },
    "u_eg_xcode": {
        "held": lambda bit: "g_port[%d].held" % (bit // 513),
        "unit": lambda bit: "g_store[%d].g_block[%d]" % (bit // 198, bit % 198 // 66),
    },
}

# Gate paths of the duty table, by the group names above.
GATE_OF_GROUP = {
    "u_ig_gear": lambda group: group + ".u_cg",
    "u_ig_xcode": lambda group: group + ".u_cg",
    "u_eg_ungear": lambda group: group.replace(".carry", ".u_carry_cg") if group.endswith(".carry") else group + ".u_cg",
    "u_eg_xcode": lambda group: group.replace(".held", ".u_held_cg") if group.endswith(".held") else group + ".u_cg",
}

FLOP = re.compile(r"^(DFF|SDF)")
MACRO = "fakeregfile_128x64"
CLOCK_PORTS = ("clk_fc16", "clk_fc32", "clk_odu", "scan_clk")
FLOP_CLOCK = "CLK"
FLOP_DATA = "D"
FLOP_OUTPUTS = ("QN", "Q")
INVERTER = re.compile(r"^INV")

KINDS = ["clock tree", "flops", "hold muxes", "logic", "register files"]


class TableError(Exception):
    pass


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the netlist that the run read")
    parser.add_argument("--duty", required=True, help="table of scripts/gate_duty.py")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that the run adds to each register file, when instances.tsv leaves it out")
    parser.add_argument("--label", required=True, help="run and commit, for the table titles")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def clean(name):
    return name.replace("\\", "").strip()


# NETLIST
# A flat structural netlist: each instance with its cell and pin-to-net map, and for each net
# its driver and loads.
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module "):]
    instances = {}
    pattern = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?|\s*)\)\s*;", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire",
                                                  "inout", "assign", "reg")):
            continue
        match = pattern.match(statement + ";")
        if not match:
            raise TableError("unparsed netlist statement: %s" % statement[:120])
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
            if net:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    if not instances:
        raise TableError("no instance in %s" % path)
    return instances


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


# KINDS
# The clock tree is every cell reached from a clock port before a flop's or a register
# file's clock pin. A hold mux is a cell that drives a flop's D pin and reads that flop's
# output, straight or through one inverter.
def clock_tree(instances, loads):
    tree = set()
    frontier = list(CLOCK_PORTS)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if FLOP.match(cell) or cell == MACRO:
                continue
            if name in tree:
                continue
            tree.add(name)
            for output in ("Y", "GCLK"):
                if output in pins and pins[output] not in seen:
                    seen.add(pins[output])
                    frontier.append(pins[output])
    return tree


def hold_muxes(instances, drivers, depth=3):
    muxes = {}
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell) or FLOP_DATA not in pins:
            continue
        own = {pins[output] for output in FLOP_OUTPUTS if output in pins}
        driver = drivers.get(pins[FLOP_DATA])
        if driver is None or FLOP.match(instances[driver[0]][0]):
            continue

        # Backwards from D through logic, a few levels, to the cells that read the flop's own output.
        found = set()
        level = [(driver[0], [driver[0]])]
        for step in range(depth):
            following = []
            for cell_name, path in level:
                cell_pins = instances[cell_name][1]
                inputs = {net for pin, net in cell_pins.items() if pin not in ("Y", "CON", "SN")}
                if inputs & own:
                    found.update(path)
                    continue
                for net in inputs:
                    source = drivers.get(net)
                    if source and not FLOP.match(instances[source[0]][0]) and instances[source[0]][0] != MACRO:
                        following.append((source[0], path + [source[0]]))
            level = following
        for cell_name in found:
            muxes.setdefault(cell_name, name)
    return muxes


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else "top"


# Logic cells go to the unit of the registers they feed, the most common one where several.
def logic_units(instances, loads, skip):
    memo = {}

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        cell, pins = instances[name]
        found = collections.Counter()
        for pin, net in pins.items():
            if pin not in ("Y", "CON", "SN", "H", "L"):
                continue
            for load, load_pin in loads.get(net, []):
                load_cell = instances[load][0]
                if FLOP.match(load_cell) or load_cell == MACRO:
                    found[unit_of(load)] += 1
                elif load not in skip and depth < 60:
                    found.update(reach(load, depth + 1))
        memo[name] = found
        return found

    sys.setrecursionlimit(20000)
    units = {}
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) or cell == MACRO or name in skip:
            continue
        counts = reach(name)
        units[name] = counts.most_common(1)[0][0] if counts else "top"
    return units


# POWER
def read_instances(path):
    with open(path) as source:
        rows = list(csv.reader(source, delimiter="\t"))
    if len(rows) < 2:
        raise TableError("%s holds no instance" % path)
    header = [cell.strip().lower() for cell in rows[0]]
    name_column = next((index for index, cell in enumerate(header) if cell in ("instance", "name", "inst")), None)
    total_column = next((index for index, cell in enumerate(header)
                         if cell in ("total", "total_mw", "power_mw", "total_w", "power")), None)
    if name_column is None or total_column is None:
        raise TableError("no instance or total column in %s: %s" % (path, rows[0]))
    scale = 1000.0 if header[total_column].endswith("_w") else 1.0
    power = {}
    for row in rows[1:]:
        if not row:
            continue
        try:
            power[clean(row[name_column])] = float(row[total_column]) * scale
        except (ValueError, IndexError):
            raise TableError("unparsed line in %s: %s" % (path, "\t".join(row)))
    return power, header[total_column]


def read_duty(path):
    with open(path) as source:
        rows = list(csv.DictReader((line for line in source if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise TableError("%s holds no gate" % path)
    return {row["gate"]: row for row in rows}


# REGISTER GROUPS
def register_group(name):
    match = re.match(r"^(u_\w+)\.(\w+)\[(\d+)\]_reg$", name)
    if not match:
        return None
    unit, register, bit = match.group(1), match.group(2), int(match.group(3))
    rule = STORE_RULES.get(unit, {}).get(register)
    return (unit, rule(bit)) if rule else None


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    arguments = parse()
    instances = read_netlist(arguments.netlist)
    drivers, loads = connectivity(instances)
    power, column = read_instances(arguments.instances)
    duty = read_duty(arguments.duty)

    missing = [name for name, (cell, pins) in instances.items() if name not in power
               and (FLOP.match(cell) or cell == MACRO)]
    if missing:
        raise TableError("%d registers or register files of the netlist have no power, first %s"
                         % (len(missing), missing[0]))

    tree = clock_tree(instances, loads)
    muxes = hold_muxes(instances, drivers)
    units = logic_units(instances, loads, tree)

    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "mux_mw": 0.0, "muxes": 0})
    flop_group = {}
    for name, (cell, pins) in instances.items():
        value = power.get(name, 0.0)
        if cell == MACRO:
            kind, unit = "register files", unit_of(name)
            value += arguments.macro_mw
        elif FLOP.match(cell):
            kind, unit = "flops", unit_of(name)
            group = register_group(name)
            if group:
                flop_group[name] = group
                groups[group]["flops"] += 1
                groups[group]["flop_mw"] += value
        elif name in tree:
            kind, unit = "clock tree", "clock tree"
        elif name in muxes:
            kind, unit = "hold muxes", units.get(name, "top")
        else:
            kind, unit = "logic", units.get(name, "top")
        by_kind[kind] += value
        by_unit[unit][kind] += value

    for name, flop in muxes.items():
        if flop in flop_group:
            groups[flop_group[flop]]["mux_mw"] += power.get(name, 0.0)
            groups[flop_group[flop]]["muxes"] += 1

    total = sum(by_kind.values())
    title = "Power by kind and unit, M32 workload at TT (%s)" % arguments.label
    lines = [title, "-" * len(title), "",
             "Generated by scripts/power_table.py from the sign-off run's power/instances.tsv (column %s),"
             % column,
             "the netlist it read and the gate duty table of scripts/gate_duty.py.", ""]
    lines += table("By kind", ["kind", "mW", "share"],
                   [[kind, "%.2f" % by_kind[kind], "%.1f%%" % (100.0 * by_kind[kind] / total)] for kind in KINDS]
                   + [["total", "%.2f" % total, "100.0%"]])
    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        row = [unit] + ["%.2f" % by_unit[unit][kind] for kind in KINDS] + ["%.2f" % sum(by_unit[unit].values())]
        unit_rows.append(row)
    lines += table("By unit (mW)", ["unit"] + KINDS + ["total"], unit_rows)

    group_rows = []
    for (unit, group), figures in sorted(groups.items(), key=lambda item: (-item[1]["flops"], item[0])):
        gate = "%s.%s" % (unit, GATE_OF_GROUP[unit](group))
        if gate not in duty:
            raise TableError("no duty for %s" % gate)
        if int(duty[gate]["flops"]) != figures["flops"]:
            raise TableError("%s: %d flops in the netlist, %s in the duty table"
                             % (gate, figures["flops"], duty[gate]["flops"]))
        group_rows.append([gate, figures["flops"], "%.4f" % float(duty[gate]["duty"]),
                           "%.3f" % figures["flop_mw"], figures["muxes"], "%.3f" % figures["mux_mw"]])
    lines += table("Store groups, widest first", ["gate", "flops", "duty", "flops mW", "hold muxes", "muxes mW"],
                   group_rows)
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print("power_table: FAIL: %s" % error)
        sys.exit(1)
