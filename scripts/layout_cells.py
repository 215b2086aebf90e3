import re
import sys
from collections import Counter, defaultdict

STAGES = ["floorplan", "place", "cts", "route", "eco_shift", "eco", "final"]
KINDS = ["logic", "register output inverters", "registers", "macros", "taps and ties", "clock tree",
         "port buffers", "setup and slew repair", "hold cells", "fill and decap"]
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
HOLD_STAGES = ["cts", "route", "eco_shift", "eco"]
LOGS = {"place": "place/place.log", "cts": "cts/cts.log", "route": "route/route.log",
        "eco_shift": "eco/eco_shift.log", "eco": "eco/eco_func.log"}
NUMBERED = re.compile(r"^([a-z_]+?)(\d+)$")
NAMED_CAUSES = {"load_slew": "slew", "max_cap": "capacitance", "max_length": "long wire", "wire": "long wire"}
KNOWN_NUMBERED = {"rebuffer", "split", "remap", "load_slew", "max_cap", "max_length", "wire", "gate_clone", "sizeup",
                  "place", "hold", "input", "output", "clock_tap", "clock_tap_delay", "lite_clock_delay", "sync_clock_delay"}
FANOUTS = [(1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (None, "over 64")]
LOG_COUNTS = [
    ("design inserted", re.compile(r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets")),
    ("ties added", re.compile(r"RSZ-9912\] .* added (\d+), moved")),
    ("timing inserted", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("timing removed", re.compile(r"RSZ-0059\] Removed (\d+) buffers")),
    ("other removed", re.compile(r"RSZ-0026\] Removed (\d+) buffers")),
    ("hold inserted", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("rebuilt cones", re.compile(r"RSZ-9903\] Rebuilt (\d+) cones")),
]
STEPS = ["timing-driven placement's design repair", "design repair", "timing repair, buffers",
         "timing repair, rebuilt logic", "not told"]


def fail(message):
    print(f"FAIL layout cells: {message}")
    sys.exit(1)


def read_def(path, with_nets=False):
    cells = {}
    nets = {}
    ports = {}
    declared = {}
    section = None
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        statement = ""
        for line in handle:
            if section is None:
                words = line.split()
                if line.startswith("END DESIGN"):
                    ended = True
                elif len(words) >= 2 and words[0] in ("COMPONENTS", "NETS", "PINS"):
                    declared[words[0]] = words[1]
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif with_nets and line.startswith("NETS "):
                    section = "nets"
                elif with_nets and line.startswith("PINS "):
                    section = "pins"
                continue
            if line.startswith("END "):
                if statement.strip():
                    fail(f"unfinished statement in {path}: {statement.strip()[:80]}")
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    fail(f"unparsed component in {path}: {text.strip()[:80]}")
                cells[words[1]] = words[2]
            elif section == "pins":
                words = text.split()
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                if len(words) < 2 or words[0] != "-" or not direction:
                    fail(f"unparsed pin in {path}: {text.strip()[:80]}")
                ports[words[1]] = direction.group(1)
            else:
                head = text.split("+", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    fail(f"unparsed net in {path}: {text.strip()[:80]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[words[1]] = pins
    if not ended:
        fail(f"{path} ends before END DESIGN")
    if not cells:
        fail(f"no components in {path}")
    if with_nets and not nets:
        fail(f"no nets in {path}")
    found = {"COMPONENTS": cells, "NETS": nets, "PINS": ports} if with_nets else {"COMPONENTS": cells}
    for section_name, items in found.items():
        if declared.get(section_name) != str(len(items)):
            fail(f"{path} declares {declared.get(section_name)} {section_name.lower()} and holds {len(items)}")
    return cells, nets, ports


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def kind_of(name, master, output_inverters):
    leaf = name.replace("\\", "")
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith(("TAPCELL", "TIEHI", "TIELO")):
        return "taps and ties"
    if master.startswith("fake"):
        return "macros"
    if leaf.startswith(("clkbuf", "clock_tap", "lite_clock_delay")):
        return "clock tree"
    if re.match(r"^(input|output)\d+$", leaf):
        return "port buffers"
    if leaf.startswith("hold"):
        return "hold cells"
    if re.match(r"^(rebuffer|split|remap|load_slew|max_cap|max_length|wire|gate_clone|sizeup|place)\d*", leaf):
        return "setup and slew repair"
    if REGISTER.match(master):
        return "registers"
    if name in output_inverters:
        return "register output inverters"
    return "logic"


def output_inverters(cells, nets):
    # inverters whose input is a register's QN: same polarity keeps each register's true value behind one
    found = set()
    for pins in nets.values():
        driven_by_register = any(pin == "QN" and REGISTER.match(cells.get(inst, "")) for inst, pin in pins)
        if not driven_by_register:
            continue
        for inst, pin in pins:
            if pin == "A" and cells.get(inst, "").startswith("INV"):
                found.add(inst)
    return found


def hold_endpoints(cells, nets):
    loads = defaultdict(list)
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append((inst, pin))
            elif pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or cells.get(inst, "").startswith("fake") and pin.startswith(("rd_out", "dout")):
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))

    def endpoint(inst, pin):
        master = cells.get(inst, "")
        if inst == "PIN":
            return "output ports"
        if master.startswith("fake"):
            return "macro inputs"
        if REGISTER.match(master):
            if pin == "SI":
                return "scan data inputs (shift)"
            if pin == "D":
                return "register data inputs"
            if pin == "SE":
                return "scan enable"
            return "register control inputs"
        return "logic inputs"

    served = Counter()
    for inst, master in cells.items():
        if not inst.replace("\\", "").startswith("hold"):
            continue
        kinds = set()
        seen = set()
        frontier = [inst]
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = output_net.get(cell)
            if net is None:
                fail(f"hold cell {cell} drives no net")
            for load, pin in loads[net]:
                if load != "PIN" and load.replace("\\", "").startswith("hold"):
                    frontier.append(load)
                else:
                    kinds.add(endpoint(load, pin))
        if not kinds:
            fail(f"hold cell {inst} reaches no endpoint")
        served[" and ".join(sorted(kinds))] += 1
    return served


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def read_log(path):
    log = {"design inserted": 0, "design nets": 0, "ties added": 0, "timing inserted": 0, "timing removed": 0,
           "other removed": 0, "hold inserted": 0, "rebuilt cones": 0, "placement area": [],
           "violations": Counter(), "hold slack": None, "hold margin": None, "slack lines": []}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = None
    with handle:
        for line in handle:
            if line.startswith("Iteration | Resized | Buffers | Cloned Gates"):
                table = "hold"
                continue
            if line.startswith(("Iteration |", "   Iter   |")):
                table = None
                continue
            if line.startswith(("Error", "[ERROR")):
                fail(f"{path} records an error, so its stage did not finish: {line.strip()[:80]}")
            words = line.split("|")
            if table == "hold" and words[0].strip() == "final":
                try:
                    log["hold slack"] = float(words[5])
                except (IndexError, ValueError):
                    fail(f"unparsed hold repair row in {path}: {line.strip()[:80]}")
                table = None
                continue
            for key, pattern in LOG_COUNTS:
                match = pattern.search(line)
                if match:
                    log[key] += int(match.group(1))
                    if key == "design inserted":
                        log["design nets"] += int(match.group(2))
            match = re.search(r"GPL-0107\] Timing-driven: repair_design delta area: (-?[\d.]+) um", line)
            if match:
                log["placement area"].append(float(match.group(1)))
            match = re.search(r"RSZ-003[4-7]\] Found (\d+) (.+?)\.?\s*$", line)
            if match:
                log["violations"][match.group(2)] += int(match.group(1))
            match = re.match(r"(\w[\w ]*slack[\w ]*): setup -?[\d.]+ ps, hold (-?[\d.]+) ps", line)
            if match:
                log["slack lines"].append(f"{match.group(1)} {match.group(2)}")
            match = re.search(r"hold[_ ]margin\s*(?:of|is|=|:)?\s*(-?\d+(?:\.\d+)?)\s*ps", line)
            if match:
                log["hold margin"] = float(match.group(1))
    return log


def connect(cells, nets, ports, directions):
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                direction = ports.get(pin)
            elif inst in cells:
                direction = directions.get(cells[inst], {}).get(pin)
            else:
                fail(f"net {net} names {inst}, which no component declares")
            if direction not in ("INPUT", "OUTPUT"):
                fail(f"pin {pin} of {inst} on net {net} has direction {direction}")
            if (direction == "INPUT") == (inst == "PIN"):
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {inst}")
                drivers[net] = (inst, pin)
                if inst != "PIN":
                    outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                if inst != "PIN":
                    inputs[inst].append((pin, net))
    return drivers, loads, inputs, outputs


def role_of(inst, cells, inverters):
    if inst == "PIN":
        return "input port"
    master = cells[inst]
    if master.startswith("fake"):
        return "macro output"
    if master.startswith("ICG"):
        return "clock gate"
    if REGISTER.match(master):
        return "register"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith(("BUF", "INV")):
        return "register output inverter" if inst in inverters else "buffer or inverter"
    return "logic gate"


def trace_back(net, graph, through):
    drivers, _, inputs, _ = graph
    seen = set()
    while True:
        if net not in drivers:
            fail(f"net {net} has no driver")
        inst, pin = drivers[net]
        if inst not in through:
            return inst, pin, net
        if inst in seen or len(inputs[inst]) != 1:
            fail(f"cannot trace back through {inst}")
        seen.add(inst)
        net = inputs[inst][0][1]


def endpoint_of(inst, pin, cells):
    master = cells.get(inst, "")
    if inst == "PIN":
        return "output ports"
    if master.startswith("fake"):
        return "macro inputs"
    if REGISTER.match(master):
        if pin == "SI":
            return "scan data inputs (shift)"
        if pin == "D":
            return "register data inputs"
        if pin == "SE":
            return "scan enable"
        return "register control inputs"
    return "logic inputs"


def cone_sources(net, graph, cells, inverters, memo):
    drivers, _, inputs, _ = graph
    stack = [(net, False)]
    visiting = set()
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        if current not in drivers:
            fail(f"net {current} has no driver")
        inst, pin = drivers[current]
        role = role_of(inst, cells, inverters)
        if role == "input port":
            memo[current] = frozenset({"s_axil port" if pin.startswith("s_axil_") else "other port"})
        elif role not in ("logic gate", "buffer or inverter", "register output inverter"):
            memo[current] = frozenset({role})
        elif expanded:
            memo[current] = frozenset().union(*(memo.get(fanin, frozenset()) for _, fanin in inputs[inst]))
        elif current not in visiting:
            visiting.add(current)
            stack.append((current, True))
            stack.extend((fanin, False) for _, fanin in inputs[inst] if fanin not in memo)
    return memo[net]


def hold_classes(cells, graph, inverters):
    _, loads, inputs, outputs = graph
    buffers = {inst for inst in cells
               if role_of(inst, cells, inverters) in ("buffer or inverter", "register output inverter")}
    memo = {}
    classes = {}
    for inst in cells:
        if not inst.replace("\\", "").startswith("hold"):
            continue
        kinds = set()
        seen = set()
        frontier = [inst]
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if not outputs[cell]:
                fail(f"hold cell {cell} drives no net")
            for net in outputs[cell]:
                for load, pin in loads[net]:
                    if load != "PIN" and load.replace("\\", "").startswith("hold"):
                        frontier.append(load)
                    else:
                        kinds.add(endpoint_of(load, pin, cells))
        if not kinds:
            fail(f"hold cell {inst} reaches no endpoint")
        if len(inputs[inst]) != 1:
            fail(f"hold cell {inst} has {len(inputs[inst])} inputs")
        root, pin, net = trace_back(inputs[inst][0][1], graph, buffers)
        role = role_of(root, cells, inverters)
        sources = cone_sources(net, graph, cells, inverters, memo) if role == "logic gate" else frozenset()
        classes[inst] = (kinds, role, pin if root == "PIN" else None, sources)
    return classes


def hold_class(kinds, role, port, sources):
    if role == "input port":
        group = "AXI4-Lite input ports (s_axil_*)" if port.startswith("s_axil_") else "other input ports"
        return f"{group}, direct"
    if "s_axil port" in sources:
        return "AXI4-Lite input ports (s_axil_*), through logic"
    if "other port" in sources:
        return "other input ports, through logic"
    source = "through logic" if role == "logic gate" else f"direct from a {role}"
    named = [f"{kind}, {source}" if kind in ("register data inputs", "macro inputs") else kind for kind in kinds]
    return " and ".join(sorted(named))


def unit_of(inst):
    if inst == "PIN":
        return "port"
    leaf = inst.replace("\\", "")
    return leaf.split(".", 1)[0] if "." in leaf else None


def buffered_nets(cells, graph, inverters, inserted, buffers):
    _, loads, inputs, outputs = graph
    roots = {}
    nets = {}
    for inst in buffers:
        if len(inputs[inst]) != 1 or not outputs[inst]:
            fail(f"repair buffer {inst} has {len(inputs[inst])} inputs and {len(outputs[inst])} outputs")
        root, pin, net = trace_back(inputs[inst][0][1], graph, inserted)
        roots[inst] = net
        if net in nets:
            continue
        leaves = []
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                fail(f"net {current} loops through inserted buffers")
            seen.add(current)
            for load, _ in loads[current]:
                if load != "PIN" and load in inserted:
                    frontier.extend(outputs[load])
                else:
                    leaves.append(load)
        if not leaves:
            fail(f"net {net} buffered by {inst} reaches no load")
        role = role_of(root, cells, inverters)
        if role == "buffer or inverter":
            role = "clock tree buffer" if kind_of(root, cells[root], inverters) == "clock tree" else "logic gate"
        fanout = next(label for limit, label in FANOUTS if limit is None or len(leaves) <= limit)
        units = [unit_of(end) for end in [root] + leaves]
        named = {unit for unit in units if unit not in (None, "port")}
        if "port" in units:
            crossing = "to or from a port"
        elif len(named) > 1:
            crossing = "between units"
        elif None in units:
            crossing = "not told (a top-level cell at one end)"
        else:
            crossing = "within one unit"
        nets[net] = {"driver": role, "fanout": fanout, "units": crossing, "root": pin if root == "PIN" else root,
                     "loads": len(leaves)}
    return roots, nets


def repair_steps(added, log):
    numbers = {}
    for name in added:
        match = NUMBERED.match(name.replace("\\", ""))
        numbers[name] = (match.group(1), int(match.group(2))) if match else (None, None)
    anchors = [number for prefix, number in numbers.values() if prefix in NAMED_CAUSES]
    # the resizer takes every instance number from one counter, so within a stage the numbers keep the order of
    # its steps: rebuffer cells below the stage's first load_slew came before its design repair, those above
    # the last one after it
    steps = {}
    for name, (prefix, number) in numbers.items():
        if log is None or prefix is None:
            step = "not told"
        elif prefix in NAMED_CAUSES:
            step = "design repair"
        elif prefix == "remap":
            step = "timing repair, rebuilt logic" if log["rebuilt cones"] else "not told"
        elif anchors and number < min(anchors):
            step = "timing-driven placement's design repair" if log["placement area"] else "not told"
        elif anchors and number <= max(anchors):
            step = "design repair"
        elif anchors or not (log["design inserted"] or log["placement area"]):
            step = "timing repair, buffers" if log["timing inserted"] else "not told"
        else:
            step = "not told"
        steps[name] = step
    return steps


def cause_of(name, step):
    match = NUMBERED.match(name.replace("\\", ""))
    if match and match.group(1) in NAMED_CAUSES:
        return NAMED_CAUSES[match.group(1)]
    if step == "timing repair, buffers":
        return "setup"
    if step == "timing repair, rebuilt logic":
        return "setup, rebuilt logic"
    if step == "design repair":
        return "not told (design repair)"
    if step == "timing-driven placement's design repair":
        return "not told (timing-driven placement's design repair)"
    return "not told"


def report_holds(cells, graph, inverters, sizes, logs, holds_added, served):
    placed_by = {}
    for stage in STAGES:
        for name in holds_added[stage]:
            if name in cells:
                placed_by[name] = stage
    stray = Counter(stage for stage in placed_by.values() if stage not in HOLD_STAGES)
    if stray:
        fail(f"hold cells first placed where no hold repair runs: {dict(stray)}")

    print("\nhold repair by stage (margins as the logs print them; slack is the last hold table's final row)")
    print("stage\tmargin\thold slack after repair (ps)\tinserted (log)\tadded (DEF)\tin final\tarea in final (um2)"
          "\tother hold slacks the log prints (ps)")
    for stage in HOLD_STAGES:
        log = logs[stage]
        if len(holds_added[stage]) > log["hold inserted"]:
            fail(f"{stage} adds {len(holds_added[stage])} hold cells and its log inserts {log['hold inserted']}")
        margin = f"{log['hold margin']:g} ps" if log["hold margin"] is not None else "not printed in the log"
        slack = f"{log['hold slack']:.3f}" if log["hold slack"] is not None else "not printed"
        kept = [name for name, placed in placed_by.items() if placed == stage]
        area = sum(sizes[cells[name]] for name in kept)
        print("\t".join([stage, margin, slack, str(log["hold inserted"]), str(len(holds_added[stage])),
                         str(len(kept)), f"{area:.1f}", "; ".join(log["slack lines"]) or "none"]))

    traced = hold_classes(cells, graph, inverters)
    if Counter(" and ".join(sorted(kinds)) for kinds, _, _, _ in traced.values()) != served:
        fail("hold cells traced by pin direction differ from those traced by pin name")
    if traced.keys() != placed_by.keys():
        fail("hold cells by stage do not add up to the hold cells placed")
    table = defaultdict(Counter)
    area = Counter()
    for name, facts in traced.items():
        label = hold_class(*facts)
        table[label][placed_by[name]] += 1
        area[label] += sizes[cells[name]]
    print("\nhold cells of the final layout by class and by the stage that placed them")
    print("direct: the hold cell's input comes from the source through buffers and inverters alone;")
    print("a hold cell whose fan-in cone reaches an input port counts with the port, whatever endpoint it serves")
    print("\t".join(["class"] + HOLD_STAGES + ["total", "area (um2)"]))
    for label in sorted(table, key=lambda label: (-sum(table[label].values()), label)):
        row = [str(table[label][stage]) for stage in HOLD_STAGES]
        print("\t".join([label] + row + [str(sum(table[label].values())), f"{area[label]:.1f}"]))
    totals = [str(sum(table[label][stage] for label in table)) for stage in HOLD_STAGES]
    print("\t".join(["total"] + totals + [str(len(traced)), f"{sum(area.values()):.1f}"]))

    fed = Counter()
    for kinds, role, port, _ in traced.values():
        if role == "input port":
            fed[(port.split("[")[0], " and ".join(sorted(kinds)))] += 1
    print("\nhold cells fed directly from input ports, by port and endpoint")
    for (port, kinds), number in sorted(fed.items(), key=lambda item: (-item[1], item[0])):
        print(f"{port}\t{kinds}\t{number}")


def report_steps(cells, sizes, logs, repairs_added, counts, repairs, steps, added_in):
    print("\nsetup and slew repair cells each stage added, by the step that added them")
    print("the step goes by the name and, for rebuffer cells, by the instance number against the stage's")
    print("design-repair cells (load_slew and the like), as the resizer numbers instances in the order it makes them")
    print("stage\tstep\tinserted (log)\tremoved (log)\tadded (DEF)\tin final\tarea in final (um2)")
    for stage in STAGES:
        log = logs.get(stage)
        by_step = Counter(steps[name] for name in repairs_added[stage])
        kept = Counter()
        kept_area = Counter()
        for name in repairs:
            if added_in[name] == stage:
                kept[steps[name]] += 1
                kept_area[steps[name]] += sizes[cells[name]]
        if log is None:
            if by_step:
                print("\t".join([stage, "not told (no repair log)", "-", "-", str(sum(by_step.values())),
                                 str(sum(kept.values())), f"{sum(kept_area.values()):.1f}"]))
            continue

        told = log["design inserted"] or log["timing inserted"] or log["placement area"] or log["rebuilt cones"]
        if by_step and not told:
            fail(f"{LOGS[stage]} tells of no repair, and the {stage} DEF adds {sum(by_step.values())} repair cells")
        if by_step["design repair"] > log["design inserted"]:
            fail(f"{stage} adds {by_step['design repair']} design-repair cells and its log inserts "
                 f"{log['design inserted']}")
        if by_step["timing repair, buffers"] > log["timing inserted"]:
            fail(f"{stage} adds {by_step['timing repair, buffers']} timing-repair buffers and its log inserts "
                 f"{log['timing inserted']}")

        placement = f"not printed ({sum(log['placement area']):+.1f} um2 by GPL-0107)" if log["placement area"] else "0"
        logged = {
            "timing-driven placement's design repair": (placement, "-"),
            "design repair": (f"{log['design inserted']} in {log['design nets']} nets", "-"),
            "timing repair, buffers": (str(log["timing inserted"]), str(log["timing removed"])),
            "timing repair, rebuilt logic": (f"{log['rebuilt cones']} cones rebuilt", "-"),
            "not told": ("-", "-"),
        }
        for step in STEPS:
            if step == "not told" and not by_step[step]:
                continue
            if step == "timing-driven placement's design repair" and not (by_step[step] or log["placement area"]):
                continue
            inserted, removed = logged[step]
            print("\t".join([stage, step, inserted, removed, str(by_step[step]), str(kept[step]),
                             f"{kept_area[step]:.1f}"]))
        found = ", ".join(f"{number} {what}" for what, number in sorted(log["violations"].items())) or "none"
        other = f"; other buffers removed (RSZ-0026): {log['other removed']}" if log["other removed"] else ""
        print(f"{stage}\tdesign repair found: {found}; tie buffers added (RSZ-9912): {log['ties added']}{other}")
        print(f"{stage}\trepair cells removed (DEF): {counts[stage + ' removed']['setup and slew repair']}")


def report_repairs(cells, graph, inverters, sizes, logs, repairs_added, counts):
    steps = {}
    for stage in STAGES:
        steps.update(repair_steps(repairs_added[stage], logs.get(stage)))
    added_in = {name: stage for stage in STAGES for name in repairs_added[stage]}
    repairs = [name for name in cells if kind_of(name, cells[name], inverters) == "setup and slew repair"]
    report_steps(cells, sizes, logs, repairs_added, counts, repairs, steps, added_in)

    cause = {name: cause_of(name, steps[name]) for name in repairs}
    causes = defaultdict(Counter)
    cause_area = Counter()
    for name in repairs:
        causes[cause[name]][added_in[name]] += 1
        cause_area[cause[name]] += sizes[cells[name]]
    columns = [stage for stage in STAGES if any(added_in[name] == stage for name in repairs)]
    print("\nsetup and slew repair cells of the final layout by cause and by the stage that added them")
    print("\t".join(["cause"] + columns + ["total", "area (um2)"]))
    for label in sorted(causes, key=lambda label: (-sum(causes[label].values()), label)):
        row = [str(causes[label][stage]) for stage in columns]
        print("\t".join([label] + row + [str(sum(causes[label].values())), f"{cause_area[label]:.1f}"]))
    totals = [str(sum(causes[label][stage] for label in causes)) for stage in columns]
    print("\t".join(["total"] + totals + [str(len(repairs)), f"{sum(cause_area.values()):.1f}"]))
    if len(repairs) != counts["final"]["setup and slew repair"]:
        fail("repair cells by cause do not add up to the repair cells placed")

    # net kinds
    inserted = {name for name, master in cells.items() if master.startswith(("BUF", "INV"))
                and kind_of(name, master, inverters) in ("setup and slew repair", "hold cells", "port buffers")}
    buffers = [name for name in repairs if name in inserted]
    gates = [name for name in repairs if name not in inserted]
    roots, nets = buffered_nets(cells, graph, inverters, inserted, buffers)
    gate_area = sum(sizes[cells[name]] for name in gates)
    print(f"\nrepair buffers of the final layout by the net they sit on ({len(buffers)} buffers and inverters;")
    print(f"{len(gates)} rebuilt-logic gates, {gate_area:.1f} um2, are no buffers and stay out)")
    print("the original net runs from the root driver to its loads with all inserted buffers and inverters")
    print("(repair, hold and port buffers) taken out")
    labels = sorted({cause[name] for name in buffers}, key=lambda label: -sum(causes[label].values()))
    for facet, title in [("driver", "driver at the root"), ("fanout", "fanout of the original net"),
                         ("units", "units at the ends of the original net")]:
        groups = defaultdict(list)
        for name in buffers:
            groups[nets[roots[name]][facet]].append(name)
        print(f"\n{title}")
        print("\t".join([facet, "buffers", "area (um2)", "original nets"] + labels))
        order = sorted(groups, key=lambda key: -len(groups[key]))
        if facet == "fanout":
            order = [label for _, label in FANOUTS]
        for key in order:
            members = groups.get(key, [])
            by_cause = Counter(cause[name] for name in members)
            row = [key, str(len(members)), f"{sum(sizes[cells[name]] for name in members):.1f}",
                   str(len({roots[name] for name in members}))] + [str(by_cause[label]) for label in labels]
            print("\t".join(row))
        if sum(len(members) for members in groups.values()) != len(buffers):
            fail(f"repair buffers by {facet} do not add up")

    crowded = defaultdict(list)
    for name in buffers:
        crowded[roots[name]].append(name)
    print("\noriginal nets with the most repair buffers")
    print("\t".join(["root driver", "driver", "loads", "buffers", "area (um2)"] + labels))
    for net in sorted(crowded, key=lambda net: (-len(crowded[net]), net))[:10]:
        members = crowded[net]
        by_cause = Counter(cause[name] for name in members)
        row = [nets[net]["root"], nets[net]["driver"], str(nets[net]["loads"]), str(len(members)),
               f"{sum(sizes[cells[name]] for name in members):.1f}"] + [str(by_cause[label]) for label in labels]
        print("\t".join(row))


def main():
    if len(sys.argv) < 3:
        fail("usage: layout_cells.py BUILD_DIR LEF...")
    build = sys.argv[1]
    sizes = read_sizes(sys.argv[2:])
    paths = {stage: f"{build}/{stage.split('_')[0]}/hydra_sme{'_shift' if stage == 'eco_shift' else ''}.def"
             for stage in STAGES}
    final_cells, final_nets, final_ports = read_def(paths["final"], with_nets=True)
    inverters = output_inverters(final_cells, final_nets)

    counts = {}
    repairs_added = {}
    holds_added = {}
    previous = None
    for stage in STAGES:
        cells = final_cells if stage == "final" else read_def(paths[stage])[0]
        counts[stage] = Counter(kind_of(name, master, inverters) for name, master in cells.items())
        new_names = cells.keys() - previous.keys() if previous is not None else cells.keys()
        if previous is not None:
            added = Counter(kind_of(name, cells[name], inverters) for name in new_names)
            removed = Counter(kind_of(name, previous[name], inverters) for name in previous.keys() - cells.keys())
            counts[stage + " added"] = added
            counts[stage + " removed"] = removed
        repairs_added[stage] = {name: cells[name] for name in new_names
                                if kind_of(name, cells[name], inverters) == "setup and slew repair"}
        holds_added[stage] = {name for name in new_names if kind_of(name, cells[name], inverters) == "hold cells"}
        previous = cells

    print("cells by kind and stage (instances in each stage's DEF)")
    print("\t".join(["kind"] + STAGES))
    for kind in KINDS:
        print("\t".join([kind] + [str(counts[stage][kind]) for stage in STAGES]))
    placed = {stage: sum(n for kind, n in counts[stage].items() if kind != "fill and decap") for stage in STAGES}
    print("\t".join(["placed, without fill"] + [str(placed[stage]) for stage in STAGES]))

    missing = {master for master in final_cells.values() if master not in sizes}
    if missing:
        fail(f"no size for {len(missing)} masters, such as {sorted(missing)[0]}")
    area = Counter()
    for name, master in final_cells.items():
        area[kind_of(name, master, inverters)] += sizes[master]
    print("\ncell area of the final layout by kind (um2)")
    for kind in KINDS:
        print(f"{kind}\t{counts['final'][kind]}\t{area[kind]:.1f}")

    print("\ncells added and removed by stage")
    print("\t".join(["kind"] + [f"{stage}" for stage in STAGES[1:]]))
    for kind in KINDS:
        row = [f"+{counts[stage + ' added'][kind]}/-{counts[stage + ' removed'][kind]}" for stage in STAGES[1:]]
        print("\t".join([kind] + row))

    print("\nhold cells of the final layout by the endpoints they serve")
    served = hold_endpoints(final_cells, final_nets)
    for kinds, number in served.most_common():
        print(f"{kinds}\t{number}")
    print(f"total\t{sum(served.values())}")
    if sum(served.values()) != counts["final"]["hold cells"]:
        fail("hold cells traced do not add up to the hold cells placed")

    logs = {stage: read_log(f"{build}/{path}") for stage, path in LOGS.items()}
    graph = connect(final_cells, final_nets, final_ports, read_directions(sys.argv[2:]))
    for name, master in final_cells.items():
        match = NUMBERED.match(name.replace("\\", ""))
        if match and match.group(1) not in KNOWN_NUMBERED:
            fail(f"{name} ({master}) has a name of the resizer's kind that no group here knows")
    report_holds(final_cells, graph, inverters, sizes, logs, holds_added, served)
    report_repairs(final_cells, graph, inverters, sizes, logs, repairs_added, counts)

if __name__ == "__main__":
    main()
