import sys
from pathlib import Path

LEVELS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_filter"]
CORNERS = {"slow": "SS", "fast": "FF"}


def read_figures(folder, corner):
    figures = {"insertion": {}}
    for line in (folder / f"{corner}.txt").read_text().splitlines():
        name, _, value = line.partition(" ")
        if name == "insertion":
            level, count, mean, low, high = value.split()
            figures["insertion"][level] = (int(count), float(mean), float(low), float(high))
        else:
            figures[name] = value
    figures["skews"] = [float(line.split("\t")[0]) for line in (folder / f"{corner}_crossing.tsv").read_text().splitlines()]
    return figures


def flat_timing(corners):
    parts = []
    failed = False
    for corner, figures in corners.items():
        slack = float(figures["worst_slack_ps"])
        kind = "setup" if figures["check"] == "max" else "hold"
        parts.append(f"{kind} {slack:+.1f} ps at {CORNERS[corner]} ({figures['worst_start']} -> {figures['worst_end']}"
                     + (f", {figures['failing_endpoints']} endpoints miss)" if slack < 0 else ")"))
        failed = failed or slack < 0
    return failed, ", ".join(parts)


# Each level's port budgets count from the mean clock arrival at its own
# registers, and the specification lets a port register stand 5% of the
# period from that mean. The same window bounds how far a partition's mean
# insertion may stand from the top's, and the skew between the two ends of a
# path that crosses a boundary.
def clock_levels(corners):
    parts = []
    faults = []
    for corner, figures in corners.items():
        bound = 0.05 * float(figures["period_ps"])
        insertion = figures["insertion"]
        top = insertion["top"][1]
        offsets = {level: insertion[level][1] - top for level in LEVELS}
        farthest = max(offsets, key=lambda level: abs(offsets[level]))
        paths = int(figures["crossing_paths"])
        skew = float(figures["crossing_skew_ps"])
        over = sum(abs(value) > bound for value in figures["skews"])
        if len(figures["skews"]) != paths:
            raise ValueError(f"{len(figures['skews'])} crossing skews listed at {corner}, {paths} counted")
        name = CORNERS[corner]
        parts.append(f"{name}: top {top:.1f} ps, {farthest} {offsets[farthest]:+.1f} ps from it, "
                     f"crossing skew {skew:+.1f} ps over {paths} register pairs ({figures['crossing_skew_pair']})")
        if far := [f"{level} {offset:+.1f}" for level, offset in offsets.items() if abs(offset) > bound]:
            faults.append(f"insertion of {', '.join(far)} ps from the top's at {name}")
        if paths == 0:
            faults.append(f"no crossing register pair timed at {name}")
        if over:
            faults.append(f"{over} crossing register pairs with skew over the bound at {name}, the worst {skew:+.1f} ps")
    text = "; ".join(parts) + f"; bound {bound:.1f} ps"
    return bool(faults), (", ".join(faults) + "; " if faults else "") + text


def main():
    key, folder = sys.argv[1], Path(sys.argv[2])
    try:
        corners = {corner: read_figures(folder, corner) for corner in CORNERS}
        failed, text = {"flat_timing": flat_timing, "clock_levels": clock_levels}[key](corners)
    except (OSError, KeyError, ValueError) as error:
        print(f"{key} fail: figures unreadable ({error})")
        return 1
    print(f"{key} {'fail' if failed else 'pass'}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
