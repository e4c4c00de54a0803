#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import OUTPUT_PINS, Netlist

KIT_CELL = re.compile(r"^([A-Za-z0-9]+_ASAP7_75t)_(L|R|SL)$")
INSTANCE_LINE = re.compile(r"(?m)^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()")
IOPATH = re.compile(r"^\s*\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) ((?:\([^()]*\)\s*)+)\)(\)?)\s*$")
COND = re.compile(r"^\s*\(COND .*$")
INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$")
VALUE = re.compile(r"\(([^()]*)\)")
CONSTANT = re.compile(r"^\d+'[bhdBHD]")


def flat_name(name):
    """Icarus splits SDF paths at every dot, escaped or not, so the dots inside the flat names become '__'."""
    return name.replace("\\.", "__").replace(".", "__")


def plain_name(name):
    return name.replace("\\", "")


def rvt(cell):
    match = KIT_CELL.match(cell)
    return f"{match.group(1)}_R" if match else cell


def merge(values):
    """Widest triple over the conditions: smallest of the minima, largest of the maxima."""
    merged = []
    for position in zip(*values):
        low = [float(text.split(":")[0]) for text in position if text.split(":")[0]]
        high = [float(text.split(":")[-1]) for text in position if text.split(":")[-1]]
        merged.append(f"({min(low):.4f}::{max(high):.4f})" if low and high else "()")
    return " ".join(merged)


def fanin(netlist, roots):
    """Every instance with a path to a root cell, through data, clock and enable pins alike."""
    found = set()
    pending = list(roots)
    while pending:
        name = pending.pop()
        if name in found:
            continue
        if name not in netlist.instances:
            raise ValueError(f"no instance {name} in the netlist")
        found.add(name)
        for pin, net in netlist.instances[name].pins.items():
            while pin not in OUTPUT_PINS and net is not None and not CONSTANT.match(net):
                driver = netlist.driver(net)
                if driver is None or driver[0] == "multiple":
                    raise ValueError(f"net {net} at {name}/{pin} has no single driver")
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                if driver[0] != "port":
                    pending.append(driver[0].name)
                break
    return {name.replace(".", "__") for name in found}


def rename_netlist(text):
    """Renames the instances and returns the new text and a map from instance to cell."""
    names = set(re.findall(r"\\(\S+)", text)) | set(re.findall(r"(?<![\\\w$.])([A-Za-z_][\w$]*)", text))
    cells = {}
    renamed = {}

    def replace(match):
        indent, cell, space, name, rest = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            return match.group(0)
        name = name.lstrip("\\")
        new = name.replace(".", "__")
        if new != name and (new in names or renamed.setdefault(new, name) != name):
            raise ValueError(f"renamed instance {name} collides with {new}")
        cells[new] = cell
        return f"{indent}{cell}{space}\\{new}{rest}"

    return INSTANCE_LINE.sub(replace, text), cells, len(renamed)


class Converter:
    def __init__(self, cells, scope, netlist):
        self.cells = cells
        self.scope = scope
        self.netlist = netlist
        self.original = {name.replace(".", "__"): name for name in netlist.instances}
        self.out = []
        self.counts = collections.Counter()
        self.merged = collections.Counter()
        self.macro_paths = collections.Counter()
        self.macro_wires = collections.Counter()
        self.outside = collections.Counter()
        self.unconnected = []

    def instance_of(self, pin, number):
        if "/" not in pin:
            return None
        instance = plain_name(flat_name(pin.rsplit("/", 1)[0]))
        if instance not in self.cells:
            raise ValueError(f"line {number}: instance of {pin} is not in the netlist")
        return instance

    def net_of(self, pin):
        """The net of a port or of a scalar cell pin, followed through assignments, or None."""
        if "/" in pin:
            instance, name = pin.rsplit("/", 1)
            net = self.netlist.instances[self.original[plain_name(flat_name(instance))]].pins.get(name)
        else:
            net = plain_name(pin)
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
        return net

    def connected(self, source, sink):
        if "[" in source.rsplit("/", 1)[-1] or "[" in sink.rsplit("/", 1)[-1]:
            return True
        return self.net_of(source) is not None and self.net_of(source) == self.net_of(sink)

    def convert(self, lines):
        cell = None
        body = []
        entries = 0
        skipped = False
        section = None
        pending_cond = False
        plain = set()
        conditional = collections.OrderedDict()
        header = True
        in_cell = False
        in_delay = False

        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if header:
                if stripped.startswith("(TIMESCALE") and stripped != "(TIMESCALE 1ps)":
                    raise ValueError(f"line {number}: expected (TIMESCALE 1ps), found {stripped}")
                if stripped == "(CELL":
                    header = False
                else:
                    self.out.append(line)
                    continue

            # TIMING CHECKS
            # Icarus has no timing checks, so the kit's notifiers never change.
            if section == "TIMINGCHECK":
                if stripped == ")":
                    section = None
                elif stripped.startswith("(") and stripped.count("(") == stripped.count(")"):
                    self.counts["timing checks"] += 1
                else:
                    raise ValueError(f"line {number}: unread timing check: {stripped}")
                continue

            if stripped == "(CELL" and not in_cell:
                cell = None
                body = [line]
                entries = 0
                skipped = False
                in_cell = True
            elif stripped.startswith("(CELLTYPE "):
                cell = stripped[len('(CELLTYPE "'):-2]
                body.append(line.replace(cell, rvt(cell)))
            elif stripped.startswith("(INSTANCE"):
                instance = flat_name(stripped[len("(INSTANCE"):-1].strip())
                if instance and plain_name(instance) not in self.cells:
                    raise ValueError(f"line {number}: instance {instance} is not in the netlist")
                if instance and self.scope is not None and plain_name(instance) not in self.scope:
                    self.outside["cells"] += 1
                    skipped = True
                body.append(f"  (INSTANCE {instance})\n" if instance else line)
            elif stripped == "(DELAY" and in_cell:
                body.append(line)
                in_delay = True
            elif stripped == "(ABSOLUTE":
                body.append(line)
                section = "ABSOLUTE"
                plain = set()
                conditional = collections.OrderedDict()
            elif stripped == "(TIMINGCHECK":
                section = "TIMINGCHECK"
            elif section == "ABSOLUTE" and COND.match(line):
                pending_cond = True
            elif section == "ABSOLUTE" and IOPATH.match(line):
                source, sink, values, extra = IOPATH.match(line).groups()
                if pending_cond != bool(extra):
                    raise ValueError(f"line {number}: unread IOPATH: {stripped}")
                if skipped:
                    pass
                elif not KIT_CELL.match(cell):
                    self.macro_paths[cell] += 1
                elif pending_cond:
                    conditional.setdefault((source, sink), []).append(VALUE.findall(values))
                    self.counts["conditions"] += 1
                else:
                    plain.add((source, sink))
                    body.append(line)
                    entries += 1
                    self.counts["paths"] += 1
                pending_cond = False
            elif section == "ABSOLUTE" and INTERCONNECT.match(line):
                start, source, sink, rest = INTERCONNECT.match(line).groups()
                self.instance_of(source, number)
                target = self.instance_of(sink, number)
                if self.scope is not None and target not in self.scope:
                    self.outside["interconnects"] += 1
                elif target and not KIT_CELL.match(self.cells[target]):
                    self.macro_wires[self.cells[target]] += 1
                elif not self.connected(source, sink):
                    self.unconnected.append(f"{source} {sink}")
                else:
                    body.append(f"{start}{flat_name(source)} {flat_name(sink)}{rest}\n")
                    entries += 1
                    self.counts["interconnects"] += 1
            elif stripped == ")" and section == "ABSOLUTE":
                # CONDITIONAL PATHS
                # Icarus cannot read COND. A plain IOPATH applies to every path between the same
                # pins, so the plain path written for each pin pair stands for all conditions.
                # Pairs with conditional paths alone (XOR and XNOR) get the widest of them.
                for (source, sink), values in conditional.items():
                    if (source, sink) not in plain and not skipped:
                        body.append(f"    (IOPATH {source} {sink} {merge(values)})\n")
                        entries += 1
                        self.merged[rvt(cell)] += 1
                body.append(line)
                section = None
            elif stripped == ")" and in_delay:
                body.append(line)
                in_delay = False
            elif stripped == ")" and in_cell:
                body.append(line)
                in_cell = False
                if entries and not skipped:
                    self.out.extend(body)
                    self.counts["cells"] += 1
            elif stripped == ")" and cell is not None:
                self.out.append(line)
                cell = None
            else:
                raise ValueError(f"line {number}: unread line: {stripped}")
        if header or section or in_cell or cell is not None:
            raise ValueError("the SDF ends early")


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist and an SDF that Icarus Verilog can annotate.")
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--sdf-out", required=True)
    parser.add_argument("--fanin-of", nargs="+", metavar="INSTANCE",
                        help="annotate only the cells in the fan-in of these instances")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        scope = fanin(netlist, options.fanin_of) if options.fanin_of else None
        text, cells, renamed = rename_netlist(open(options.netlist).read())
        converter = Converter(cells, scope, netlist)
        with open(options.sdf) as sdf:
            converter.convert(sdf.readlines())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Icarus ignores the SDF's TIMESCALE. It scales IOPATH delays by the time unit of the cell
    # and INTERCONNECT delays by that of the testbench, so every module is given ps.
    with open(options.netlist_out, "w") as file:
        file.write("`timescale 1ps / 1fs\n")
        file.write(text)
    with open(options.sdf_out, "w") as file:
        file.writelines(converter.out)

    counts = converter.counts
    print(f"instances renamed: {renamed}")
    print(f"annotated: {counts['cells']} cells, {counts['paths']} paths, {counts['interconnects']} interconnects")
    print(f"dropped: {counts['conditions']} conditional paths, {counts['timing checks']} timing checks")
    if scope is not None:
        print(f"fan-in of {', '.join(options.fanin_of)}: {len(scope)} cells")
        print(f"left at zero delay outside the fan-in: {converter.outside['cells']} cells, "
              f"{converter.outside['interconnects']} interconnects")
    for cell, count in sorted(converter.merged.items()):
        print(f"conditional paths merged: {cell}, {count} pin pairs")
    for cell, count in sorted(converter.macro_paths.items()):
        print(f"not annotated: {cell}, {count} paths, its model has no specify block")
    for cell, count in sorted(converter.macro_wires.items()):
        print(f"not annotated: {cell}, {count} interconnects to its pins, as Icarus cannot insert some of them")
    for wire in converter.unconnected:
        print(f"not annotated: interconnect {wire}, which the netlist does not connect")
    return 0


if __name__ == "__main__":
    sys.exit(main())
