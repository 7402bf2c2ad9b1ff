import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

flop = re.compile(r"SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
flops = []
before = {}
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops.append((match, pins))
    before[pins["QN"].strip()] = (match.group(1), pins["SI"].strip())

# from the middle of the netlist on, the first flop fed by another's QN
for match, pins in flops[len(flops) // 2:]:
    previous = before.get(pins["SI"].strip())
    if previous:
        statement = match.group(0).replace(f".SI({pins['SI']})", f".SI({previous[1]})")
        text = text[:match.start()] + statement + text[match.end():]
        print(f"skip flop: {previous[0]} left out, {match.group(1)} takes its SI {previous[1]}")
        break
else:
    sys.exit("skip flop: no scan flop follows another directly")

with open(target, "w") as netlist:
    netlist.write(text)
