#!/usr/bin/env python3
"""Enable duty of every clock gate and the share of flip-flops behind a gate, from the workload's activity.

Reads the final netlist and the sign-off activity file, whose lines are set "::so::activity(NAME)" {TOGGLES DUTY}
with NAME a port, a net or INSTANCE.PIN and TOGGLES per second. Writes to stdout or --output a table of the
clock gates (ICG*) by unit and name, a summary by gate group with the indices collapsed
(u_pipe0.g_context[*].u_gate), a table by clock port, and the totals of flip-flops, flip-flops behind a gate,
their share, gates, and the mean enable duty weighted by flip-flops.

The enable duty is the duty of the gate's ENA pin, or of the net on it where the file names nets. Other pins of
that net are not used, so a gap in the file is seen. GCLK is traced through buffers and inverters to
flip-flops (DFF*, SDF* at CLK), macros (fakeram_* at clk) and further gates, and the clock ports (clk and
reg_clk unless --clock is given) the same way for the flip-flops without a gate.

--max-duty PATTERN=DUTY bounds the enable duty of every gate whose name matches the glob PATTERN (the first
matching bound applies); the report then lists each bound with its gates and worst duty, and the script fails
on a gate over its bound, and on a bound that matches no gate.

Exits with 1 and a one-line reason on a missing file, an activity line that cannot be read, a gate pin (ENA,
CLK, GCLK, SE) without an activity entry, a gate whose clock stands still, a gate whose GCLK reaches no
flip-flop, macro or gate, and a netlist without a clock gate.
"""
import argparse
import collections
import fnmatch
import re
import sys

from power_table import Failure, read_netlist, rst_table, trace

ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOPS = ("DFF", "SDF")


def read_activity(path):
    """{name: (toggles per second, duty)}, with the Tcl escapes taken out of the names."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the activity file {path}: {error.strerror}")
    activity = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := ENTRY.match(line):
            name = re.sub(r"\\(.)", r"\1", match[1])
            try:
                toggles, duty = float(match[2]), float(match[3])
            except ValueError:
                raise Failure(f"{path} line {number}: the activity of {name} is not a pair of numbers")
            if not (0 <= toggles < float("inf") and -1e-6 <= duty <= 1 + 1e-6):
                raise Failure(f"{path} line {number}: the activity of {name} is out of range")
            if name in activity:
                raise Failure(f"{path} line {number}: {name} is given twice")
            activity[name] = (toggles, duty)
            continue
        # The loop that applies the entries closes the file.
        rest = "\n".join(lines[number - 1:])
        if line.startswith("foreach ") and rest.count("{") == rest.count("}") and 'set "::so::' not in rest:
            break
        raise Failure(f"{path} line {number}: cannot read '{line[:60]}'")
    if not activity:
        raise Failure(f"{path}: no activity entries")
    return activity


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("activity", help="the sign-off activity file of the same netlist")
    parser.add_argument("--clock", action="append", metavar="PORT", help="clock port (default clk and reg_clk)")
    parser.add_argument("--output", help="file to write instead of stdout")
    parser.add_argument("--max-duty", action="append", default=[], metavar="PATTERN=DUTY",
                        help="bound on the enable duty of the gates that match PATTERN")
    args = parser.parse_args()
    bounds = []
    for entry in args.max_duty:
        pattern, _, value = entry.rpartition("=")
        try:
            bounds.append((pattern, float(value)))
        except ValueError:
            raise Failure(f"--max-duty {entry} is not PATTERN=DUTY") from None
        if not pattern:
            raise Failure(f"--max-duty {entry} has no pattern")
    activity = read_activity(args.activity)
    netlist = read_netlist(args.netlist)
    clocks = args.clock or ["clk", "reg_clk"]
    if absent := [port for port in clocks if netlist.ports.get(port) != "input"]:
        raise Failure(f"the netlist has no input port {absent[0]}")
    gates = sorted((name for name, (master, _) in netlist.cells.items() if master.startswith("ICG")),
                   key=lambda name: (name.split(".")[0] if "." in name else "", natural(name)))
    if not gates:
        raise Failure(f"{args.netlist} has no clock gate (ICG*)")

    def pin_activity(cell, pin):
        nets = netlist.cells[cell][1].get(pin) or ["(unconnected)"]
        for key in (f"{cell}.{pin}", nets[0]):
            if key in activity:
                return activity[key]
        raise Failure(f"no activity entry for {cell}.{pin} or its net {nets[0]} in {args.activity}")

    def sinks_of(nets):
        flops, macros, behind, other = [], [], [], []
        for cell, pin in trace(netlist, nets, through_gates=False)[1]:
            master = netlist.cells[cell][0] if cell else ""
            if master.startswith(FLOPS) and pin == "CLK":
                flops.append(cell)
            elif master.startswith("fakeram_") and pin == "clk":
                macros.append(cell)
            elif master.startswith("ICG") and pin == "CLK":
                behind.append(cell)
            else:
                other.append(f"{cell or 'port'}.{pin}")
        return flops, macros, behind, other

    # Gates
    rows, strays, scan = [], [], 0
    for gate in gates:
        _, enable = pin_activity(gate, "ENA")
        clock, gated = pin_activity(gate, "CLK")[0], pin_activity(gate, "GCLK")[0]
        scan += pin_activity(gate, "SE")[1] > 0
        if clock <= 0:
            raise Failure(f"the clock of {gate} stands still in the workload")
        flops, macros, behind, other = sinks_of(netlist.cells[gate][1].get("GCLK", []))
        if not (flops or macros or behind):
            raise Failure(f"GCLK of {gate} reaches no flip-flop, macro or gate")
        strays += [f"{gate}: {name}" for name in other]
        rows.append((gate, enable, gated / clock, len(flops), len(macros), len(behind)))

    # Clock ports
    gated_flops = sum(row[3] for row in rows)
    ports, reached = [], set()
    for port in clocks:
        flops, macros, behind, other = sinks_of([port])
        reached.update(flops)
        strays += [f"{port}: {name}" for name in other]
        ports.append([port, len(flops), len(macros), len(behind)])
    reached.update(flop for gate in gates for flop in sinks_of(netlist.cells[gate][1].get("GCLK", []))[0])
    unclocked = sum(1 for name, (master, _) in netlist.cells.items() if master.startswith(FLOPS) and name not in reached)
    ungated = sum(port[1] for port in ports)
    if not ungated + gated_flops:
        raise Failure(f"no flip-flop of {args.netlist} is reached from {' or '.join(clocks)}")

    # Report
    out = [rst_table(["clock gate", "enable duty", "GCLK/CLK", "flip-flops", "macros", "further gates"],
                     [[gate, f"{enable:.3f}", f"{ratio:.3f}", flops, macros, behind]
                      for gate, enable, ratio, flops, macros, behind in rows]), ""]
    groups = collections.defaultdict(list)
    for row in rows:
        groups[re.sub(r"\[\d+\]", "[*]", row[0])].append(row)
    out += [rst_table(["gate group", "gates", "flip-flops", "mean duty", "min duty", "max duty"],
                      [[group, len(members), sum(row[3] for row in members),
                        f"{sum(row[1] for row in members) / len(members):.3f}",
                        f"{min(row[1] for row in members):.3f}", f"{max(row[1] for row in members):.3f}"]
                       for group, members in groups.items()]), ""]
    out += [rst_table(["clock port", "flip-flops without a gate", "macros without a gate", "gates"], ports), ""]
    weighted = sum(row[1] * row[3] for row in rows) / gated_flops if gated_flops else 0.0
    out.append(f"Flip-flops in all: {ungated + gated_flops}\n"
               f"Flip-flops behind a gate: {gated_flops}\n"
               f"Share behind a gate: {100 * gated_flops / (ungated + gated_flops):.1f} %\n"
               f"Gates: {len(gates)}\n"
               f"Mean enable duty, weighted by flip-flops: {weighted:.3f}")
    if unclocked:
        out.append(f"Flip-flops reached from no clock port: {unclocked} (not counted above).")
    if scan:
        out.append(f"Scan enable is not held low at {scan} gates in the workload.")
    if strays:
        out.append(f"Clock loads that are no flip-flop, macro or gate: {len(strays)}, first {strays[0]}.")
    over = []
    if bounds:
        bound_rows = []
        for pattern, limit in bounds:
            members = [row for row in rows
                       if next((p for p, _ in bounds if fnmatch.fnmatchcase(row[0], p)), None) == pattern]
            if not members:
                raise Failure(f"--max-duty {pattern} matches no clock gate")
            worst = max(members, key=lambda row: row[1])
            over += [f"{row[0]} has an enable duty of {row[1]:.3f}, over its bound of {limit:.3f} ({pattern})"
                     for row in members if row[1] > limit]
            bound_rows.append([pattern, len(members), f"{limit:.3f}", f"{worst[1]:.3f}", worst[0]])
        out += ["", rst_table(["bound", "gates", "max duty", "worst duty", "worst gate"], bound_rows)]
    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if over:
        raise Failure(f"{len(over)} gates over their duty bound: {over[0]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"gate_duty: {failure}")
