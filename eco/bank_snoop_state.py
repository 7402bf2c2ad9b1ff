#!/usr/bin/env python3
"""Snoop response state check as a change to the bank's frozen netlist.

Release 1.0's netlist takes a snoop response by its opcode alone. Each entry
gets its own copy of every function of the registered opcode that it reads and
that tells a snoop response from opcode 0x00, and the copy reads as opcode
0x00 when the response is a snoop response in a state that the entry's snoop
does not allow:

    allowed = !resp[1] && (!resp[0] || (forward && class == ReadShared))

Opcode 0x00 matches nothing that an entry expects, so the entry drops such a
response as the present sources do. Every other cell and net stays as it is,
and the result is proved equal to the sources before it is used.
"""
import argparse
import gzip
import re
import sys

CELL_RE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\((.*?)\)")
STATE = ("DFF", "SDF", "ICG", "fake")
SUFFIX = "_ASAP7_75t_R"


def liberty(paths):
    """output pins of every cell, with their functions where they have one"""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = outputs.setdefault(match.group(1), {})
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                    pins[pin.group(1)] = expression(function.group(1)) if function else None
            for bus in re.finditer(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r"direction\s*:\s*output", bus.group(2)):
                    pins[bus.group(1)] = None
    return outputs


def expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()]", function)
    out = []
    for token in tokens:
        if out and (re.match(r"\w", out[-1]) or out[-1] == ")") and (re.match(r"\w", token) or token in "(!"):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "1": "ONE"}.get(token, token))
    return " ".join(out)


class Netlist:
    def __init__(self, text, outputs):
        self.outputs = outputs
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for match in CELL_RE.finditer(text):
            kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if kind in ("module", "input", "output", "wire"):
                continue
            pins = dict(PIN_RE.findall(body))
            self.cells[name] = (kind, pins)
            driven = outputs.get(kind, {})
            for pin, net in pins.items():
                if pin in driven:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.ports = set(re.findall(r"assign (\S+) = ", text)) | set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\S+);", text, re.M))

    def leaf(self, net):
        """the leaf that a net is, with its inversion, or None behind logic"""
        if net not in self.drivers:
            return ("port", net), False
        name, pin = self.drivers[net]
        kind, _ = self.cells[name]
        if kind.startswith(STATE) or self.outputs[kind][pin] is None:
            return ("state", register(name)), pin == "QN"
        return None, False

    def support(self, net):
        if net in self.memo:
            return self.memo[net]
        key, _ = self.leaf(net)
        if key is not None:
            found = frozenset([key])
        elif net in ("1'b0", "1'b1"):
            found = frozenset()
        else:
            name, pin = self.drivers[net]
            kind, pins = self.cells[name]
            found = frozenset().union(*[self.support(other) for input_pin, other in pins.items()
                                        if input_pin not in self.outputs[kind]])
        self.memo[net] = found
        return found

    def value(self, net, patterns, mask, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return 0 if net == "1'b0" else mask
        key, inverted = self.leaf(net)
        if key is not None:
            result = patterns[key] ^ (mask if inverted else 0)
        else:
            name, pin = self.drivers[net]
            kind, pins = self.cells[name]
            scope = {"ONE": mask}
            for input_pin, other in pins.items():
                if input_pin not in self.outputs[kind]:
                    scope[input_pin] = self.value(other, patterns, mask, memo)
            result = eval(self.outputs[kind][pin], {}, scope) & mask
        memo[net] = result
        return result


def register(name):
    return name.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    outputs = liberty(args.liberty)
    with open(args.netlist) as file:
        text = file.read()
    netlist = Netlist(text, outputs)
    registers = {}
    for name, (kind, pins) in netlist.cells.items():
        if kind.startswith("DFF"):
            registers[register(name)] = (name, pins["QN"])

    def inverted_output(source):
        if source not in registers:
            raise SystemExit(f"snoop state: no register {source}")
        return registers[source][1]

    opcode = [("state", f"rsp_opcode_q[{bit}]") for bit in range(5)]
    entries = sorted({source[:-len(".forward")] for source in registers if source.endswith(".u_entry.forward")})
    if len(entries) != 34:
        raise SystemExit(f"snoop state: {len(entries)} entries, not 34")

    def at_opcode(net, code):
        return netlist.value(net, {leaf: (code >> bit) & 1 for bit, leaf in enumerate(opcode)}, 1, {})

    def at_zero(net):
        return at_opcode(net, 0)

    # a function of the opcode that is the same for 0x00 as for both snoop
    # responses reads the same from the cleared copy, and keeps its net
    def snoop_sensitive(net):
        return at_opcode(net, 0x01) != at_zero(net) or at_opcode(net, 0x09) != at_zero(net)

    # registers and outputs that a net reaches through logic
    reached = {}

    def reach(net):
        if net in reached:
            return reached[net]
        reached[net] = frozenset()
        found = set()
        for name, pin in netlist.loads.get(net, []):
            kind, pins = netlist.cells[name]
            if kind.startswith(STATE):
                found.add(register(name))
            else:
                for output_pin, output in pins.items():
                    if output_pin in outputs.get(kind, {}):
                        found |= reach(output)
        if net in netlist.ports:
            found.add(("port", net))
        reached[net] = frozenset(found)
        return reached[net]

    def owners(points):
        return {point.split(".u_entry.")[0] + ".u_entry" if isinstance(point, str) and ".u_entry." in point else "bank"
                for point in points}

    # every pin at which an entry's own logic reads a function of the opcode
    reads = {}
    for name, (kind, pins) in netlist.cells.items():
        driven = [net for pin, net in pins.items() if pin in outputs.get(kind, {})]
        if driven and all(netlist.support(net) <= set(opcode) for net in driven):
            continue
        if kind.startswith(STATE):
            owner = {register(name).split(".u_entry.")[0] + ".u_entry"} if ".u_entry." in name else {"bank"}
        else:
            owner = owners(set().union(*[reach(net) for net in driven])) if driven else set()
        for pin, net in pins.items():
            if pin in outputs.get(kind, {}) or net in ("1'b0", "1'b1"):
                continue
            support = netlist.support(net)
            if not support or not support <= set(opcode) or not snoop_sensitive(net):
                continue
            # an entry's match also reaches the bank's unexpected flag
            entry_owners = owner - {"bank"}
            if len(entry_owners) != 1:
                raise SystemExit(f"snoop state: {name} reads the opcode for {sorted(owner)[:4]} ({len(owner)})")
            reads.setdefault(entry_owners.pop(), []).append((name, pin, net))
    if set(reads) != set(entries):
        raise SystemExit(f"snoop state: {len(reads)} entries read the opcode, not {len(entries)}")

    # Each entry reads the opcode through a copy that is cleared when the
    # response is a snoop response with a state that the entry's snoop does
    # not allow. A cleared opcode matches nothing that an entry expects.
    added = []
    wires = []
    moved = {}

    # an instance may not share its name with a net
    def cell(kind, name, pins):
        added.append(f"  {kind}{SUFFIX} {name}_gate (\n" + ",\n".join(f"    .{pin}({net})" for pin, net in pins.items()) + "\n  );\n")
        wires.extend(net for pin, net in pins.items() if pin in outputs[kind + SUFFIX])

    resp_one = "snoop_state_resp_1"
    resp_zero = "snoop_state_resp_0"
    snoop_opcode = "snoop_state_snoop_opcode"
    cell("INVx2", "snoop_state_resp_1", {"A": inverted_output("rsp_resp_q[1]"), "Y": resp_one})
    cell("INVx2", "snoop_state_resp_0", {"A": inverted_output("rsp_resp_q[0]"), "Y": resp_zero})
    # SnpResp (0x01) and SnpRespFwded (0x09) differ in bit 3 alone
    cell("INVx2", "snoop_state_opcode_0", {"A": inverted_output("rsp_opcode_q[0]"), "Y": "snoop_state_opcode_0"})
    cell("AND4x1", "snoop_state_snoop_opcode", {"A": "snoop_state_opcode_0", "B": inverted_output("rsp_opcode_q[1]"),
                                                "C": inverted_output("rsp_opcode_q[2]"), "D": inverted_output("rsp_opcode_q[4]"), "Y": snoop_opcode})
    lines = []
    for number, entry in enumerate(entries):
        stem = f"snoop_state_{number}"
        forward_n = inverted_output(f"{entry}.forward")
        class_one_n = inverted_output(f"{entry}.entry_class[1]")
        class_zero_n = inverted_output(f"{entry}.entry_class[0]")
        cell("NAND2x1", f"{stem}_class", {"A": class_one_n, "B": class_zero_n, "Y": f"{stem}_other"})
        cell("OR2x2", f"{stem}_shared", {"A": forward_n, "B": f"{stem}_other", "Y": f"{stem}_no_shared"})
        cell("AO21x1", f"{stem}_refused", {"A1": resp_zero, "A2": f"{stem}_no_shared", "B": resp_one, "Y": f"{stem}_refused"})
        cell("AND2x2", f"{stem}_clear", {"A": snoop_opcode, "B": f"{stem}_refused", "Y": f"{stem}_clear"})
        cell("INVx1", f"{stem}_keep", {"A": f"{stem}_clear", "Y": f"{stem}_keep"})
        copies = {}
        for name, pin, net in reads[entry]:
            if net not in copies:
                copy = f"{stem}_opcode_{len(copies)}"
                if at_zero(net):
                    cell("OR2x2", copy, {"A": net, "B": f"{stem}_clear", "Y": copy})
                else:
                    cell("AND2x2", copy, {"A": net, "B": f"{stem}_keep", "Y": copy})
                copies[net] = copy
            moved[(name, pin)] = copies[net]
        lines.append(f"{entry}\t{len(reads[entry])} pins\t{len(copies)} opcode nets\t{' '.join(sorted(copies))}")

    def rewire(match):
        name, body = match.group(2).strip(), match.group(3)
        if name not in netlist.cells:
            return match.group(0)

        def pin(found):
            if (name, found.group(1)) in moved:
                return f".{found.group(1)}({moved[(name, found.group(1))]})"
            return found.group(0)
        whole = match.group(0)
        start = match.start(3) - match.start(0)
        return whole[:start] + PIN_RE.sub(pin, body) + whole[start + len(body):]

    result = CELL_RE.sub(rewire, text)
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    first_cell = CELL_RE.search(result)
    end = result.rindex("endmodule")
    result = result[:first_cell.start()] + declarations + result[first_cell.start():end] + "".join(added) + result[end:]
    with open(args.output, "w") as file:
        file.write(f"/* generated-by: eco/bank_snoop_state.py from {args.netlist} */\n" + result)
    with open(args.report, "w") as file:
        file.write(f"entries\t{len(entries)}\ncells added\t{len(added)}\n")
        file.write("\n".join(lines) + "\n")
    print(f"snoop state: {len(entries)} entries gated, {len(added)} cells added")


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    main()
