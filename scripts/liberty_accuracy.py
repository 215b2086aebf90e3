import argparse
import sys
from pathlib import Path

HEADER = ["group", "point", "check", "slack_ps", "arrival_ps", "required_ps", "startpoint", "endpoint"]


class ReportError(Exception):
    pass


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3:
        raise ReportError(f"{path}: fewer than three lines")
    title = lines[0].split()
    if len(title) < 5 or title[:2] != ["#", "view"] or title[3] != "corner":
        raise ReportError(f"{path}: line 1 is not '# view VIEW corner CORNER ...'")
    if lines[1].split("\t") != HEADER:
        raise ReportError(f"{path}: line 2 is not the column header")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ReportError(f"{path}: line {number} has {len(fields)} fields, not {len(HEADER)}")
        group, point, check, slack = fields[:4]
        if group not in ("input", "seam", "output") or check not in ("setup", "hold"):
            raise ReportError(f"{path}: line {number} has group {group} and check {check}")
        key = (group, point, check)
        if key in rows:
            raise ReportError(f"{path}: line {number} repeats {' '.join(key)}")
        if slack == "none":
            rows[key] = None
        else:
            try:
                rows[key] = float(slack)
            except ValueError:
                raise ReportError(f"{path}: line {number} has slack {slack}") from None
    return title[2], title[4], " ".join(title[5:]), rows


def compare(flat_path, liberty_path, limit):
    faults = []
    flat_view, flat_corner, flat_clocks, flat = read_report(flat_path)
    liberty_view, liberty_corner, liberty_clocks, liberty = read_report(liberty_path)
    if flat_view != "flat" or liberty_view != "liberty":
        raise ReportError(f"views {flat_view} and {liberty_view}, not flat and liberty")
    if flat_corner != liberty_corner:
        raise ReportError(f"corners {flat_corner} and {liberty_corner} differ")
    corner = flat_corner
    print(f"{corner} flat: {flat_clocks}")
    print(f"{corner} liberty: {liberty_clocks}")

    for key in sorted(set(flat) ^ set(liberty)):
        side = "flat" if key in flat else "liberty"
        faults.append(f"{corner} {' '.join(key)}: only in the {side} report")

    worst = {}
    for key in sorted(set(flat) & set(liberty)):
        if flat[key] is None or liberty[key] is None:
            faults.append(f"{corner} {' '.join(key)}: no constrained path in "
                          f"{'the flat' if flat[key] is None else 'the liberty'} view")
            continue
        difference = liberty[key] - flat[key]
        group_check = key[0], key[2]
        if group_check not in worst or abs(difference) > abs(worst[group_check][0]):
            worst[group_check] = (difference, key[1], flat[key], liberty[key])
        if abs(difference) > limit:
            faults.append(f"{corner} {' '.join(key)}: slack {flat[key]:.2f} ps flat, {liberty[key]:.2f} ps "
                          f"from Liberty, {difference:+.2f} ps")

    for (group, check), (difference, point, flat_slack, liberty_slack) in sorted(worst.items()):
        print(f"{corner} {group:6} {check:5} largest difference {difference:+8.2f} ps at {point} "
              f"(flat {flat_slack:.2f}, liberty {liberty_slack:.2f})")
    return len(set(flat) & set(liberty)), faults


def main():
    parser = argparse.ArgumentParser(description="Compare the boundary slacks of the Liberty views with flat timing.")
    parser.add_argument("reports", nargs="+", help="pairs of reports: flat, then liberty, for each corner")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()
    if len(args.reports) % 2:
        print("FAIL liberty accuracy: reports come in pairs, flat then liberty")
        return 1

    compared = 0
    faults = []
    for flat_path, liberty_path in zip(args.reports[0::2], args.reports[1::2]):
        try:
            count, found = compare(flat_path, liberty_path, args.limit_ps)
        except (OSError, ReportError) as error:
            faults.append(f"cannot compare {flat_path} with {liberty_path}: {error}")
            continue
        compared += count
        faults.extend(found)

    shown = 40
    for fault in faults[:shown]:
        print(f"FAIL {fault}")
    if len(faults) > shown:
        print(f"FAIL and {len(faults) - shown} more")
    verdict = "PASS" if not faults and compared else "FAIL"
    print(f"{verdict} liberty accuracy: {compared} boundary slacks compared, {len(faults)} faults, "
          f"limit {args.limit_ps:g} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
