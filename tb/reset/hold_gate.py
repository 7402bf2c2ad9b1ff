import re
import sys

source, instance, target = sys.argv[1:4]
with open(source) as netlist:
    text = netlist.read()

gate = re.compile(r"(ICGx\w+\s+\\?" + re.escape(instance) + r"\s*\([^;]*?\.ENA\()([^()]*)(\))", re.S)
text, count = gate.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"hold gate: no clock gate {instance} in {source}")
print(f"hold gate: {instance} enable tied low")

with open(target, "w") as netlist:
    netlist.write(text)
