#!/usr/bin/env python3
"""Power of the final layout by unit and by part, in mW, from the sign-off power check.

Reads the power check's instances.tsv, the final netlist of the same layout and, if given, the report.json of
the same sign-off run. Writes two reStructuredText tables (unit by part, and part alone) and the counts of cells
read and assigned, to stdout or --output. The SRAMs' stated power (--stated MASTER=MW) is not in instances.tsv
and is added to every copy of the macro as its own part, so the total is the sign-off figure power_mw.

A unit is the first level of the instance name (u_pipe0 for u_pipe0.u_payload.u_bank_hi.u_ram). Spare cells and
the revision ties go to "spares", and clkbuf_*, clock_delay_*, u_macro_clock_root and every buffer or inverter
reached from a clock port to "clock tree". A cell that synthesis or the layout tools named (_12345_, hold12,
rebuffer3, port_buffer7) takes the unit of its output net's name if that is hierarchical, else the most common
unit among the cells it drives, repeated while units spread, and last the most common unit among its drivers.
What is left goes to "(none)". Output pins are known by name (Y, QN, GCLK, ...).

Exits with 1 and a one-line reason on a missing file, a missing column, a line with the wrong number of fields
or a power that is not a number, a duplicate instance, an instance with power that the netlist lacks, a cell
type without a known output pin, a macro without --stated power, and a total more than 0.01 mW away from
report.json's power_mw.
"""
import argparse
import collections
import json
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFERS = ("BUF", "INV", "HB", "CKINV")
STORAGE = ("DFF", "SDF", "DHL", "DLL")
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clock_delay_|u_macro_clock_root$)")
SPARE_NAMES = re.compile(r"^spare_|\.g_revision\[\d+\]\.u_bit\.u_(high|low)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


class Netlist:
    def __init__(self):
        self.cells = {}  # name: (master, {pin: [net, ...]})
        self.ports = {}  # bit name: direction
        self.drivers = {}  # net: (cell, pin), cell None for an input port
        self.loads = collections.defaultdict(list)  # net: [(cell, pin)], cell None for an output port

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin not in OUTPUT_PINS for net in nets]


def read_netlist(path):
    """The flat netlist of one module: cells, port bits, and each net's driver and loads."""
    try:
        with open(path) as handle:
            tokens = TOKEN.findall(handle.read()) + ["end of file"]
    except OSError as error:
        raise Failure(f"cannot read the netlist {path}: {error.strerror}")
    netlist, position = Netlist(), 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if token == "end of file" or expected not in (None, token):
            raise Failure(f"{path}: '{token}' where {expected or 'more'} was expected, at token {position}")
        position += 1
        return token

    def net():
        name = take().removeprefix("\\")
        return name + take("[") + take() + take("]") if tokens[position] == "[" else name

    take("module")
    while take() != ";":
        pass
    while (keyword := take()) != "endmodule":
        if keyword in ("input", "output", "inout", "wire"):
            bits = [""]
            if tokens[position] == "[":
                _, high, _, low, _ = take("["), int(take()), take(":"), int(take()), take("]")
                bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            while True:
                base = take().removeprefix("\\")
                for bit in [base + suffix for suffix in bits] if keyword != "wire" else []:
                    netlist.ports[bit] = keyword
                    if keyword == "input":
                        netlist.drivers[bit] = (None, bit)
                    else:
                        netlist.loads[bit].append((None, bit))
                if take() == ";":
                    break
            continue
        if keyword == "assign" or not re.match(r"[A-Za-z_]", keyword):
            raise Failure(f"{path}: cannot read the statement that begins with '{keyword}', at token {position}")
        instance, pins = take().removeprefix("\\"), {}
        take("(")
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            braced = tokens[position] == "{" and take("{")
            nets = [] if tokens[position] == ")" else [net()]
            while braced and tokens[position] == ",":
                take(",")
                nets.append(net())
            if braced:
                take("}")
            take(")")
            pins[pin] = [name for name in nets if not re.match(r"\d+'", name)]
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if instance in netlist.cells:
            raise Failure(f"{path}: the instance {instance} appears twice")
        netlist.cells[instance] = (keyword, pins)
        for pin, nets in pins.items():
            for name in nets:
                if pin not in OUTPUT_PINS:
                    netlist.loads[name].append((instance, pin))
                elif name in netlist.drivers:
                    raise Failure(f"{path}: the net {name} has two drivers, {instance} and {netlist.drivers[name][0]}")
                else:
                    netlist.drivers[name] = (instance, pin)
    driving = collections.defaultdict(bool)
    for master, pins in netlist.cells.values():
        if pins:
            driving[master] |= not OUTPUT_PINS.isdisjoint(pins)
    if silent := sorted(master for master, known in driving.items() if not known):
        raise Failure(f"{path}: no known output pin on {silent[0]}")
    return netlist


def trace(netlist, nets, through_gates):
    """The buffers and inverters driven from the nets, and the other loads that they reach, as (cell, pin)."""
    buffers, sinks, seen, queue = set(), [], set(nets), list(nets)
    while queue:
        for cell, pin in netlist.loads.get(queue.pop(), []):
            master = netlist.cells[cell][0] if cell else ""
            if master.startswith(BUFFERS) and pin == "A":
                buffers.add(cell)
            elif not (through_gates and master.startswith("ICG") and pin == "CLK"):
                sinks.append((cell, pin))
                continue
            for net in netlist.outputs(cell):
                if net not in seen:
                    seen.add(net)
                    queue.append(net)
    return buffers, sinks


def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the power table {path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if missing := [column for column in COLUMNS if column not in header]:
        raise Failure(f"{path}: the header lacks the column {missing[0]}")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        instance, cell = fields[index[0]], fields[index[1]]
        try:
            watts = [float(fields[column]) for column in index[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: a power of {instance} is not a number")
        if not all(math.isfinite(value) and value >= 0 for value in watts):
            raise Failure(f"{path} line {number}: a power of {instance} is negative or not finite")
        if abs(watts[3] - sum(watts[:3])) > 1e-6 * watts[3] + 1e-15:
            raise Failure(f"{path} line {number}: total_w of {instance} is not the sum of its parts")
        if instance in rows:
            raise Failure(f"{path} line {number}: {instance} appears twice")
        rows[instance] = (cell, *watts)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def assign_units(netlist, cells, clock_buffers):
    """{cell: unit} and the count of cells placed by each rule."""
    unit, how = {}, collections.Counter()
    for cell in cells:
        if SPARE_NAMES.search(cell):
            unit[cell], rule = "spares", "spares"
        elif cell in clock_buffers or CLOCK_TREE_NAMES.match(cell):
            unit[cell], rule = "clock tree", "clock tree"
        elif "." in cell:
            unit[cell], rule = cell.split(".")[0], "instance name"
        elif named := [net for net in netlist.outputs(cell) if "." in net]:
            unit[cell], rule = named[0].split(".")[0], "output net name"
        else:
            continue
        how[rule] += 1
    logical = lambda cell: unit.get(cell) not in (None, "spares", "clock tree")

    # Neighbours, as long as units spread
    for rule, neighbours in (("loads", lambda cell: [load for net in netlist.outputs(cell)
                                                      for load, _ in netlist.loads.get(net, [])]),
                             ("drivers", lambda cell: [netlist.drivers.get(net, (None,))[0]
                                                       for net in netlist.inputs(cell)])):
        while True:
            found = {}
            for cell in cells:
                if cell not in unit:
                    votes = collections.Counter(unit[other] for other in neighbours(cell) if logical(other))
                    if votes:
                        found[cell] = min(votes, key=lambda name: (-votes[name], name))
            if not found:
                break
            unit.update(found)
            how[rule] += len(found)
    return unit, how


def rst_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("instances", help="the power check's instances.tsv")
    parser.add_argument("netlist", help="the final netlist of the same layout")
    parser.add_argument("--report", help="report.json of the same sign-off run, to check the total against")
    parser.add_argument("--stated", action="append", default=[], metavar="MASTER=MW",
                        help="stated power of each copy of a macro, in mW")
    parser.add_argument("--clock", action="append", metavar="PORT", help="clock port (default clk and reg_clk)")
    parser.add_argument("--output", help="file to write instead of stdout")
    args = parser.parse_args()
    stated = {}
    for item in args.stated:
        master, _, value = item.partition("=")
        try:
            stated[master] = float(value)
        except ValueError:
            raise Failure(f"--stated {item}: expected MASTER=MW")
    signed = None
    if args.report:
        try:
            with open(args.report) as handle:
                signed = float(json.load(handle)["figures"]["power_mw"])
        except OSError as error:
            raise Failure(f"cannot read {args.report}: {error.strerror}")
        except (ValueError, KeyError, TypeError):
            raise Failure(f"{args.report} has no figure power_mw")

    # Inputs of one layout
    rows = read_instances(args.instances)
    netlist = read_netlist(args.netlist)
    for instance, (cell, *watts) in rows.items():
        if instance not in netlist.cells and watts[3] > 0:
            raise Failure(f"{instance} ({cell}) has {watts[3] * 1e3:.3g} mW in {args.instances} but is not in {args.netlist}")
        if instance in netlist.cells and netlist.cells[instance][0] != cell:
            raise Failure(f"{instance} is {cell} in {args.instances} but {netlist.cells[instance][0]} in {args.netlist}")
    if lost := [instance for instance, (_, pins) in netlist.cells.items() if pins and instance not in rows]:
        raise Failure(f"{lost[0]} of {args.netlist} is not in {args.instances}")
    macros = {instance: cell for instance, (cell, *_) in rows.items() if cell.startswith("fakeram_")}
    if unstated := sorted(set(macros.values()) - stated.keys()):
        raise Failure(f"no --stated power for the macro {unstated[0]}")
    if unused := sorted(stated.keys() - set(macros.values())):
        raise Failure(f"--stated names {unused[0]}, which is no macro of {args.instances}")
    clocks = args.clock or ["clk", "reg_clk"]
    if absent := [port for port in clocks if netlist.ports.get(port) != "input"]:
        raise Failure(f"the netlist has no input port {absent[0]}")

    # Units
    clock_buffers, _ = trace(netlist, clocks, through_gates=True)
    powered = [instance for instance in rows if instance in netlist.cells and
               (netlist.cells[instance][1] or rows[instance][4] > 0)]
    unit, how = assign_units(netlist, powered, clock_buffers)

    # Power by unit and part
    parts = ("storage", "clock gates", "clock tree", "macro model", "macro stated", "other")
    table = collections.defaultdict(lambda: dict.fromkeys(parts, 0.0))
    count, leakage = collections.Counter(), 0.0
    for instance in powered:
        cell, _, _, leak, total = rows[instance]
        name = unit.get(instance, "(none)")
        count[name] += 1
        leakage += leak
        part = ("macro model" if instance in macros else "clock tree" if name == "clock tree" else
                "storage" if cell.startswith(STORAGE) else "clock gates" if cell.startswith("ICG") else "other")
        table[name][part] += total
        if instance in macros:
            table[name]["macro stated"] += stated[cell] / 1e3
    mw = lambda watts: f"{watts * 1e3:.2f}"
    order = sorted(table, key=lambda name: (name in ("spares", "clock tree", "(none)"), name == "(none)", name))
    sums = {part: sum(table[name][part] for name in table) for part in parts}
    total = sum(sums.values())
    lines = [[name, count[name], *map(mw, table[name].values()), mw(sum(table[name].values()))] for name in order]
    lines.append(["total", sum(count.values()), *map(mw, sums.values()), mw(total)])
    out = [rst_table(["unit", "cells", *parts, "total"], lines), ""]

    # Power by part
    summary = [["SRAMs, stated power", sums["macro stated"]], ["SRAMs, Liberty model", sums["macro model"]],
               ["flip-flops, latches and clock gates", sums["storage"] + sums["clock gates"]],
               ["clock tree", sums["clock tree"]], ["other logic", sums["other"]],
               ["total", total], ["of which leakage, all cells", leakage]]
    out += [rst_table(["part", "mW"], [[part, mw(watts)] for part, watts in summary]), ""]
    out.append(f"Instances read: {len(rows)}, of which {len(rows) - len(powered)} are fill, tap or decap cells "
               f"without connections or power.\nCells assigned by instance name: {how['instance name']}, to "
               f"spares: {how['spares']}, to the clock tree: {how['clock tree']}.\nCells assigned by connection: "
               f"{how['output net name'] + how['loads'] + how['drivers']} ({how['output net name']} by output net "
               f"name, {how['loads']} by loads, {how['drivers']} by drivers).\nCells without a unit: {count['(none)']}.")
    if signed is not None:
        if abs(total * 1e3 - signed) > 0.01:
            raise Failure(f"the table adds up to {total * 1e3:.3f} mW but {args.report} has power_mw {signed:.3f} mW")
        out.append(f"The total agrees with power_mw in {args.report} ({signed:.2f} mW).")
    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_table: {failure}")
