import re
import sys

# registers within two gates of an output port must store their RTL value, as in release 1.1; the register record
# gives polarity at the pin that the netlist reads, and QN of a register that stores its RTL value reads inverted

netlist_path, record_path = sys.argv[1:3]


def fail(message):
    print(f"FAIL output polarity: {message}")
    sys.exit(1)


text = open(netlist_path).read()
outputs = []
for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(.*?);", text, re.M):
    for name in match.group(4).split(","):
        name = name.strip()
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            outputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            outputs.append(name)
if not outputs:
    fail(f"no output ports in {netlist_path}")

drivers = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
    for pin, net in pins.items():
        if pin in ("Y", "QN"):
            drivers[net] = (cell, name.lstrip("\\"), pins)

polarity = {}
with open(record_path) as record:
    for number, line in enumerate(record, 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{record_path}:{number}: cannot read '{line.rstrip()}'")
        if fields[2] != "-":
            polarity[fields[2]] = (fields[3], fields[4])


def registers(net, depth, found):
    driver = drivers.get(net)
    if driver is None:
        return
    cell, name, pins = driver
    if re.match(r"(DFF|SDF)", cell):
        found.add(name)
        return
    if depth > 0:
        for pin, source in pins.items():
            if pin != "Y":
                registers(source, depth - 1, found)


checked = set()
for port in outputs:
    registers(port, 2, checked)
if not checked:
    fail("no register drives an output port")
wrong = []
for name in sorted(checked):
    if name not in polarity:
        fail(f"register {name} is not in {record_path}")
    if polarity[name] != ("QN", "inverted"):
        wrong.append(f"{name} ({' '.join(polarity[name])})")
if wrong:
    fail(f"{len(wrong)} output registers store the complement, such as {', '.join(wrong[:5])}")
print(f"output polarity: {len(checked)} registers at {len(outputs)} output ports store their RTL values")
