import json
import re
import sys

# a proof passes only with the verdict equivalent, every compare point compared, and every flip-flop of the netlist
# paired with a bit of the synthesis register record, so that no register stands outside the proof

report_path, record_path, netlist_path = sys.argv[1:4]


def fail(message):
    print(f"FAIL equivalence: {message}")
    sys.exit(1)


try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")
for key in ("verdict", "exit_code", "comparison", "counted"):
    if key not in report:
        fail(f"{report_path} has no {key}")
comparison = report["comparison"]
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
    fail(f"verdict {report['verdict']}, exit {report['exit_code']}: {report.get('why', '')}")
if comparison.get("differences_found") != 0:
    fail(f"{comparison.get('differences_found')} differences")
compared = comparison.get("compare_points_compared")
comparable = comparison.get("compare_points_comparable")
if not compared or compared != comparable:
    fail(f"{compared} of {comparable} compare points compared")

record = {}
with open(record_path) as handle:
    for number, line in enumerate(handle, 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{record_path}:{number}: cannot read '{line.rstrip()}'")
        source, fate, instance, pin, polarity, detail = fields
        if fate not in ("kept", "merged", "removed"):
            fail(f"{record_path}:{number}: register {source} has fate {fate}")
        if fate == "kept":
            record[instance] = polarity

flops = set()
text = open(netlist_path).read()
for match in re.finditer(r"^\s*((?:S?DFF|SDF|DHL|DLL)\w*)\s+(\\\S+|\S+)\s*\(", text, re.M):
    flops.add(match.group(2).lstrip("\\"))
if not flops:
    fail(f"no flip-flops in {netlist_path}")
outside = sorted(flops - record.keys())
lost = sorted(record.keys() - flops)
if outside:
    fail(f"{len(outside)} flip-flops of the netlist are not in the register record, such as {', '.join(outside[:3])}")
if lost:
    fail(f"{len(lost)} registers of the record are not in the netlist, such as {', '.join(lost[:3])}")
inverted = sum(1 for name in flops if record[name] == "same")
print(f"equivalence: pass, {compared} compare points, {len(flops)} flip-flops paired with the register record, "
      f"{inverted} of them storing the complement")
