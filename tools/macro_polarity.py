import re
import sys

# registers that a macro input reads through buffers and inverters alone keep their RTL polarity, with their
# inverter in front of the pin: without it each such path loses an inverter's delay against the macros' 50 ps hold and needs delay
# cells (design review DR-20); a vector is named whole, since a shift register's stages would otherwise alternate
# usage: macro_polarity.py NETLIST RECORD [--check]

netlist_path, record_path = sys.argv[1:3]
check = sys.argv[3:] == ["--check"]


def fail(message):
    print(f"FAIL macro polarity: {message}")
    sys.exit(1)


text = open(netlist_path).read()
drivers = {}
macros = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
    if cell.startswith("fake"):
        macros.append(pins)
    for pin, net in pins.items():
        if pin in ("Y", "QN"):
            drivers[net] = (cell, name.lstrip("\\"), pins)

sources = {}
names = []
with open(record_path) as record:
    for number, line in enumerate(record, 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{record_path}:{number}: cannot read '{line.rstrip()}'")
        names.append(fields[0])
        if fields[1] == "kept":
            sources[fields[2]] = (fields[0], fields[4])

direct = set()
complemented = set()
for pins in macros:
    for pin, value in pins.items():
        for net in re.findall(r"\\\S+|[^\s{},]+", value):
            driver = drivers.get(net)
            inverters = 0
            while driver and re.match(r"(BUF|INV)", driver[0]):
                inverters += driver[0].startswith("INV")
                driver = drivers.get(driver[2].get("A"))
            if driver and re.match(r"(DFF|SDF)", driver[0]):
                if driver[1] not in sources:
                    fail(f"register {driver[1]} is not in {record_path}")
                source, polarity = sources[driver[1]]
                if polarity == "same" and inverters == 0:
                    complemented.add(source)
                direct.add(source)

if check:
    if complemented:
        fail(f"{len(complemented)} registers at macro inputs store the complement, such as "
             f"{', '.join(sorted(complemented)[:3])}")
    print("macro polarity: every register that a macro input reads directly stores its RTL value")
    sys.exit(0)

vectors = {re.sub(r"\[\d+\]$", "", name) for name in direct}
for name in names:
    if re.sub(r"\[\d+\]$", "", name) in vectors:
        print(name)
