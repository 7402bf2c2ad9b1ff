import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE, the top first")
parser.add_argument("--report", action="append", required=True, help="LEVEL=FILE, each level's stitch report")
parser.add_argument("output")
args = parser.parse_args()


def pairs(values):
    result = {}
    for value in values:
        level, _, path = value.partition("=")
        result[level] = path
    return result


netlists = pairs(args.netlist)
reports = pairs(args.report)
top = args.netlist[0].partition("=")[0]


def fail(message):
    print(f"scan chains: {message}")
    sys.exit(1)


# lengths come from the stitch reports, not from the netlist, so that a
# chain that the netlist has shortened or lengthened fails in simulation
def read_report(path):
    lengths = {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"no stitch report: {error}")
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        fail(f"{path} does not start with the stitch report's heading")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unread line '{line}'")
        lengths[int(fields[0])] = (int(fields[2]), fields[1])
    return lengths


# structural netlist: drivers of each net, and the pins of each instance
name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance_pattern = re.compile(rf"^\s*({name})\s+({name})\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
assign_pattern = re.compile(rf"^\s*assign\s+({name}(?:\[\d+\])?)\s*=\s*({name}(?:\[\d+\])?)\s*$", re.S)
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    widths = {}
    drivers = {}
    pins = {}
    masters = {}
    for statement in module.group(3).split(";"):
        if not statement.strip():
            continue
        port = port_pattern.match(statement)
        if port:
            width = int(port.group(2)) + 1 if port.group(2) else 0
            widths[port.group(4)] = (port.group(1), width)
            continue
        assign = assign_pattern.match(statement)
        if assign:
            drivers[clean(assign.group(1))] = ("assign", clean(assign.group(2)))
            continue
        instance = instance_pattern.match(statement)
        if not instance or instance.group(1) in ("wire", "input", "output"):
            continue
        master, inst = instance.group(1), clean(instance.group(2))
        masters[inst] = master
        connections = {}
        for pin, net in pin_pattern.findall(instance.group(3)):
            if net.startswith("{"):
                nets = [clean(n) for n in net[1:-1].split(",")]
                for bit, member in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = member
            elif net:
                connections[pin] = clean(net)
        pins[inst] = connections
        for pin, net in connections.items():
            if pin in ("QN", "Q", "Y", "CON", "SN", "H", "L", "GCLK") or pin.startswith("scan_out["):
                drivers.setdefault(net, (inst, pin))
    return {"module": module.group(1), "widths": widths, "drivers": drivers, "pins": pins, "masters": masters}


# flops from scan_out back to scan_in, a partition's chain as (instance,
# partition, chain), and the inverters on the way
def trace(netlist, chain, partitions):
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return flops, inverters
        if net in seen:
            fail(f"{netlist['module']} chain {chain} loops at net {net}")
        seen.add(net)
        driver = netlist["drivers"].get(net)
        if driver is None:
            fail(f"{netlist['module']} chain {chain}: net {net} has no driver")
        inst, pin = driver
        if inst == "assign":
            net = pin
            continue
        master = netlist["masters"][inst]
        connections = netlist["pins"][inst]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(inst)
            net = connections["SI"]
        elif re.match(r"(BUF|HB)", master):
            net = connections["A"]
        elif master.startswith("INV"):
            inverters += 1
            net = connections["A"]
        elif master in partitions and pin.startswith("scan_out["):
            bit = int(pin[len("scan_out["):-1])
            flops.append((inst, master, bit))
            net = connections[f"scan_in[{bit}]"]
        else:
            fail(f"{netlist['module']} chain {chain}: net {net} is driven by {master} {inst} pin {pin}")


levels = {level: read_netlist(path) for level, path in netlists.items()}
lengths = {level: read_report(path) for level, path in reports.items()}
partitions = {level: levels[level] for level in levels if level != top}

partition_chains = {}
for level, netlist in partitions.items():
    for chain in range(netlist["widths"]["scan_out"][1]):
        if chain not in lengths.get(level, {}):
            fail(f"{level} chain {chain} is not in its stitch report")
        partition_chains[(level, chain)] = trace(netlist, chain, {})

# a chain's inversion: one per flop of the stitch reports, one per inverter
rows = []
netlist = levels[top]
for chain in range(netlist["widths"]["scan_out"][1]):
    members, inverters = trace(netlist, chain, partitions)
    expected = 0
    traced = 0
    where = []
    for member in members:
        if isinstance(member, tuple):
            inst, master, bit = member
            flops, partition_inverters = partition_chains[(master, bit)]
            expected += lengths[master][bit][0]
            inverters += partition_inverters
            traced += len(flops)
            where.append(f"{inst}:{bit}")
        else:
            traced += 1
    if chain in lengths.get(top, {}):
        expected += lengths[top][chain][0]
        where.append(lengths[top][chain][1])
    elif not where:
        fail(f"{top} chain {chain} is in no stitch report and passes no partition")
    invert = (expected + inverters) % 2
    rows.append((chain, expected, invert, traced, inverters, ",".join(where)))

with open(args.output, "w") as output:
    for row in rows:
        output.write("%d %d %d %d %d %s\n" % row)
print(f"scan chains: {len(rows)} chains of {top}, {min(r[1] for r in rows)} to {max(r[1] for r in rows)} flops")
