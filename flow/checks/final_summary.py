import re
import sys
from pathlib import Path


def own_rows(pending, keys):
    """Rows of signoff/pending whose key names one of these checks, or looks like one."""
    stems = {key.split(".")[0] for key in keys}
    rows = {}
    for line in Path(pending).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        if words[0].split(".")[0] in stems:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    folder, pending, keys = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
    rows = own_rows(pending, keys)
    counts = {"pass": 0, "listed": 0, "fail": 0, "stale": 0}
    for key in keys:
        result = folder / f"{key}.txt"
        line = result.read_text().strip() if result.is_file() else ""
        if not re.match(rf"{re.escape(key)} (pass|fail): ", line):
            line = f"{key} fail: no result line in {result}"
        passed = line.startswith(f"{key} pass: ")
        if passed and key in rows:
            counts["stale"] += 1
            print(f"STALE  {line}\n       the row {key} of {pending} stands for a miss that is gone: remove it")
        elif passed:
            counts["pass"] += 1
            print(f"PASS   {line}")
        elif key in rows:
            counts["listed"] += 1
            print(f"LISTED {line}\n       pending: {rows[key]}")
        else:
            counts["fail"] += 1
            print(f"FAIL   {line}")
    for key in sorted(rows.keys() - set(keys)):
        counts["stale"] += 1
        print(f"STALE  the row {key} of {pending} names no own check")
    print(f"own checks: {counts['pass']} passed, {counts['listed']} listed misses, "
          f"{counts['fail']} failed, {counts['stale']} stale rows")
    return 1 if counts["fail"] or counts["stale"] else 0


if __name__ == "__main__":
    sys.exit(main())
