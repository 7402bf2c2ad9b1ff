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
    """Each own check passes, or fails as a listed miss of signoff/pending.

    A row whose reason starts with 'tool:' names a check, or the stem of
    several, that stands in for what sign-off can't judge: those checks
    must pass, and the row stays while they stand in.
    """
    folder, pending, keys = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
    rows = own_rows(pending, keys)
    stand_ins = {row: reason for row, reason in rows.items() if reason.startswith("tool:")}
    misses = {row: reason for row, reason in rows.items() if row not in stand_ins}
    counts = {"pass": 0, "listed": 0, "fail": 0}
    for key in keys:
        result = folder / f"{key}.txt"
        line = result.read_text().strip() if result.is_file() else ""
        if not re.match(rf"{re.escape(key)} (pass|fail): ", line):
            line = f"{key} fail: no result line in {result}"
        passed = line.startswith(f"{key} pass: ")
        stands_in = [row for row in stand_ins if row in (key, key.split(".")[0])]
        if passed and key in misses:
            counts["fail"] += 1
            print(f"STALE  {line}\n       passes, but {pending} still lists it")
        elif passed:
            counts["pass"] += 1
            print(f"PASS   {line}" + "".join(f"\n       stands in for sign-off ({row})" for row in stands_in))
        elif key in misses:
            counts["listed"] += 1
            print(f"MISS   {line}\n       listed: {misses[key]}")
        else:
            counts["fail"] += 1
            print(f"FAIL   {line}" + "".join(f"\n       stands in for sign-off ({row}), and must pass" for row in stands_in))
    stems = {key.split(".")[0] for key in keys}
    judged = set(keys) | {row for row in stand_ins if row in stems}
    for key in sorted(rows.keys() - judged):
        counts["fail"] += 1
        print(f"STALE  {key}: {pending} lists it, but no own check of this run has that key")
    print(f"own checks: {counts['pass']} passed, {counts['fail']} failed, {counts['listed']} listed misses")
    return 1 if counts["fail"] else 0


if __name__ == "__main__":
    sys.exit(main())
