import re
import sys

cell_pattern = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(L|SL|R))\b")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

counts = {"L": 0, "SL": 0, "R": 0}
path = sys.argv[1]
with open(path) as source:
    text = source.read()
if path.endswith(".def"):
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = re.findall(r"^\s*- \S+ (\S+)", components, re.MULTILINE)
else:
    masters = re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", text, re.MULTILINE)
for master in masters:
    match = cell_pattern.match(master)
    if match and not physical.match(master):
        counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"no standard cells found in {path}")
share = 100.0 * counts["SL"] / total
print(f"cells {total}")
print(f"lvt_cells {counts['L']}")
print(f"rvt_cells {counts['R']}")
print(f"slvt_cells {counts['SL']}")
print(f"slvt_pct {share:.1f}")
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 35.0
if share > limit:
    print(f"SLVT share {share:.1f}% is over {limit:.0f}%")
    sys.exit(1)
