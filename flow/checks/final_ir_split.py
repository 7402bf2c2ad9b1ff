import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def drops(folder):
    report_file = Path(folder) / "report.json"
    if not report_file.is_file():
        raise ValueError(f"no finished run in {folder}")
    report = json.loads(report_file.read_text())
    name = report.get("name", folder)
    if report.get("early") or report.get("not_run"):
        raise ValueError(f"{name} in {folder} is not a whole run")

    # the run must have read the layout that stands now
    for path, digest in report["inputs"].items():
        if "/results/" in path and Path(path).is_file() and hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            raise ValueError(f"{name} read an older {path}")

    found = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item["name"])
        if not rail:
            continue
        value = re.match(r"([0-9.eE+-]+) %", item["text"])
        if not value:
            raise ValueError(f"{name}: unread drop on {rail[1]} ({item['text']})")
        found[rail[1]] = float(value[1])
    if not found:
        raise ValueError(f"{name}: no drop figure in its ir check")
    return name, found


def main():
    levels = []
    errors = []
    for folder in sys.argv[1:]:
        try:
            levels.append(drops(folder))
        except (OSError, KeyError, ValueError) as error:
            errors.append(str(error))
    if errors:
        print(f"ir_split fail: {'; '.join(errors)}")
        return 1
    (top, top_drops), partitions = levels[0], levels[1:]
    parts = []
    faults = []
    for rail in ("VDD", "VSS"):
        if lacking := [name for name, found in levels if rail not in found]:
            print(f"ir_split fail: no drop on {rail} in {', '.join(lacking)}")
            return 1
        worst, worst_drops = max(partitions, key=lambda entry: entry[1][rail])
        total = top_drops[rail] + worst_drops[rail]
        parts.append(f"{rail} {total:.3f}% ({top} {top_drops[rail]:.3f}% + {worst} {worst_drops[rail]:.3f}%)")
        if total > LIMIT_PCT:
            faults.append(f"{rail} drop {total:.3f}%")
    text = ", ".join(parts) + f", limit {LIMIT_PCT:g}% a rail"
    if faults:
        print(f"ir_split fail: {', '.join(faults)}; {text}")
        return 1
    print(f"ir_split pass: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
