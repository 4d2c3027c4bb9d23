#!/usr/bin/env python3
"""Functional patch from two synthesized netlists, for flow/eco1.tcl.

python3 eco/cones.py OLD.v NEW.v --out PATCH.tcl [--report REPORT.txt]
"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^DFF[HL]QNx[123]_ASAP7_75t_S?L$")
GATE = re.compile(r"^ICGx[12]_ASAP7_75t_L$")
MACRO = re.compile(r"^(fake|thermal_sensor)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}


class Netlist:
    """Flat Yosys netlist: cells, their pins, ports and net aliases."""

    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                widths[name] = bits
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.alias[clean(left)] = clean(right)
        cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell_pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net:
                    pins[pin] = clean(net)
            name = clean(name)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in OUTPUT_PINS or (MACRO.match(master) and not self.is_macro_input(master, pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_macro_input(master, pin):
        if master.startswith("thermal_sensor"):
            return pin in ("clk", "enable", "trim")
        return not pin.startswith("rd_out")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def clean(name):
    """Netlist spelling to the plain name: no escape, bit select joined."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


def register_name(cell):
    """Register name without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


class Cones:
    """Signature of the logic behind each net, up to registers, ports and macros."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if re.match(r"^\d+'[hb]", net):
            return f"const:{net}"
        if net in netlist.inputs:
            return f"port:{net}"
        if net not in netlist.driver:
            return f"open:{net}"
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if FLOP.match(master):
            return f"reg:{register_name(cell)}:{pin}"
        if MACRO.match(master):
            return f"macro:{cell}:{pin}"
        return None

    def sign(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                continue
            cell, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = sorted((pin, self.netlist.resolve(value)) for pin, value in pins.items() if pin not in OUTPUT_PINS)
            if not expanded:
                stack.append((current, True))
                stack.extend((value, False) for _, value in inputs if value not in self.memo)
                continue
            text = master.split("_ASAP7")[0] + "." + out_pin + "(" + ",".join(f"{pin}={self.memo[value]}" for pin, value in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:16]
        return self.memo[net]


def endpoints(netlist):
    """Register inputs, gate enables, macro inputs and output ports."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if FLOP.match(master) and "D" in pins:
            found[f"reg:{register_name(cell)}:D"] = (cell, "D", pins["D"])
        elif GATE.match(master):
            found[f"gate:{cell}:ENA"] = (cell, "ENA", pins.get("ENA"))
        elif MACRO.match(master):
            for pin, net in pins.items():
                if netlist.is_macro_input(master, pin):
                    found[f"macro:{cell}:{pin}"] = (cell, pin, net)
    for port in netlist.outputs:
        found[f"out:{port}"] = (None, None, port)
    return found


def named(net):
    return not re.match(r"^_\d+_$", net) and not re.match(r"^\d+'", net)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--changed", nargs="*", default=[], help="endpoints whose logic the patch changes")
    parser.add_argument("--database-netlist", required=True, help="netlist written from the database to be patched")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database_nets = set()
    for line in open(args.database_netlist):
        match = re.match(r"^\s*wire\s+(\[\d+:\d+\]\s*)?(\S+(?:\s+\[\d+\])?)\s*;", line)
        if match and not match.group(1):
            database_nets.add(clean(match.group(2)))

    old, new = Netlist(args.old), Netlist(args.new)
    old_cones, new_cones = Cones(old), Cones(new)
    old_ends, new_ends = endpoints(old), endpoints(new)

    # endpoints to copy: new registers, and those named as changed
    old_registers = {register_name(cell) for cell, (master, _) in old.cells.items() if FLOP.match(master)}
    new_flops = []
    for cell, (master, pins) in sorted(new.cells.items()):
        name = register_name(cell)
        if FLOP.match(master) and name not in old_registers and named(name):
            new_flops.append(cell)
    targets = [(f"reg:{register_name(cell)}:D", new.cells[cell][1]["D"]) for cell in new_flops]
    for key in args.changed:
        if key not in new_ends or key not in old_ends:
            sys.exit(f"cones: endpoint {key} is not in both netlists")
        if new_cones.sign(new_ends[key][2]) == old_cones.sign(old_ends[key][2]):
            print(f"cones: note, {key} has the same structure in both netlists")
        targets.append((key, new_ends[key][2]))

    # A net of the new netlist whose logic reads the same as that of a net of
    # the old one, found in the database by name, is taken from there, so the
    # copy stops at it. Named nets go first.
    known = {}
    for net in sorted(old.driver, key=lambda net: (not named(net), net)):
        if net in database_nets:
            known.setdefault(old_cones.sign(net), net)
    new_flop_names = {register_name(cell) for cell in new_flops}
    leaves, cells, nets = {}, {}, []

    def visit(net):
        net = new.resolve(net)
        if net in leaves or net in nets:
            return
        leaf = new_cones.leaf(net)
        if leaf is not None:
            if leaf.startswith("reg:") and leaf.split(":")[1] in new_flop_names:
                nets.append(net)
            elif leaf.startswith("reg:") and not named(leaf.split(":")[1]):
                sys.exit(f"cones: {net} comes from an unnamed register")
            elif leaf.startswith("open:"):
                sys.exit(f"cones: {net} has no driver")
            else:
                leaves[net] = leaf
            return
        if new_cones.sign(net) in known:
            leaves[net] = f"net:{known[new_cones.sign(net)]}"
            return
        cell, _ = new.driver[net]
        nets.append(net)
        if cell in cells:
            return
        master, pins = new.cells[cell]
        cells[cell] = (master, pins)
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                visit(value)

    for key, net in targets:
        visit(net)
    for cell in new_flops:
        nets.append(new.resolve(new.cells[cell][1]["QN"]))

    # clock of each new flop: a register of the old netlist on the same net
    clocks = {}
    for cell in new_flops:
        clock = new.resolve(new.cells[cell][1]["CLK"])
        siblings = [register_name(load) for load, pin in new.loads[clock]
                    if pin == "CLK" and FLOP.match(new.cells[load][0]) and register_name(load) in old_registers]
        if not siblings:
            sys.exit(f"cones: no register of release 1.0 shares the clock of {cell}")
        name = register_name(cell)
        siblings.sort(key=lambda other: (-len(os.path.commonprefix([name, other])), other))
        clocks[cell] = siblings

    names = {}
    for index, net in enumerate(dict.fromkeys(nets)):
        names[net] = f"eco1_net_{index}"
    for net, leaf in leaves.items():
        names[net] = leaf

    with open(args.out, "w") as out:
        out.write("# Generated by eco/cones.py from the two synthesized netlists\n")
        out.write(f"set eco_nets {tcl(' '.join(names[net] for net in dict.fromkeys(nets)))}\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"  {tcl(leaf)}\n")
        out.write("}\nset eco_cells {\n")
        for index, (cell, (master, pins)) in enumerate(sorted(cells.items())):
            connections = " ".join(f"{pin} {tcl(names[new.resolve(value)])}" for pin, value in sorted(pins.items()))
            out.write(f"  {{eco1_cell_{index} {master} {tcl(connections)}}}\n")
        out.write("}\nset eco_flops {\n")
        for cell in new_flops:
            master, pins = new.cells[cell]
            siblings = " ".join(tcl(sibling) for sibling in clocks[cell])
            out.write(f"  {{{tcl(cell)} {master} {{{siblings}}} {tcl(names[new.resolve(pins['D'])])} {tcl(names[new.resolve(pins['QN'])])}}}\n")
        out.write("}\nset eco_changed {\n")
        for key in args.changed:
            out.write(f"  {{{tcl(key)} {tcl(names[new.resolve(new_ends[key][2])])}}}\n")
        out.write("}\n")

    print(f"cones: {len(new_flops)} new registers, {len(args.changed)} changed endpoints, "
          f"{len(cells)} cells copied, {len(leaves)} leaf nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
