import re
import sys
from pathlib import Path

GROUPS = ["west", "east", "west_to_east", "east_to_west", "inputs", "outputs", "through", "top_level",
          "port s_pix_*", "port s_side_*", "port m_pix_*", "port m_side_*", "port west_m_axi_*", "port east_m_axi_*",
          "port west_s_axil_*", "port east_s_axil_*", "port irq", "port others", "design"]
CHECKS = {"setup", "hold", "recovery", "removal"}
HEADER = ["group", "check", "slack_ps", "startpoint", "endpoint"]
VERDICT = re.compile(r"^(PASS|FAIL) flat pair timing \((\w+), (\w+)\): .*?(\d+) s\b")


def read_session(folder, session):
    problems = []
    log = folder / f"{session}.log"
    status = folder / f"{session}.status"
    table = folder / f"{session}.tsv"
    verdict, seconds = None, None

    if not log.exists():
        return None, None, {}, [], [f"{session}: no log, the session did not run"]
    for line in log.read_text(errors="replace").splitlines():
        found = VERDICT.match(line)
        if found:
            verdict, seconds = found.group(1), int(found.group(4))
    if verdict is None:
        lines = log.read_text(errors="replace").strip().splitlines()
        problems.append(f"{session}: no verdict, the session stopped at: {lines[-1] if lines else 'an empty log'}")
    elif verdict != "PASS":
        problems.append(f"{session}: the session failed, see {log}")
    if not status.exists() or status.read_text().strip() != "0":
        code = status.read_text().strip() if status.exists() else "unknown"
        problems.append(f"{session}: the timer exited with status {code}")

    rows, listed, arrivals = {}, [], ""
    if not table.exists():
        problems.append(f"{session}: no table")
        return verdict, seconds, rows, listed, problems
    lines = table.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# mode ") or lines[1].split("\t") != HEADER:
        problems.append(f"{session}: the table has no header")
        return verdict, seconds, rows, listed, problems
    arrivals = lines[0].split("(ps)", 1)[-1].strip()
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in CHECKS | ({"other"} if fields[0] == "unconstrained" else set()):
            problems.append(f"{session}: unparsed line {number}: {line}")
            continue
        group, check, slack = fields[:3]
        if group in ("no_hold_check", "unconstrained"):
            listed.append(fields)
            continue
        if slack != "none":
            try:
                slack = float(slack)
            except ValueError:
                problems.append(f"{session}: unparsed slack on line {number}: {line}")
                continue
            if slack < 0:
                problems.append(f"{session}: {group} {check} slack {slack:.2f} ps")
        rows[(group, check)] = slack
    for group in GROUPS:
        for check in ("setup", "hold"):
            if (group, check) not in rows:
                problems.append(f"{session}: no {check} row for {group}")
    rows["arrivals"] = arrivals
    return verdict, seconds, rows, listed, problems


def shown(value):
    if value is None:
        return "missing"
    return value if value == "none" else f"{value:.2f}"


def main():
    folder = Path(sys.argv[1])
    sessions = sys.argv[2:]
    if not sessions:
        sys.exit("usage: flat_pair_summary.py FOLDER MODE_CORNER...")

    problems, listed = [], []
    print(f"{'mode':6} {'corner':8} {'group':20} {'setup_ps':>10} {'hold_ps':>10}")
    times = []
    for session in sessions:
        mode, corner = session.split("_", 1)
        verdict, seconds, rows, session_listed, session_problems = read_session(folder, session)
        problems += session_problems
        listed += [(mode, corner, fields) for fields in session_listed]
        times.append(f"{session} {seconds if seconds is not None else '?'} s ({verdict or 'no verdict'}"
                     f"{', mean arrival ' + rows['arrivals'] if rows.get('arrivals') else ''})")
        for group in GROUPS:
            print(f"{mode:6} {corner:8} {group:20} {shown(rows.get((group, 'setup'))):>10} "
                  f"{shown(rows.get((group, 'hold'))):>10}")
        if ("recovery_removal", "recovery") in rows:
            print(f"{mode:6} {corner:8} {'recovery/removal':20} {shown(rows[('recovery_removal', 'recovery')]):>10} "
                  f"{shown(rows.get(('recovery_removal', 'removal'))):>10}")

    print()
    for line in times:
        print(line)
    accepted = [(mode, corner, fields) for mode, corner, fields in listed if fields[0] == "no_hold_check"]
    if accepted:
        print("\nendpoints without a hold check, reached only from an asynchronous reset:")
        for mode, corner, fields in accepted:
            print(f"  {mode} {corner}: {fields[4]} from {fields[3]}")
    unchecked = {}
    for mode, corner, fields in listed:
        if fields[0] == "unconstrained":
            unchecked.setdefault(f"{mode}_{corner}", {}).setdefault(fields[4], []).append(fields[1])
    for session, endpoints in unchecked.items():
        print(f"\n{session}: {len(endpoints)} unconstrained endpoints, listed in {folder / (session + '.tsv')}, such as:")
        for name, checks in list(endpoints.items())[:5]:
            print(f"  {name} ({', '.join(checks)} unchecked)")
        problems.append(f"{session}: {len(endpoints)} unconstrained endpoints")

    if problems:
        print()
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL flat pair timing: {len(problems)} of the checks over {len(sessions)} sessions failed")
        sys.exit(1)
    print(f"PASS flat pair timing: {len(sessions)} sessions, every slack at least 0")


if __name__ == "__main__":
    main()
