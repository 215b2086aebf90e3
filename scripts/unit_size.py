import gzip
import os
import re
import sys
from collections import defaultdict

ROWS = [
    ("reset synchronizers", ("u_core_reset_sync", "u_core_lite_reset_sync", "u_lite_reset_sync")),
    ("u_stream_port", ("u_stream_port",)),
    ("u_csr", ("u_csr",)),
    ("u_backend_ctrl", ("u_backend_ctrl",)),
    ("u_line_buffer", ("u_line_buffer",)),
    ("u_window", ("u_window",)),
    ("u_hessian", ("u_hessian",)),
    ("u_peak_list", ("u_peak_list",)),
    ("u_pairing", ("u_pairing",)),
    ("u_tracker", ("u_tracker",)),
    ("u_warp", ("u_warp",)),
    ("u_region", ("u_region",)),
    ("u_axi_port", ("u_axi_port",)),
    ("port logic", ()),
]
ROW_OF_INSTANCE = {instance: row for row, (_, instances) in enumerate(ROWS) for instance in instances}
PORT_ROW = len(ROWS) - 1
AREA_TOLERANCE = 0.01


def fail(message):
    print(f"FAIL unit size: {message}")
    sys.exit(1)


class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.kind = "logic"
        self.directions = {}
        self.functions = {}


# liberty

LIBERTY_GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{\s*\\?\s*$")
LIBERTY_ATTRIBUTE = re.compile(r"\s*(area|direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")
SEQUENTIAL_GROUPS = {"ff": "register", "ff_bank": "register", "latch": "register", "latch_bank": "register",
                     "memory": "macro", "statetable": "state"}


def strip_comments(line, in_comment):
    text = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line, in_comment = line[end + 2:], False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text, line, in_comment = text + line[:start], line[start + 2:], True
    return text, in_comment


def read_liberty(path, masters):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pins = []
    in_comment = False
    try:
        handle = opener(path, "rt")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if "/*" in line or in_comment:
                line, in_comment = strip_comments(line, in_comment)
            if "{" in line:
                group = LIBERTY_GROUP.match(line)
                if not group or line.count("{") != 1:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                kind, names = group[1], [name.strip().strip('"') for name in group[2].split(",")]
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    if names[0] in masters:
                        fail(f"{path}:{number}: cell {names[0]} is defined twice")
                    cell = Master(names[0])
                elif cell and kind in ("pin", "bus", "bundle") and stack[-2] == "cell":
                    pins = names
                elif cell and kind in SEQUENTIAL_GROUPS and stack[-2] == "cell":
                    cell.kind = SEQUENTIAL_GROUPS[kind] if cell.kind == "logic" else cell.kind
                continue
            closes = 0
            if "}" in line:
                line = line.rstrip()
                while line.endswith("}"):
                    line = line[:-1].rstrip()
                    closes += 1
                if "}" in line or (line.strip() and not line.endswith(";")):
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
            attribute = LIBERTY_ATTRIBUTE.match(line) if cell else None
            if attribute:
                name, value = attribute[1], attribute[2].strip()
                if name == "area" and len(stack) == 2:
                    try:
                        cell.area = float(value)
                    except ValueError:
                        fail(f"{path}:{number}: unparsed line: {line.strip()}")
                elif name == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell.kind = "clock gate"
                elif name == "direction" and len(stack) == 3:
                    for pin in pins:
                        cell.directions[pin] = value
                elif name == "function" and len(stack) == 3:
                    for pin in pins:
                        cell.functions[pin] = value
            for _ in range(closes):
                if not stack:
                    fail(f"{path}:{number}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    if cell.area is None:
                        fail(f"{path}: cell {cell.name} has no area")
                    masters[cell.name] = cell
                    cell = None
                elif kind in ("pin", "bus", "bundle") and len(stack) == 2:
                    pins = []
    if stack or in_comment:
        fail(f"{path}: unexpected end of file")


# netlist

VERILOG_TOKEN = re.compile(r"""
    (\s+|//[^\n]*|/\*.*?\*/)
  | (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | ([()\[\]{}:;,.=#])
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.tokens = []
        self.places = []
        self.position = 0
        self.vectors = {}
        self.net_ids = {}
        self.net_names = []
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.instances = []
        self.tokenize()
        self.parse()

    def tokenize(self):
        end = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != end:
                break
            end = match.end()
            if match.lastindex != 1:
                self.tokens.append(match.group())
                self.places.append(match.start())
        if end != len(self.text):
            self.error_at(end, "unparsed text")

    def error_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        excerpt = self.text[offset:offset + 60].split("\n")[0]
        fail(f"{self.path}:{line}: {message}: {excerpt}")

    def error(self, message):
        self.error_at(self.places[min(self.position, len(self.places) - 1)], message)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.error(f"unparsed statement, expected {expected or 'more text'}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.error("unparsed statement, expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error("unparsed statement, expected a number")
        return int(token)

    def net(self, key):
        index = self.net_ids.get(key)
        if index is None:
            index = self.net_ids[key] = len(self.net_names)
            self.net_names.append(key)
        return index

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [self.net(f"{name}[{bit}]") for bit in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if (self.peek() or "").isdigit() and self.tokens[self.position + 1:self.position + 2] == ["{"]:
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return [bit for part in parts for bit in part]
        if token is not None and (token[0].isdigit() or token[0] == "'"):
            self.take()
            if "'" in token:
                width = token.split("'")[0]
                return [None] * (int(width) if width else 1)
            return [None]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            if name not in self.vectors:
                self.error(f"bit select of {name}, which is not a vector")
            return self.bits(name, high, low)
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [self.net(name)]

    def declaration(self, keyword):
        if self.peek() in ("wire", "reg", "signed"):
            self.take()
        vector = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            vector = (high, self.number())
            self.take("]")
        while True:
            name = self.name()
            if vector:
                self.vectors[name] = vector
                nets = self.bits(name, *vector)
            else:
                nets = [self.net(name)]
            if keyword == "input":
                self.inputs += nets
            elif keyword == "output":
                self.outputs += nets
            elif keyword == "inout":
                self.error("inout ports are not supported")
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def instance(self, master):
        name = self.name()
        connections = []
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error("unparsed statement, only named pin connections are read")
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, nets))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name.lstrip("\\"), master, connections))

    def parse(self):
        self.take("module")
        self.name()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(token)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assign with unequal widths")
                self.aliases += zip(left, right)
            elif token is not None and (token[0] in "\\_" or token[0].isalpha()):
                self.take()
                if self.peek() == "#":
                    self.error("unparsed statement, parameters on a cell")
                self.instance(token)
            else:
                self.error("unparsed statement")
        if self.peek() is not None:
            self.error("text after endmodule; the netlist must hold one flat module")


def resolve_aliases(netlist):
    parent = list(range(len(netlist.net_names)))

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is None:
            fail(f"assign to a constant in {netlist.path}")
        if right is not None:
            parent[root(left)] = root(right)
    return root


def is_inverter(master):
    inputs = [pin for pin, direction in master.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = master.functions.get(outputs[0], "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'")


def mask_of(indices):
    if not indices:
        return 0
    flags = bytearray(max(indices) // 8 + 1)
    for index in indices:
        flags[index >> 3] |= 1 << (index & 7)
    return int.from_bytes(flags, "little")


# reports

def read_report(path, keys):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[0] in keys:
                    try:
                        values[fields[0]] = float(fields[1])
                    except ValueError:
                        fail(f"{path}: unparsed line: {line.strip()}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    missing = [key for key in keys if key not in values]
    if missing:
        fail(f"{path} has no {', '.join(missing)} line")
    return values


def main():
    if len(sys.argv) < 3:
        fail("usage: unit_size.py NETLIST LIBERTY...")
    netlist_path, liberty_paths = sys.argv[1], sys.argv[2:]

    netlist = Netlist(netlist_path)
    masters = {}
    for path in liberty_paths:
        read_liberty(path, masters)

    unknown = {}
    for name, master, _ in netlist.instances:
        if master not in masters:
            unknown.setdefault(master, []).append(name)
    if unknown:
        fail("masters missing from the Liberty files: " + ", ".join(
            f"{master} ({len(names)} of them, such as {names[0]})" for master, names in sorted(unknown.items())))

    root = resolve_aliases(netlist)
    net_count = len(netlist.net_names)
    driver = [None] * net_count
    loads = [[] for _ in range(net_count)]
    for net in netlist.inputs:
        driver[root(net)] = -1

    # connectivity
    instance_count = len(netlist.instances)
    input_nets = [[] for _ in range(instance_count)]
    output_nets = [[] for _ in range(instance_count)]
    for index, (name, master_name, connections) in enumerate(netlist.instances):
        master = masters[master_name]
        for pin, nets in connections:
            direction = master.directions.get(pin)
            if direction not in ("input", "output"):
                fail(f"{name}: pin {pin} is not an input or output of {master_name}")
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if direction == "input":
                    input_nets[index].append(net)
                    loads[net].append(index)
                    continue
                if driver[net] is not None:
                    other = "an input port" if driver[net] < 0 else netlist.instances[driver[net]][0]
                    fail(f"net {netlist.net_names[net]} is driven by {name} and by {other}")
                driver[net] = index
                output_nets[index].append(net)

    # units by instance name
    kind = [masters[master].kind for _, master, _ in netlist.instances]
    row = [None] * instance_count
    for index, (name, _, _) in enumerate(netlist.instances):
        if kind[index] != "logic":
            row[index] = ROW_OF_INSTANCE.get(name.split(".")[0])
            if row[index] is None:
                fail(f"{name} ({kind[index]}) belongs to no unit of hydra_sme")

    # endpoints grouped by row
    endpoints = [[] for _ in ROWS]
    for index in range(instance_count):
        if kind[index] != "logic":
            endpoints[row[index]] += input_nets[index]
    endpoints[PORT_ROW] = [root(net) for net in netlist.outputs]
    first = []
    endpoint_bits = defaultdict(list)
    count = 0
    for nets in endpoints:
        first.append(count)
        for net in nets:
            endpoint_bits[net].append(count)
            count += 1
    row_masks = [((1 << len(nets)) - 1) << start for nets, start in zip(endpoints, first)]

    # combinational cells in topological order
    logic = [index for index in range(instance_count) if kind[index] == "logic"]
    pending = [0] * instance_count
    for index in logic:
        pending[index] = sum(1 for net in input_nets[index]
                             if driver[net] is not None and driver[net] >= 0 and kind[driver[net]] == "logic")
    order = [index for index in logic if pending[index] == 0]
    for index in order:
        for net in output_nets[index]:
            for load in loads[net]:
                if kind[load] == "logic":
                    pending[load] -= 1
                    if pending[load] == 0:
                        order.append(load)
    if len(order) != len(logic):
        looped = [netlist.instances[index][0] for index in logic if pending[index] > 0]
        fail(f"combinational loop through {len(looped)} cells, such as {', '.join(looped[:5])}")

    # endpoints reached, backwards
    reached = {}
    for index in reversed(order):
        mask = 0
        for net in output_nets[index]:
            if net in endpoint_bits:
                mask |= mask_of(endpoint_bits[net])
            for load in loads[net]:
                if kind[load] == "logic":
                    mask |= reached[load]
        reached[index] = mask

    # driving units, forwards
    driven_by = {}
    for index in order:
        units = 0
        for net in input_nets[index]:
            source = driver[net]
            if source is None or source < 0:
                continue
            units |= driven_by[source] if kind[source] == "logic" else 1 << row[source]
        driven_by[index] = units

    # a register output inverter goes with its register. any other cell whose cone reaches the endpoints
    # of several units goes to the unit with the most endpoints reached, the first in table order on a tie.
    # a cell reaching only output ports, or nothing, goes to the one unit driving it, else to port logic
    inverter = [False] * instance_count
    for index in logic:
        master = masters[netlist.instances[index][1]]
        inputs = input_nets[index]
        if len(inputs) == 1 and is_inverter(master):
            source = driver[inputs[0]]
            if source is not None and source >= 0 and kind[source] == "register":
                inverter[index] = True
                row[index] = row[source]
                continue
        mask = reached[index]
        counts = [(mask & row_masks[unit]).bit_count() if mask else 0 for unit in range(PORT_ROW)]
        best = max(range(PORT_ROW), key=lambda unit: (counts[unit], -unit))
        if counts[best]:
            row[index] = best
            continue
        units = driven_by[index]
        row[index] = units.bit_length() - 1 if units and units & (units - 1) == 0 else PORT_ROW

    # table
    table = [[0, 0, 0, 0.0, 0.0] for _ in ROWS]
    for index, (_, master_name, _) in enumerate(netlist.instances):
        line = table[row[index]]
        area = masters[master_name].area
        if kind[index] == "register":
            line[0] += 1
        elif inverter[index]:
            line[1] += 1
        else:
            line[2] += 1
        if kind[index] == "macro":
            line[4] += area
        else:
            line[3] += area

    heading = ["unit", "registers", "register output inverters", "other cells", "all cells",
               "cell area (um2)", "macro area (um2)"]
    body = []
    for (label, _), (registers, inverters, others, cell_area, macro_area) in zip(ROWS, table):
        body.append([label, registers, inverters, others, registers + inverters + others, cell_area, macro_area])
    total = ["total"] + [sum(line[column] for line in body) for column in range(1, 7)]
    text = [[str(value) if not isinstance(value, float) else f"{value:.3f}" for value in line]
            for line in [heading] + body + [total]]
    widths = [max(len(line[column]) for line in text) for column in range(7)]
    for number, line in enumerate(text):
        print("  ".join(line[0].ljust(widths[0]) if column == 0 else line[column].rjust(widths[column])
                        for column in range(7)).rstrip())
        if number == len(text) - 2:
            print("  ".join("-" * width for width in widths))

    # totals against the synthesis reports
    folder = os.path.dirname(netlist_path)
    results = read_report(os.path.join(folder, "synth_results.rpt"), ["cells", "registers"])
    area = read_report(os.path.join(folder, "synth_area.rpt"), ["area"])["area"]
    mismatches = []
    if total[4] != results["cells"]:
        mismatches.append(f"cells {total[4]} against {int(results['cells'])} ({total[4] - results['cells']:+.0f})")
    if total[1] != results["registers"]:
        mismatches.append(f"registers {total[1]} against {int(results['registers'])} "
                          f"({total[1] - results['registers']:+.0f})")
    if abs(total[5] + total[6] - area) > AREA_TOLERANCE:
        mismatches.append(f"area {total[5] + total[6]:.3f} against {area:.3f} ({total[5] + total[6] - area:+.3f} um2)")
    if mismatches:
        fail("totals differ from synthesis: " + ", ".join(mismatches))


if __name__ == "__main__":
    main()
