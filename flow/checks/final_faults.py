import json
import re
import sys
from pathlib import Path


def scale_spef(source, target, factor, net=None):
    """Copy a SPEF with the capacitance of one net, or of every net, times factor."""
    index = None
    scaling = False
    capacitance = False
    found = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if net and index is None and len(words) == 2 and words[1] == net:
                index = words[0]
            if words[:1] == ["*D_NET"]:
                scaling = net is None or words[1] in (net, index)
                if scaling:
                    found += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
            elif words[:1] == ["*CAP"]:
                capacitance = True
            elif words[:1] in (["*RES"], ["*END"]):
                capacitance = False
            elif scaling and capacitance and len(words) in (3, 4):
                line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:g}"]) + "\n"
            out.write(line)
    if not found:
        raise SystemExit(f"no net {net} in {source}")


def clock_net(netlist, instance, pin="clk"):
    """The net on one pin of an instance in a flat Verilog netlist."""
    text = Path(netlist).read_text()
    start = re.search(rf"\s{re.escape(instance)}\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance} in {netlist}")
    body = text[start.end():text.index(");", start.end())]
    connection = re.search(rf"\.{pin}\s*\(\s*(\S+?)\s*\)", body)
    if not connection:
        raise SystemExit(f"no pin {pin} on {instance} in {netlist}")
    return connection[1].lstrip("\\")


def raise_drop(source, target, rail, added):
    """Copy a sign-off run's report with the drop on one rail raised."""
    if not (Path(source) / "report.json").is_file():
        raise SystemExit(f"no finished run in {source}")
    report = json.loads((Path(source) / "report.json").read_text())
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            value = float(item["text"].split()[0])
            item["text"] = f"{value + added:.5g} %" + item["text"][len(item["text"].split()[0]) + 2:]
    Path(target).mkdir(parents=True, exist_ok=True)
    (Path(target) / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def widen_cell(source, target, cell_name, layer, grow_um):
    """Copy a GDS with one cell's shapes on one layer widened on both sides in x."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    index = layout.find_layer(int(layer), 0)
    if cell is None or index is None or cell.shapes(index).is_empty():
        raise SystemExit(f"no shapes on {layer}/0 in cell {cell_name} of {source}")
    region = db.Region(cell.shapes(index)).sized(round(grow_um / layout.dbu), 0, 2)
    cell.shapes(index).clear()
    cell.shapes(index).insert(region)
    layout.write(target)
    print(f"widened {cell_name} on {layer}/0 by {grow_um} um on each side, in {target}")


if __name__ == "__main__":
    action, *arguments = sys.argv[1:]
    if action == "scale":
        scale_spef(arguments[0], arguments[1], float(arguments[2]))
    elif action == "scale_clock":
        netlist, instance, source, target, factor = arguments
        net = clock_net(netlist, instance)
        scale_spef(source, target, float(factor), net)
        print(f"scaled the capacitance of {net}, the clock of {instance}")
    elif action == "drop":
        raise_drop(arguments[0], arguments[1], arguments[2], float(arguments[3]))
    elif action == "widen":
        widen_cell(arguments[0], arguments[1], arguments[2], arguments[3], float(arguments[4]))
    else:
        raise SystemExit(f"no action {action}")
