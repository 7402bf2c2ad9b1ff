import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
parser.add_argument("--clock-to-q-ps", type=int, default=0)
parser.add_argument("output")
args = parser.parse_args()

sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(args.kit, "empty.v"))
if len(sources) < 6:
    raise SystemExit(f"cell models: {len(sources) - 1} kit files in {args.kit}")

# a zero-delay clock tree puts the flops of one edge at different depths, so
# their outputs change a little after the edge, never within it
delay = f" #({args.clock_to_q_ps / 1000.0})" if args.clock_to_q_ps else ""

text = ""
for path in sources:
    with open(path) as source:
        text += source.read() + "\n"
if delay:
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf{delay} (\1, \2);", text)
    if not count:
        raise SystemExit("cell models: no flip-flop output found")

with open(args.output, "w") as output:
    for vt in ("R", "L", "SL"):
        output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
