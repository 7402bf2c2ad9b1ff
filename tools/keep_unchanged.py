#!/usr/bin/env python3
"""Netlist of a later stepping that keeps the frozen stepping's cells wherever
the sources leave a compare point's logic alone.

Each input pin of a register, clock gate or macro and each output bit keeps
its cone of the frozen netlist where its cone in the elaborated sources is
the same in both steppings, and takes the new synthesis's cone elsewhere.
"""
import argparse
import collections
import json
import re
import sys
import threading

BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor"}


def read_module(path, top):
    with open(path) as file:
        return json.load(file)["modules"][top]


def read_record(path):
    sources = collections.defaultdict(list)
    pins = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            source, _, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
            if instance == "-":
                continue
            sources[instance].append(source)
            pins[instance] = (pin, polarity)
    return sources, pins


def output_drivers(cells):
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, pin, index)
    return drivers


def input_bits(module):
    bits = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                bits[bit] = (port, index)
    return bits


class Sources:
    def __init__(self, module, record, table):
        self.module = module
        self.cells = module["cells"]
        self.table = table
        self.drivers = output_drivers(self.cells)
        self.inputs = input_bits(module)
        self.named = {}
        names = collections.defaultdict(list)
        for net, info in module["netnames"].items():
            bits = info["bits"]
            for index, bit in enumerate(bits):
                keys = [f"{net}[{index}]"] + ([net] if len(bits) == 1 else [])
                for key in keys:
                    self.named.setdefault(key, bit)
                    names[bit].append(key)

        # a register bit goes by the name that the record gives it
        recorded = set()
        for listed in record.values():
            recorded.update(listed)
        self.register_names = {}
        for bit, keys in names.items():
            listed = sorted(key for key in keys if key in recorded)
            self.register_names[bit] = listed[0] if listed else min(keys)
        self.numbers = {}

    def number(self, item):
        return self.table.setdefault(item, len(self.table))

    def bit(self, bit):
        if not isinstance(bit, int):
            return self.number(("constant", bit))
        if bit not in self.numbers:
            if bit in self.inputs:
                value = self.number(("input",) + self.inputs[bit])
            elif bit not in self.drivers:
                value = self.number(("undriven", bit))
            else:
                value = self.cell_output(bit, *self.drivers[bit])
            self.numbers[bit] = value
        return self.numbers[bit]

    def cell_output(self, bit, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        links = cell["connections"]
        if kind == "$dff":
            return self.number(("register", self.register_names[bit]))
        if not kind.startswith("$"):
            return self.number(("box", name, pin, index))
        parameters = tuple(sorted(cell["parameters"].items()))
        signed = cell["parameters"].get("A_SIGNED", "0").strip("0") != ""

        def operand(name, position):
            bits = links[name]
            if position < len(bits):
                return self.bit(bits[position])
            return self.bit(bits[-1]) if signed else self.bit("0")

        # bitwise cells by bit, so that a changed bit of a word spares the others
        if kind in BITWISE:
            return self.number((kind, parameters, tuple(operand(name, index) for name in sorted(links) if name != "Y")))
        if kind == "$mux":
            return self.number((kind, parameters, operand("A", index), operand("B", index), self.bit(links["S"][0])))
        if kind == "$pmux":
            width = len(links["A"])
            cases = tuple(self.bit(links["B"][case * width + index]) for case in range(len(links["S"])))
            return self.number((kind, parameters, operand("A", index), cases, tuple(self.bit(bit) for bit in links["S"])))
        operands = tuple(
            (name, tuple(self.bit(bit) for bit in bits))
            for name, bits in sorted(links.items())
            if cell["port_directions"].get(name) == "input"
        )
        return self.number((kind, parameters, operands, index))

    def register(self, source, pin):
        bit = self.named.get(source)
        if bit is None or bit not in self.drivers or pin not in ("D", "CLK"):
            return None
        name, output, index = self.drivers[bit]
        cell = self.cells[name]
        if cell["type"] != "$dff" or output != "Q":
            return None
        if pin == "D":
            return self.bit(cell["connections"]["D"][index])
        return self.bit(cell["connections"]["CLK"][0])

    def box(self, name, pin, index):
        cell = self.cells.get(name)
        if cell is None or pin not in cell["connections"]:
            return None
        return self.bit(cell["connections"][pin][index])

    def port(self, name, index):
        info = self.module["ports"].get(name)
        return None if info is None else self.bit(info["bits"][index])

    def cone(self, point, record):
        if point[0] == "port":
            return self.port(point[1], point[2])
        _, name, pin, index = point
        if name not in record:
            return self.box(name, pin, index)
        cones = []
        for source in sorted(record[name]):
            cone = self.register(source, pin)
            if cone is None:
                return None
            cones.append((source, cone))
        return tuple(cones)


def clocked(cell):
    return any(pin == "CLK" or pin.endswith("clk") for pin in cell["port_directions"])


class Netlist:
    def __init__(self, module, record):
        self.module = module
        self.cells = module["cells"]
        self.sources, self.pins = record
        self.drivers = output_drivers(self.cells)
        self.inputs = input_bits(module)
        self.state = {name for name, cell in self.cells.items() if clocked(cell)}
        self.names = {}
        for net, info in module["netnames"].items():
            if len(info["bits"]) == 1 and isinstance(info["bits"][0], int):
                self.names.setdefault(info["bits"][0], net)

    def points(self):
        for name in sorted(self.state):
            cell = self.cells[name]
            for pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][pin] == "input":
                    for index in range(len(bits)):
                        yield ("cell", name, pin, index)
        for port, info in sorted(self.module["ports"].items()):
            if info["direction"] == "output":
                for index in range(len(info["bits"])):
                    yield ("port", port, index)


def choose(frozen, fresh, frozen_sources, fresh_sources):
    choice = {}
    for point in fresh.points():
        kept = False
        if point[0] == "port" or point[1] in frozen.cells:
            name = point[1]
            same_register = point[0] == "port" or (
                sorted(frozen.sources.get(name, [])) == sorted(fresh.sources.get(name, []))
                and frozen.pins.get(name) == fresh.pins.get(name)
            )
            if same_register:
                before = frozen_sources.cone(point, frozen.sources)
                after = fresh_sources.cone(point, fresh.sources)
                kept = before is not None and before == after
        choice[point] = "frozen" if kept else "fresh"
    return choice


class Splice:
    def __init__(self, frozen, fresh, choice, prefix):
        self.frozen = frozen
        self.fresh = fresh
        self.choice = choice
        self.prefix = prefix
        self.cells = {}
        self.outputs = {}
        self.copied = set()
        self.pending = []

    def renamed(self, name):
        match = re.fullmatch(r"_(\d+)_", name)
        if match:
            return f"_{self.prefix}_{match.group(1)}_"
        return f"{self.prefix}_{name}"

    def netlist_of(self, origin):
        return self.frozen if origin == "frozen" else self.fresh

    def from_fresh(self, bit):
        """the net of the spliced netlist for a net of the new synthesis"""
        if not isinstance(bit, int):
            return bit
        if bit in self.fresh.inputs:
            port, index = self.fresh.inputs[bit]
            return ("frozen", self.frozen.module["ports"][port]["bits"][index])
        if bit not in self.fresh.drivers:
            return ("fresh", bit)
        name, pin, index = self.fresh.drivers[bit]
        if name in self.fresh.state:
            if self.cells[name][0] == "frozen":
                return ("frozen", self.frozen.cells[name]["connections"][pin][index])
            return ("fresh", bit)
        if name not in self.copied:
            self.copied.add(name)
            self.pending.append(name)
        return ("fresh", bit)

    def build(self):
        frozen, fresh = self.frozen, self.fresh

        # registers, clock gates and macros: the frozen cell where there is one
        for name in sorted(fresh.state):
            origin = "frozen" if name in frozen.cells else "fresh"
            self.cells[name] = (origin, name, {})
        for name, (origin, _, links) in self.cells.items():
            cell = self.netlist_of(origin).cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    links[pin] = [(origin, bit) if isinstance(bit, int) else bit for bit in bits]
        for name, (origin, _, links) in list(self.cells.items()):
            cell = self.netlist_of(origin).cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                nets = []
                for index, bit in enumerate(bits):
                    if self.choice[("cell", name, pin, index)] == "frozen":
                        nets.append(("frozen", bit) if isinstance(bit, int) else bit)
                    else:
                        nets.append(self.from_fresh(fresh.cells[name]["connections"][pin][index]))
                links[pin] = nets

        # outputs
        for port, info in fresh.module["ports"].items():
            if info["direction"] != "output":
                continue
            nets = []
            for index, bit in enumerate(info["bits"]):
                if self.choice[("port", port, index)] == "frozen":
                    before = frozen.module["ports"][port]["bits"][index]
                    nets.append(("frozen", before) if isinstance(before, int) else before)
                else:
                    nets.append(self.from_fresh(bit))
            self.outputs[port] = nets

        # cones of the new synthesis, copied once
        while self.pending:
            name = self.pending.pop()
            cell = fresh.cells[name]
            links = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    links[pin] = [("fresh", bit) if isinstance(bit, int) else bit for bit in bits]
                else:
                    links[pin] = [self.from_fresh(bit) for bit in bits]
            self.cells[self.renamed(name)] = ("fresh", name, links)

        # frozen logic that some frozen net still needs
        needed = [
            net[1]
            for _, _, links in self.cells.values()
            for nets in links.values()
            for net in nets
            if isinstance(net, tuple) and net[0] == "frozen"
        ]
        needed += [net[1] for nets in self.outputs.values() for net in nets if isinstance(net, tuple) and net[0] == "frozen"]
        seen = set()
        while needed:
            bit = needed.pop()
            if bit in seen or bit in frozen.inputs or bit not in frozen.drivers:
                continue
            seen.add(bit)
            name = frozen.drivers[bit][0]
            if name in frozen.state:
                if name not in self.cells or self.cells[name][0] != "frozen":
                    raise SystemExit(f"kept logic reads {name}, which the new synthesis lacks")
                continue
            if name in self.cells:
                continue
            cell = frozen.cells[name]
            links = {}
            for pin, bits in cell["connections"].items():
                links[pin] = [("frozen", bit) if isinstance(bit, int) else bit for bit in bits]
                if cell["port_directions"][pin] == "input":
                    needed.extend(bit for bit in bits if isinstance(bit, int))
            self.cells[name] = ("frozen", name, links)


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write(splice, top, path, note):
    frozen, fresh = splice.frozen, splice.fresh
    ports = fresh.module["ports"]
    for port, info in ports.items():
        before = frozen.module["ports"].get(port)
        if before is None or before["direction"] != info["direction"] or len(before["bits"]) != len(info["bits"]):
            raise SystemExit(f"port {port} differs between the netlists")
    names = {}
    taken = set()
    wires = []

    def port_bit(port, index):
        return identifier(port) if len(ports[port]["bits"]) == 1 else f"{identifier(port)}[{index}]"

    for port, info in ports.items():
        if info["direction"] == "input":
            for index, bit in enumerate(frozen.module["ports"][port]["bits"]):
                names[("frozen", bit)] = port_bit(port, index)
    driven = set()
    for origin, name, links in splice.cells.values():
        cell = splice.netlist_of(origin).cells[name]
        for pin, nets in links.items():
            if cell["port_directions"][pin] == "output":
                driven.update(net for net in nets if isinstance(net, tuple))
    assigns = []
    for port, nets in splice.outputs.items():
        for index, net in enumerate(nets):
            if isinstance(net, tuple) and net in driven and net not in names:
                names[net] = port_bit(port, index)
            else:
                assigns.append((port_bit(port, index), net))

    def name_of(net):
        if not isinstance(net, tuple):
            return {"0": "1'b0", "1": "1'b1"}.get(net, "1'bx")
        if net not in names:
            origin, bit = net
            base = splice.netlist_of(origin).names.get(bit, f"n{bit}")
            name = base if origin == "frozen" else splice.renamed(base)
            while name in taken:
                name += "_"
            taken.add(name)
            names[net] = identifier(name)
            wires.append(names[net])
        return names[net]

    body = []
    for instance in sorted(splice.cells):
        origin, name, links = splice.cells[instance]
        cell = splice.netlist_of(origin).cells[name]
        pins = []
        for pin in cell["connections"]:
            nets = links[pin]
            text = name_of(nets[0]) if len(nets) == 1 else "{" + ", ".join(name_of(net) for net in reversed(nets)) + "}"
            pins.append(f"    .{pin}({text})")
        body.append(f"  {cell['type']} {identifier(instance)} (\n" + ",\n".join(pins) + "\n  );")
    for target, net in assigns:
        body.append(f"  assign {target} = {name_of(net)};")
    with open(path, "w") as file:
        file.write(f"/* generated-by: {note} */\n")
        file.write(f"module {top}(" + ", ".join(identifier(port) for port in ports) + ");\n")
        for port, info in ports.items():
            width = len(info["bits"])
            size = f"[{width - 1}:0] " if width > 1 else ""
            file.write(f"  {info['direction']} {size}{identifier(port)};\n")
        for wire in wires:
            file.write(f"  wire {wire};\n")
        file.write("\n".join(body) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen-netlist", required=True)
    parser.add_argument("--frozen-record", required=True)
    parser.add_argument("--frozen-sources", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--prefix", default="a1")
    parser.add_argument("--report", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    frozen_record = read_record(args.frozen_record)
    fresh_record = read_record(args.record)
    table = {}
    frozen_sources = Sources(read_module(args.frozen_sources, args.top), frozen_record[0], table)
    fresh_sources = Sources(read_module(args.sources, args.top), fresh_record[0], table)
    frozen = Netlist(read_module(args.frozen_netlist, args.top), frozen_record)
    fresh = Netlist(read_module(args.netlist, args.top), fresh_record)

    choice = choose(frozen, fresh, frozen_sources, fresh_sources)
    splice = Splice(frozen, fresh, choice, args.prefix)
    splice.build()
    write(splice, args.top, args.output, f"keep_unchanged.py from {args.frozen_netlist} and {args.netlist}")

    points = collections.Counter(choice.values())
    cells = collections.Counter(origin for origin, _, _ in splice.cells.values())
    with open(args.report, "w") as file:
        file.write(f"points\t{len(choice)}\nfrozen points\t{points['frozen']}\nnew points\t{points['fresh']}\n")
        file.write(f"cells\t{len(splice.cells)}\nfrozen cells\t{cells['frozen']}\nnew cells\t{cells['fresh']}\n")
        for point in sorted(choice, key=str):
            if choice[point] == "fresh":
                file.write("new\t" + " ".join(str(part) for part in point[1:]) + "\n")
    print(f"kept: {points['frozen']} of {len(choice)} points and {cells['frozen']} of {len(splice.cells)} cells from the frozen netlist")


if __name__ == "__main__":
    # the cones are followed by recursion, deep on long chains
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
            status.append(0 if stop.code in (None, 0) else 1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
